#!/usr/bin/env python3
# =============================================================================
# spare_map.py: spare-cell map of one level from its DEF
# =============================================================================

"""Write the spare-cell map of one level from its final DEF."""

import argparse
import os
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(c\d+)_([a-z][a-z0-9]*)_(\d+)$")
FLOP_KIND = "flop"
CLOCK_PIN = "CLK"
TIE_CELL = re.compile(r"^TIE(LO|HI)")
USED_COLUMNS = ("instance", "cluster", "function", "pin", "net")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
COMPONENT_KEYS = {"SOURCE", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT", "REGION",
                  "PROPERTY", "PLACED", "FIXED", "COVER", "UNPLACED"}


class InputError(Exception):
    pass


def def_name(name):
    """A DEF name without its escapes, as the netlist spells it."""
    return name.replace("\\", "")


def spare_key(name):
    cluster, kind, number = SPARE.match(name).groups()
    return cluster, kind, int(number)


def tie_name(spare, pin):
    return f"{spare}_tie_{pin}"


# -----------------------------------------------------------------------------
# Used spares
# -----------------------------------------------------------------------------

def read_used(path):
    """Cluster, function and pin nets of each spare that a change has used."""
    used = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != len(USED_COLUMNS) or not all(fields) or any(" " in field for field in fields):
                raise InputError(f"{path}:{number}: used-spare line not read: {line}")
            instance, cluster, function, pin, net = fields
            spare = used.setdefault(instance, {"cluster": cluster, "function": function,
                                               "pins": {}, "line": number})
            if (spare["cluster"], spare["function"]) != (cluster, function):
                raise InputError(f"{path}:{number}: {instance} listed under {cluster} {function}, "
                                 f"line {spare['line']} says {spare['cluster']} {spare['function']}")
            if pin in spare["pins"]:
                raise InputError(f"{path}:{number}: {instance}/{pin} listed twice")
            spare["pins"][pin] = net
    if not used:
        raise InputError(f"{path}: no used spare in the list")
    return used


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lefs(paths):
    """Class, size in um and signal pin directions of every macro."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as library:
            for number, line in enumerate(library, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and pin is None and words[1] == name:
                    if macro["size"] is None:
                        raise InputError(f"{path}:{number}: macro {name} has no SIZE")
                    macro = None
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: SIZE line not read: {line.strip()}")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2 and pin is None:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif pin is not None and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
        if macro is not None:
            raise InputError(f"{path}: macro {name} has no END")
    return masters


def kit_lefs(platform_dir):
    folder = Path(platform_dir) / "lef"
    paths = sorted(str(path) for path in folder.glob("*.lef"))
    if not paths:
        raise InputError(f"no LEF files in {folder}")
    return paths


def signal_pins(master, direction):
    return [pin for pin, data in master["pins"].items()
            if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]


def placed_box(component, master, units):
    """Lower-left and upper-right corners in database units."""
    if component["status"] not in ("PLACED", "FIXED"):
        raise InputError(f"{component['name']} is not placed (line {component['line']})")
    width, height = (round(value * units) for value in master["size"])
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = component["x"], component["y"]
    return x, y, x + width, y + height


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def statements(lines, path, first):
    """Statements of a section, each as its words and first line number."""
    words = []
    start = None
    for number, line in enumerate(lines, first):
        if start is None:
            start = number
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words, start
            words = []
            start = None
    if words:
        raise InputError(f"{path}:{start}: statement without its closing ';'")


def parse_component(words, path, number):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{path}:{number}: component line not read: {' '.join(words[:8])}")
    component = {"name": words[1], "master": words[2], "status": None, "line": number}
    index = 3
    while words[index] != ";":
        if words[index] != "+" or words[index + 1] not in COMPONENT_KEYS:
            raise InputError(f"{path}:{number}: component {words[1]}: "
                             f"'{' '.join(words[index:index + 3])}' not read")
        key = words[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER"):
            point = words[index:index + 5]
            if (len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS
                    or not re.fullmatch(r"-?\d+", point[1]) or not re.fullmatch(r"-?\d+", point[2])):
                raise InputError(f"{path}:{number}: component {words[1]}: placement not read")
            component.update(status=key, x=int(point[1]), y=int(point[2]), orient=point[4])
            index += 5
        elif key == "UNPLACED":
            component["status"] = key
        else:
            while words[index] not in ("+", ";"):
                index += 1
    if index != len(words) - 1:
        raise InputError(f"{path}:{number}: component {words[1]}: words after its ';'")
    return component


def parse_net(words, path, number):
    """A net's name and connections; its wiring after the first '+' is not read."""
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{path}:{number}: net line not read: {' '.join(words[:8])}")
    pins = []
    index = 2
    while words[index] not in ("+", ";"):
        group = words[index:index + 4]
        if len(group) < 4 or group[0] != "(":
            raise InputError(f"{path}:{number}: net {words[1]}: '{' '.join(group)}' not read")
        if group[3] == ")":
            index += 4
        elif group[3:] == ["+"] and words[index + 4:index + 6] == ["SYNTHESIZED", ")"]:
            index += 6
        else:
            raise InputError(f"{path}:{number}: net {words[1]}: '{' '.join(group)}' not read")
        pins.append((group[1], group[2]))
    if words[index] == ";" and index != len(words) - 1:
        raise InputError(f"{path}:{number}: net {words[1]}: words after its ';'")
    return words[1], pins


def read_def(path):
    """Units, design name, components and net connections of a DEF."""
    with open(path) as layout:
        lines = layout.read().split("\n")
    layout = {"units": None, "design": None, "components": {}, "nets": {}}
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or not words[3].isdigit():
                raise InputError(f"{path}:{number + 1}: UNITS line not read: {line.strip()}")
            layout["units"] = int(words[3])
        elif words[0] == "DESIGN" and len(words) >= 2:
            layout["design"] = words[1]
        elif words[0] in ("COMPONENTS", "NETS"):
            if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                raise InputError(f"{path}:{number + 1}: {words[0]} line not read: {line.strip()}")
            sections[words[0]] = [number, None, int(words[1])]
        elif words[0] == "END" and len(words) == 2 and words[1] in sections:
            sections[words[1]][1] = number
        elif words[:2] == ["END", "DESIGN"]:
            layout["end"] = True
    missing = [name for name in ("COMPONENTS", "NETS") if name not in sections or sections[name][1] is None]
    missing += [name for name, found in (("UNITS", layout["units"]), ("DESIGN", layout["design"]),
                                         ("END DESIGN", layout.get("end"))) if found is None]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")

    start, end, declared = sections["COMPONENTS"]
    for words, number in statements(lines[start + 1:end], path, start + 2):
        component = parse_component(words, path, number)
        layout["components"][component["name"]] = component
    if len(layout["components"]) != declared:
        raise InputError(f"{path}: {declared} components declared, {len(layout['components'])} read")

    start, end, declared = sections["NETS"]
    for words, number in statements(lines[start + 1:end], path, start + 2):
        name, pins = parse_net(words, path, number)
        layout["nets"][name] = pins
    if len(layout["nets"]) != declared:
        raise InputError(f"{path}: {declared} nets declared, {len(layout['nets'])} read")
    return layout


def pin_nets(layout):
    """Net of each component pin."""
    nets = {}
    for name, pins in layout["nets"].items():
        for instance, pin in pins:
            nets[(instance, pin)] = name
    return nets


# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

def spare_rows(layout, masters, used):
    units = layout["units"]
    components = layout["components"]
    nets = pin_nets(layout)
    rows = []
    for name, component in components.items():
        if not SPARE.match(name):
            continue
        cluster, kind, _ = spare_key(name)
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"no LEF gives the size of {component['master']} ({name})")
        if component["status"] not in ("PLACED", "FIXED"):
            raise InputError(f"spare {name} is not placed (line {component['line']})")
        left, bottom, right, top = placed_box(component, master, units)

        inputs = []
        for pin in signal_pins(master, "INPUT"):
            net = nets.get((name, pin))
            if kind == FLOP_KIND and pin == CLOCK_PIN:
                inputs.append(f"{pin}=clock:{def_name(net) if net else 'open'}")
                continue
            others = [] if net is None else [instance for instance, _ in layout["nets"][net] if instance != name]
            if (len(others) == 1 and others[0] in components
                    and TIE_CELL.match(components[others[0]]["master"])):
                inputs.append(f"{pin}={others[0]}")
                continue
            entry = f"{pin}=open" if net is None else f"{pin}=net:{def_name(net)}"

            # An input taken off its tie keeps the tie cell, which a used spare
            # leaves in place with its output open.
            own_tie = components.get(tie_name(name, pin))
            if own_tie is not None and TIE_CELL.match(own_tie["master"]):
                entry += f";{tie_name(name, pin)}"
            inputs.append(entry)

        outputs = []
        for pin in signal_pins(master, "OUTPUT"):
            net = nets.get((name, pin))
            outputs.append(pin if net is None else f"{pin}=net:{def_name(net)}")

        rows.append((spare_key(name), [
            cluster, name, component["master"],
            f"{(left + right) / (2 * units):.4f}", f"{(bottom + top) / (2 * units):.4f}",
            component["orient"], ",".join(inputs), ",".join(outputs) or "-",
            used[name]["function"] if name in used else "-"]))
    rows.sort()
    return [row for _, row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--source", required=True, help="what the layout is, such as its commit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="spares used by a change, one line for each pin")
    parser.add_argument("--platform-dir",
                        default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    try:
        masters = read_lefs(kit_lefs(arguments.platform_dir))
        layout = read_def(arguments.def_file)
        used = read_used(arguments.used) if arguments.used else {}
        rows = spare_rows(layout, masters, used)
    except (InputError, OSError) as error:
        sys.exit(f"spare_map.py: {error}")
    if not rows:
        sys.exit(f"spare_map.py: {arguments.def_file} holds no spare cell")
    unknown = sorted(set(used) - {row[1] for row in rows})
    if unknown:
        sys.exit(f"spare_map.py: {arguments.used} names {', '.join(unknown)}, no spare of {arguments.def_file}")

    header = [
        f"# Spare-cell map of {layout['design']}",
        f"# Generated by scripts/spare_map.py from {arguments.def_file} ({arguments.source}).",
        "# Written again only by that script, never by hand.",
        "# Centres in um. An input names its tie cell, a flop's clock its net.",
        "# An input off its tie names its net, then after ';' the tie cell left open.",
        (f"# Use names the function that a change gave the spare, from {arguments.used}, or - if unused."
         if arguments.used else "# Use is - for every spare, since no change has used one."),
        "# " + "\t".join(["cluster", "instance", "cell", "x", "y", "orient", "inputs", "outputs", "use"]),
    ]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as table:
        table.write("\n".join(header + ["\t".join(row) for row in rows]) + "\n")

    clusters = len({row[0] for row in rows})
    ties = sum(1 for row in rows for entry in row[6].split(",") if re.match(r"^\w+=spare_", entry))
    taken = sum(1 for row in rows if row[8] != "-")
    print(f"Spare map {arguments.out}: {layout['design']}, {clusters} clusters, {len(rows)} spares, "
          f"{ties} ties, {taken} used")


if __name__ == "__main__":
    main()
