#!/usr/bin/env python3
# =============================================================================
# eco_wire_diff.py: wires and vias that a metal-only change altered
# =============================================================================

"""Nets, layers and vias that differ between a base DEF and a changed DEF."""

import argparse
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise ValueError(f"no {name} section")
    return text[start.end():end.start()]


def via_layers(text):
    """Cut layers of the vias that the DEF defines."""
    layers = {}
    if not re.search(r"^VIAS \d+ ;", text, re.M):
        return layers
    for entry in section(text, "VIAS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        cuts = [layer for layer in re.findall(r"\b(V\d+)\b", entry)]
        layers[match.group(1)] = sorted(set(cuts))
    return layers


def cut_layer(via, defined):
    if via in defined and defined[via]:
        return defined[via]
    digits = re.search(r"(\d)(\d)", via)
    if digits:
        return [f"V{min(int(digits.group(1)), int(digits.group(2)))}"]
    raise ValueError(f"cut layer of via {via} unknown")


def nets(text, name):
    """Connections and wire segments of each net."""
    result = {}
    for entry in re.split(r";\s*\n", section(text, name)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net, body = match.groups()
        routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD \S+)\s", body, maxsplit=1)
        connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routed[0]))
        segments = []
        if len(routed) > 1:
            wiring = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY)\b", routed[1])[0]
            wiring = re.sub(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD \S+)\s", " NEW ", wiring)
            segments = [" ".join(segment.split()) for segment in wiring.split("NEW")]
        result[net] = (connections, frozenset(segment for segment in segments if segment))
    return result


def segment_length(segment):
    """Length of a wire segment in DEF units; a via alone has none."""
    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0])
    length = 0
    previous = None
    for x, y in points:
        if previous is None:
            previous = (int(x), int(y))
            continue
        point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
        length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
        previous = point
    return length


def segment_layers(segment, defined):
    tokens = segment.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        if token in ("(", ")", "*", "RECT", "MASK") or re.match(r"^-?\d+$", token):
            continue
        if token.startswith("TAPER") or token.startswith("STYLE"):
            continue
        layers.update(cut_layer(token, defined))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--changed-nets", nargs="*", default=[], help="nets whose pins the change moved")
    options = parser.parse_args()

    base_text = open(options.base).read()
    changed_text = open(options.changed).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", changed_text, re.M).group(1))
    defined = via_layers(base_text)
    defined.update(via_layers(changed_text))

    lines = []
    failed = False
    for name in ("NETS", "SPECIALNETS"):
        before = nets(base_text, name)
        after = nets(changed_text, name)
        rewired = sorted(net for net in set(before) | set(after)
                         if net not in before or net not in after or before[net][0] != after[net][0])
        rerouted = sorted(net for net in set(before) & set(after) if before[net][1] != after[net][1])
        new_nets = sorted(net for net in after if net not in before)
        layers = set()
        for net in set(before) | set(after):
            old = before.get(net, (frozenset(), frozenset()))[1]
            new = after.get(net, (frozenset(), frozenset()))[1]
            for segment in old ^ new:
                layers.update(segment_layers(segment, defined))
        beyond = sorted(set(rerouted) - set(rewired) - set(options.changed_nets))
        lines.append(f"{name}")
        lines.append(f"  nets in base, changed          {len(before)}, {len(after)}")
        lines.append(f"  nets added                     {len(new_nets)}")
        lines.append(f"  nets with other pins           {len(rewired)}")
        lines.append(f"  nets with other wires          {len(rerouted)}")
        lines.append(f"  of those, pins unchanged       {len(beyond)}")
        lines.append(f"  layers of changed wires        {' '.join(sorted(layers, key=lambda l: (l[0], int(l[1:])))) or 'none'}")
        if beyond:
            lines.append(f"  rerouted beyond the change     {' '.join(beyond[:40])}"
                         + (f" and {len(beyond) - 40} more" if len(beyond) > 40 else ""))
        if name == "SPECIALNETS" and (rewired or rerouted):
            failed = True
        if name == "NETS":
            lines.append("  wire length of nets with other pins, um (base, changed)")
            for net in rewired:
                lengths = [sum(segment_length(segment) for segment in side.get(net, ((), ()))[1]) / units
                           for side in (before, after)]
                lines.append(f"    {net:32s} {lengths[0]:8.2f} {lengths[1]:8.2f}")
    print("\n".join(lines))
    if failed:
        print("FAIL supply wiring differs")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(2)
