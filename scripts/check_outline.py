#!/usr/bin/env python3
# =============================================================================
# check_outline.py: outline, macros and pins against a reference
# =============================================================================

"""Hold a layout's die, core, macro places and signal pins to reference lists.

The lists are those that scripts/pin_places.py writes from a reference DEF:
the pin list and the outline list. Every figure must be equal to the
nanometre. Exit status 1 means a difference, 2 a check that could not run.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_places import lines_sum, read_outline, read_pins  # noqa: E402

ENTRY = re.compile(r"^\s*\{([^{}]*)\}\s+(.*?)\s*$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(2)


def nm(value):
    return round(float(value) * 1000)


def tcl_list(text, name, path):
    """The lines of 'set NAME { ... }' in a generated list, each split in words."""
    found = re.search(rf"^set {name} \{{\n(.*?)^\}}", text, re.M | re.S)
    if not found:
        fail(f"{path} sets no {name}")
    entries = []
    for line in found.group(1).splitlines():
        entry = ENTRY.match(line)
        if not entry:
            fail(f"{path}: can't read '{line.strip()}'")
        words = entry.group(2)
        braced = re.search(r"\{([^{}]*)\}$", words)
        tail = [braced.group(1).split()] if braced else []
        if braced:
            words = words[:braced.start()]
        entries.append([entry.group(1), *words.split(), *tail])
    return entries


def tcl_box(text, name, path):
    found = re.search(rf"^set {name}\s+\{{([^{{}}]*)\}}", text, re.M)
    if not found or len(found.group(1).split()) != 4:
        fail(f"{path} sets no {name} of four numbers")
    return tuple(nm(value) for value in found.group(1).split())


def read_reference(pin_list, outline_list):
    for path in (pin_list, outline_list):
        if not Path(path).is_file():
            fail(f"{path} can't be read")
    text = Path(pin_list).read_text()
    pins = {}
    for name, layer, x, y, width, height, _ in tcl_list(text, "pin_places", pin_list):
        pins[name] = (layer, nm(x), nm(y), nm(width), nm(height))
    entries = re.search(r"^set pin_places \{\n(.*?)^\}", text, re.M | re.S).group(1).splitlines()
    pin_sum = lines_sum(entries)
    text = Path(outline_list).read_text()
    listed_sum = re.search(r"^set pin_places_sha256 ([0-9a-f]{64})$", text, re.M)
    if not listed_sum:
        fail(f"{outline_list} sets no pin_places_sha256")
    macros = {}
    for name, master, x, y, orient, status, halo in tcl_list(text, "macro_places", outline_list):
        macros[name] = (master, nm(x), nm(y), orient, status, tuple(nm(side) for side in halo))
    return (tcl_box(text, "die_box", outline_list), tcl_box(text, "core_box", outline_list), macros, pins,
            (pin_sum, listed_sum.group(1)))


def read_layout(path):
    if not Path(path).is_file():
        fail(f"{path} can't be read")
    try:
        _, pin_rows = read_pins(path)
        die, core, macro_rows = read_outline(path)
    except SystemExit as error:
        fail(str(error))
    pins = {name: (layer, nm(x), nm(y), nm(width), nm(height))
            for name, layer, x, y, width, height, _ in pin_rows}
    macros = {name: (master, nm(x), nm(y), orient, status, tuple(nm(side) for side in halo))
              for name, master, x, y, orient, status, halo in macro_rows}
    return tuple(nm(value) for value in die), tuple(nm(value) for value in core), macros, pins


def um(*values):
    return " ".join(f"{value / 1000:.3f}" for value in values)


def side_of(pin, die):
    """The die edge that a pin touches, from its centre and size."""
    _, x, y, width, height = pin
    x0, y0, x1, y1 = die
    if x - width / 2 <= x0:
        return "west"
    if x + width / 2 >= x1:
        return "east"
    if y + height / 2 >= y1:
        return "north"
    if y - height / 2 <= y0:
        return "south"
    return "inside"


def pin_text(pin, die):
    layer, x, y, width, height = pin
    return f"{side_of(pin, die)} {layer} at {um(x, y)} ({um(width, height)})"


def macro_text(macro):
    master, x, y, orient, status, halo = macro
    return f"{master} at {um(x, y)} {orient} {status}" + (f", halo {um(*halo)}" if halo else "")


def listed(items):
    return "".join(f"; {item}" for item in items[:5]) + (f"; {len(items) - 5} more" if len(items) > 5 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pins", required=True, help="the reference pin list")
    parser.add_argument("--outline", required=True, help="the reference outline list")
    parser.add_argument("--reference", default="the reference", help="the reference's name in the results")
    arguments = parser.parse_args()

    die, core, macros, pins, (pin_sum, listed_sum) = read_reference(arguments.pins, arguments.outline)
    built_die, built_core, built_macros, built_pins = read_layout(arguments.layout)
    reference = arguments.reference
    results = []

    def result(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name:22s} {detail}")

    # The pin list must be the one written from the reference, since the
    # floorplan reads it too and a layout agrees with a changed list.
    result("pin_list", pin_sum == listed_sum,
           f"{arguments.pins} entries sum to {pin_sum[:12]}, written from {reference} {listed_sum[:12]}")

    # Outline
    for name, box, built in (("die", die, built_die), ("core", core, built_core)):
        x0, y0, x1, y1 = built
        detail = f"{(x1 - x0) / 1000:.3f} x {(y1 - y0) / 1000:.3f} um ({(x1 - x0) * (y1 - y0) / 1e6:.1f} um2) from {um(x0, y0)}"
        result(name, built == box, detail + ("" if built == box else f", {reference} {um(*box)}"))

    # Macros
    for name, macro in macros.items():
        built = built_macros.get(name)
        if built is None:
            result(f"macro {name}", False, f"missing, {reference} {macro_text(macro)}")
            continue
        detail = macro_text(built)
        result(f"macro {name}", built == macro, detail + ("" if built == macro else f", {reference} {macro_text(macro)}"))
    extra = sorted(set(built_macros) - set(macros))
    result("macros_all_listed", not extra,
           f"{len(built_macros)} macros, {len(macros)} in {reference}{listed([f'{name} not in {reference}' for name in extra])}")

    # Pins, by the edge that the reference puts them on. A changed list is
    # named as such, since its places are no longer the reference's.
    if pin_sum != listed_sum:
        reference = arguments.pins
    missing = sorted(set(pins) - set(built_pins))
    extra = sorted(set(built_pins) - set(pins))
    result("pins_listed", not missing and not extra,
           f"{len(built_pins)} signal pins, {len(pins)} in {reference}"
           + listed([f"{name} missing" for name in missing] + [f"{name} not in {reference}" for name in extra]))
    sides = {}
    for name, pin in sorted(pins.items()):
        sides.setdefault(side_of(pin, die), []).append(name)
    for side, names in sorted(sides.items()):
        moved = [f"{name} {pin_text(built_pins[name], built_die)}, {reference} {pin_text(pins[name], die)}"
                 for name in names if name in built_pins and built_pins[name] != pins[name]]
        layers = sorted({pins[name][0] for name in names})
        result(f"pins_{side}", not moved,
               f"{len(names) - len(moved)} of {len(names)} pins on {'/'.join(layers)} as in {reference}{listed(moved)}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
