#!/usr/bin/env python3
# ============================================================================
# picture.py: placement picture with the spare clusters highlighted
# ============================================================================
"""Draw a level's placement from its DEF: standard cells grey, macros dark,
spares red and their tie cells orange, with each cluster's box outlined.
Spares that a change used (--used, the list that the change stage writes)
are blue, each with a blue frame around it. --window draws part of the die."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PREFIX = "spare_"


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    components = []
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            components.append((match.group(1), match.group(2), int(match.group(3)) / scale,
                               int(match.group(4)) / scale, match.group(5)))
        elif entry.strip():
            sys.exit(f"{path}: component not placed: {entry.strip()[:80]}")
    return [int(value) / scale for value in die.groups()], components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="used-spare list: instance in the first column, # comments")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    args = parser.parse_args()

    used = set()
    if args.used:
        for line in Path(args.used).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                used.add(line.split("\t")[0])
        if not used:
            sys.exit(f"{args.used}: no used spare")

    sizes = lef_sizes(args.lef)
    die, components = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in
              enumerate(["die", "cell", "macro", "spare", "tie", "cluster", "used", "used_frame"],
                        start=1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    clusters = {}
    drawn = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if name in used:
            kind = "used"
            top.shapes(layers["used_frame"]).insert(box.enlarged(0.4, 0.4))
            drawn.add(name)
            cluster = name[len(PREFIX):].split("_")[0]
            clusters[cluster] = clusters.get(cluster, db.DBox()) + box
        elif name.startswith(PREFIX):
            kind = "tie" if "_tie_" in name else "spare"
            cluster = name[len(PREFIX):].split("_")[0]
            clusters[cluster] = clusters.get(cluster, db.DBox()) + box
        elif width > 5 and height > 5:
            kind = "macro"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
    if used - drawn:
        sys.exit(f"used spares not in {args.def_file}: {' '.join(sorted(used - drawn))}")
    for box in clusters.values():
        top.shapes(layers["cluster"]).insert(box.enlarged(0.5, 0.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colours = {"die": ("#000000", False), "cell": ("#c8c8c8", True), "macro": ("#606060", True),
               "spare": ("#e00000", True), "tie": ("#ff9a00", True), "cluster": ("#e00000", False),
               "used": ("#0040ff", True), "used_frame": ("#0040ff", False)}
    for kind, (colour, filled) in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind] + 1}/0@{index + 1}"
        properties.source_layer_index = layers[kind]
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = 2 if kind in ("cluster", "used_frame") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if args.window:
        window = db.DBox(*args.window)
        view.zoom_box(window)
    else:
        window = db.DBox(*die)
        view.zoom_fit()
    height = int(args.width * window.height() / window.width())
    view.save_image(args.out, args.width, height)
    print(f"{len(clusters)} clusters, {len(drawn)} used spares drawn in {args.out}")


if __name__ == "__main__":
    main()
