#!/usr/bin/env python3
# =============================================================================
# crossing_report.py: top-level wiring over the partitions
# =============================================================================

"""Report the top's signal wiring over each partition of a routed DEF.

For each partition instance the M6 and M7 wire length inside its box is
given with its share of the tracks there: the preferred-direction tracks
that cross the box times the box's length along them. The signal nets with
a wire inside the box are counted, and those of them with no pin on that
partition cross it. Supply wiring (SPECIALNETS) is left out.
"""

import argparse
import re
import sys
from pathlib import Path

LAYERS = ("M6", "M7")
ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(2)


def read_text(path):
    if not Path(path).is_file():
        fail(f"{path} can't be read")
    return Path(path).read_text()


def read_macro(path):
    """Name and size in um of the single macro of an abstract."""
    text = read_text(path)
    found = re.search(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not found:
        fail(f"{path} has no MACRO with a SIZE")
    return found.group(1), float(found.group(2)), float(found.group(3))


def read_directions(path):
    text = read_text(path)
    directions = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        found = re.search(r"DIRECTION (HORIZONTAL|VERTICAL)", body)
        if found:
            directions[name] = found.group(1)
    missing = [layer for layer in LAYERS if layer not in directions]
    if missing:
        fail(f"{path} gives no direction for {', '.join(missing)}")
    return directions


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"{path} has no {name} section")
    return found.group(1)


def read_partitions(text, master, width, height, unit, path):
    boxes = {}
    pattern = re.compile(rf"^\s*- (\S+) {re.escape(master)} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, x, y, orient in pattern.findall(section(text, "COMPONENTS", path)):
        x, y = int(x) / unit, int(y) / unit
        dx, dy = (width, height) if orient in ("N", "S", "FN", "FS") else (height, width)
        boxes[name] = (x, y, x + dx, y + dy)
    if not boxes:
        fail(f"{path} places no {master}")
    return boxes


def read_tracks(text, unit):
    """Track positions in um by layer and by the axis they are given on."""
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((layer, axis), set()).update(
            (int(start) + index * int(step)) / unit for index in range(int(count)))
    return tracks


def net_segments(body, unit):
    """Straight wire segments of a net's routing: (layer, x0, y0, x1, y1) in um."""
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    index = 0
    while index < len(tokens):
        if tokens[index] not in ROUTE_START or index + 1 >= len(tokens):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if tokens[index] == "TAPER" else 2
        previous = None
        while index < len(tokens) and tokens[index] == "(":
            closing = tokens.index(")", index)
            values = tokens[index + 1:closing]
            if len(values) not in (2, 3):
                fail(f"can't read the point ( {' '.join(values)} ) on {layer}")
            x = previous[0] if values[0] == "*" else int(values[0]) / unit
            y = previous[1] if values[1] == "*" else int(values[1]) / unit
            if previous is not None:
                segments.append((layer, *previous, x, y))
            previous = (x, y)
            index = closing + 1
    return segments


def clipped_length(segment, box):
    _, x0, y0, x1, y1 = segment
    bx0, by0, bx1, by1 = box
    if y0 == y1:
        if not by0 < y0 < by1:
            return 0.0
        return max(0.0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))
    if x0 == x1:
        if not bx0 < x0 < bx1:
            return 0.0
        return max(0.0, min(max(y0, y1), by1) - max(min(y0, y1), by0))
    fail(f"a diagonal segment on {segment[0]}: {segment[1:]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="the routed top's DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF, for the layers' directions")
    arguments = parser.parse_args()

    master, width, height = read_macro(arguments.lef)
    directions = read_directions(arguments.tech)
    text = read_text(arguments.layout)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{arguments.layout} has no UNITS")
    unit = int(units.group(1))
    boxes = read_partitions(text, master, width, height, unit, arguments.layout)
    tracks = read_tracks(text, unit)

    # Capacity of a layer over a box: its tracks across the box times the
    # box's length along them.
    capacity = {}
    for name, (x0, y0, x1, y1) in boxes.items():
        for layer in LAYERS:
            if directions[layer] == "HORIZONTAL":
                positions, span, across = tracks.get((layer, "Y"), set()), x1 - x0, (y0, y1)
            else:
                positions, span, across = tracks.get((layer, "X"), set()), y1 - y0, (x0, x1)
            count = sum(1 for position in positions if across[0] < position < across[1])
            if count == 0:
                fail(f"{arguments.layout} has no {layer} tracks over {name}")
            capacity[name, layer] = (count, count * span)

    lengths = {(name, layer): 0.0 for name in boxes for layer in LAYERS}
    nets_over = {name: 0 for name in boxes}
    nets_through = {name: 0 for name in boxes}
    nets = 0
    for statement in section(text, "NETS", arguments.layout).split(";\n"):
        header = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not header:
            continue
        body = header.group(2)
        use = re.search(r"\+ USE (\S+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        nets += 1
        connected = set(re.findall(r"\( (\S+) \S+ \)", body.split("+", 1)[0]))
        segments = net_segments(body, unit)
        for name, box in boxes.items():
            over = False
            for segment in segments:
                length = clipped_length(segment, box)
                if length > 0:
                    over = True
                    if segment[0] in LAYERS:
                        lengths[name, segment[0]] += length
            if over:
                nets_over[name] += 1
                if name not in connected:
                    nets_through[name] += 1
    if nets == 0:
        fail(f"{arguments.layout} has no signal nets")

    # Rows by the boxes' south edges, north row first
    rows = sorted({box[1] for box in boxes.values()}, reverse=True)
    row_names = {rows[0]: "north", rows[-1]: "south"} if len(rows) > 1 else {rows[0]: "single"}
    print(f"Signal wiring over the partitions of {arguments.layout}, {nets} signal nets")
    print()
    heading = f"{'partition':10s} {'row':6s}"
    for layer in LAYERS:
        heading += f" {layer + ' um':>9s} {layer + ' tracks':>10s} {'share':>6s}"
    heading += f" {'nets over':>9s} {'crossing':>8s}"
    print(heading)
    print("-" * len(heading))
    for name, box in sorted(boxes.items(), key=lambda item: (-item[1][1], item[1][0])):
        line = f"{name:10s} {row_names.get(box[1], '-'):6s}"
        for layer in LAYERS:
            count, room = capacity[name, layer]
            length = lengths[name, layer]
            line += f" {length:9.1f} {count:10d} {100 * length / room:5.1f}%"
        line += f" {nets_over[name]:9d} {nets_through[name]:8d}"
        print(line)
    print()
    print("share: wire length over the tracks across the box times its length along them;")
    print("crossing: nets over the partition with no pin on it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
