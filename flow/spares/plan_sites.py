#!/usr/bin/env python3
# ============================================================================
# plan_sites.py: spare cluster sites from a released layout
# ============================================================================
"""Choose the spare cluster sites of one level.

Reads the cells, rows and macros of a placed layout and the route demand of
its global route (both written by dump_layout.tcl), and writes the sites as
a Tcl list for the spare-cell stage.
"""

import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def read_layout(path):
    layout = {"row": [], "blockage": [], "macro": [], "cell": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        box = [float(value) for value in fields[1:5]]
        if kind == "die":
            layout["die"] = box
        elif kind in layout:
            layout[kind].append((box, fields[5:]))
        else:
            sys.exit(f"{path}: unknown line: {line}")
    return layout


def read_demand(path, layers):
    gcell = None
    pitch = {}
    usage = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "gcell":
            gcell = float(fields[1])
        elif fields[0] == "layer":
            pitch[fields[1]] = float(fields[2])
        elif fields[0] == "demand":
            if fields[1] in layers:
                key = (int(fields[2]), int(fields[3]))
                usage[key] = usage.get(key, 0) + int(fields[4])
        else:
            sys.exit(f"{path}: unknown line: {line}")
    missing = [layer for layer in layers if layer not in pitch]
    if gcell is None or missing:
        sys.exit(f"{path}: no gcell size or no pitch for {missing}")
    capacity = sum(gcell / pitch[layer] for layer in layers)
    return gcell, usage, capacity


def read_mix(path, level):
    text = Path(path).read_text()
    body = re.search(r"set spare_mix \{(.*?)\n\}", text, re.S)
    levels = re.search(r"set spare_mix_levels\s+\{(.*?)\}", text)
    tie = re.search(r"set spare_tie_cell\s+(\S+)", text)
    clock = re.search(r"set spare_clock_pin\s+(\S+)", text)
    if not body or not levels or not tie or not clock:
        sys.exit(f"{path}: no spare_mix, spare_mix_levels, spare_tie_cell or spare_clock_pin")
    column = 2 + levels.group(1).split().index(level)
    mix = []
    for line in body.group(1).splitlines():
        fields = line.split()
        if fields:
            mix.append((fields[0], fields[1], int(fields[column])))
    return mix, tie.group(1), clock.group(1)


def read_masters(lef_files):
    masters = {}
    name = None
    pin = None
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "inputs": []}
            elif words[0] == "SIZE" and name:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and name and pin and words[1] == "INPUT":
                masters[name]["inputs"].append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------


def inside(x, y, box, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def candidate_sites(layout, pitch, halo, keepouts, cells, row_margin):
    """Grid points in rows, clear of macros and hard blockages, near logic."""
    rows = [box for box, _ in layout["row"]]
    macros = [box for box, _ in layout["macro"]]
    hard = [box for box, extra in layout["blockage"] if extra and extra[0] == "hard"]
    die = layout["die"]
    sites = []
    x = die[0] + pitch / 2
    while x < die[2]:
        y = die[1] + pitch / 2
        while y < die[3]:
            in_rows = [box for box in rows if box[0] + row_margin <= x <= box[2] - row_margin and box[1] <= y <= box[3]]
            if (in_rows
                    and not any(inside(x, y, box, halo) for box in macros)
                    and not any(inside(x, y, box) for box in hard)
                    and not any(inside(x, y, box, margin) for box, margin in keepouts)):
                sites.append((x, y))
            y += pitch
        x += pitch
    sites = np.array(sites)
    # Logic within 5 um
    near = np.zeros(len(sites), dtype=int)
    for start in range(0, len(sites), 512):
        chunk = sites[start:start + 512]
        distance = np.abs(chunk[:, None, 0] - cells[None, :, 0]) + np.abs(chunk[:, None, 1] - cells[None, :, 1])
        near[start:start + 512] = (distance <= 5.0).sum(axis=1)
    return sites[near > 0], near[near > 0]


def site_congestion(sites, gcell, usage, capacity, window):
    """Route demand over capacity in a square window around each site."""
    span = int(round(window / gcell / 2))
    ratio = np.zeros(len(sites))
    for index, (x, y) in enumerate(sites):
        gx = int(x / gcell)
        gy = int(y / gcell)
        total = 0
        count = 0
        for i in range(gx - span, gx + span + 1):
            for j in range(gy - span, gy + span + 1):
                total += usage.get((i, j), 0)
                count += 1
        ratio[index] = total / (capacity * count)
    return ratio


def cover(reachable, usable, ratio, sites, spacing):
    """Greedy cover: the site that brings most cells newly in reach, the less
    used tracks first among equals. Crowded sites, and sites closer than the
    spacing to one chosen before, are taken only where no other reaches a
    cell. A site that the others make redundant then goes, the last chosen
    first."""
    chosen = []
    covered = np.zeros(reachable.shape[1], dtype=bool)
    apart = np.full(len(sites), np.inf)
    while not covered.all():
        new = (reachable & ~covered[None, :]).sum(axis=1).astype(float)
        gain = np.where(usable & (apart >= spacing), new, new * 1e-6) - 1e-7 * ratio
        best = int(np.argmax(gain))
        if new[best] == 0:
            return None
        chosen.append(best)
        covered |= reachable[best]
        apart = np.minimum(apart, np.abs(sites[:, 0] - sites[best, 0]) + np.abs(sites[:, 1] - sites[best, 1]))
    for site in list(reversed(chosen)):
        others = [other for other in chosen if other != site]
        if others and reachable[others].any(axis=0).all():
            chosen = others
    return chosen


def plan(cells, sites, ratio, reach, clusters_wanted, crowded, spacing):
    """Clusters spread over the logic by covering it at the shortest reach
    that the amount allows, then added where they most shorten the distance
    from cells to their nearest cluster."""
    distance = (np.abs(sites[:, None, 0] - cells[None, :, 0])
                + np.abs(sites[:, None, 1] - cells[None, :, 1])).astype(np.float32)
    usable = ratio <= crowded
    chosen = cover(distance <= reach, usable, ratio, sites, spacing)
    if chosen is None:
        sys.exit(f"some cells lie beyond {reach} um of every site")
    used_reach = reach
    shorter = reach - 0.5
    while len(chosen) < clusters_wanted and shorter > reach / 2:
        trial = cover(distance <= shorter, usable, ratio, sites, spacing)
        if trial is None or len(trial) > clusters_wanted:
            break
        chosen = trial
        used_reach = shorter
        shorter -= 0.5

    # Top-up, weighted by free tracks: full weight up to half the tracks in
    # use, a fifth of it when all are taken, and apart from every cluster.
    room = np.clip(1.0 - 1.6 * (ratio - 0.5), 0.2, 1.0) * usable
    nearest = distance[chosen].min(axis=0)
    while len(chosen) < clusters_wanted:
        gain = np.maximum(nearest[None, :] - distance, 0).sum(axis=1) * room
        apart = (np.abs(sites[:, None, 0] - sites[None, chosen, 0])
                 + np.abs(sites[:, None, 1] - sites[None, chosen, 1])).min(axis=1)
        gain[apart < spacing] = -1
        best = int(np.argmax(gain))
        if gain[best] < 0:
            sys.exit(f"no site lies {spacing} um from every cluster for cluster {len(chosen) + 1}")
        chosen.append(best)
        nearest = np.minimum(nearest, distance[best])
    return chosen, nearest, used_reach


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dump", required=True, help="folder of dump_layout.tcl")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="signal routing layers")
    parser.add_argument("--bound", type=float, required=True, help="distance bound, um")
    parser.add_argument("--allowance", type=float, default=5.0,
                        help="part of the bound kept for the cluster's own size and legalization, um")
    parser.add_argument("--share", type=float, default=0.0155,
                        help="spare area over the level's own placed cell area")
    parser.add_argument("--keepout", nargs=2, action="append", default=[], metavar=("MACRO", "UM"),
                        help="instance whose box plus this margin holds no spare")
    parser.add_argument("--halo", type=float, default=2.16)
    parser.add_argument("--row-margin", type=float, default=1.0,
                        help="least distance of a site from the end of its row, um")
    parser.add_argument("--spacing", type=float, default=10.0,
                        help="least distance of a cluster added for the amount from the others, um")
    parser.add_argument("--crowded", type=float, default=0.75,
                        help="route use above which a site is taken only where no other serves")
    parser.add_argument("--source", required=True, help="the layout's name for the file header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_layout(Path(args.dump) / "layout.tsv")
    gcell, usage, capacity = read_demand(Path(args.dump) / "demand.tsv", args.layers)
    mix, tie_cell, clock_pin = read_mix(args.mix, args.level)
    masters = read_masters(args.lef)

    # Amount
    cell_boxes = [box for box, _ in layout["cell"]]
    base_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cell_boxes)
    spare_area = 0.0
    tie_count = 0
    for _, cell, count in mix:
        width, height = masters[cell]["size"]
        spare_area += count * width * height
        tie_count += count * len([pin for pin in masters[cell]["inputs"] if not
                                  (cell.startswith("SDFH") and pin == clock_pin)])
    tie_width, tie_height = masters[tie_cell]["size"]
    tie_area = tie_count * tie_width * tie_height
    clusters_wanted = math.ceil(args.share * base_area / spare_area)

    # Sites
    cells = np.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in cell_boxes])
    macros = {extra[0]: box for box, extra in layout["macro"]}
    keepouts = [(macros[name], float(margin) + args.allowance) for name, margin in args.keepout]
    sites, near = candidate_sites(layout, 1.08, args.halo, keepouts, cells, args.row_margin)
    ratio = site_congestion(sites, gcell, usage, capacity, 4.56)
    reach = args.bound - args.allowance
    chosen, nearest, used_reach = plan(cells, sites, ratio, reach, clusters_wanted, args.crowded, args.spacing)

    # Clusters numbered from south-west, row by row of 20 um
    order = sorted(chosen, key=lambda index: (int(sites[index][1] // 20), sites[index][0]))
    lines = [
        "# " + "=" * 76,
        f"# sites_{args.level}.tcl: spare cluster sites of {args.level}",
        "# " + "=" * 76,
        "",
        *textwrap.wrap(f"Generated by flow/spares/plan_sites.py from {args.source}. "
                       "Written again only by that script, never by hand.",
                       width=74, initial_indent="# ", subsequent_indent="# "),
        "",
        "# cluster  x (um)    y (um)   route use",
        "set spare_sites {",
    ]
    for number, index in enumerate(order):
        x, y = sites[index]
        lines.append(f"    c{number:02d}     {x:8.3f}  {y:8.3f}   {ratio[index]:.2f}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    total = len(chosen)
    print(f"level                 {args.level}")
    print(f"own cells             {len(cells)}, {base_area:.1f} um2")
    print(f"cluster               {sum(count for _, _, count in mix)} spares, {spare_area:.2f} um2, "
          f"{tie_count} ties, {tie_area:.2f} um2")
    print(f"clusters              {total} ({clusters_wanted} for the amount)")
    print(f"candidate sites       {len(sites)}, {int((ratio > args.crowded).sum())} crowded")
    print(f"spares                {total * spare_area:.1f} um2, {100 * total * spare_area / base_area:.2f} %")
    print(f"spares and ties       {total * (spare_area + tie_area):.1f} um2, "
          f"{100 * total * (spare_area + tie_area) / base_area:.2f} %")
    print(f"farthest cell         {nearest.max():.1f} um from a site, reach {reach:.1f} um, "
          f"covered at {used_reach:.1f} um")
    print(f"route use at sites    {ratio[chosen].min():.2f} to {ratio[chosen].max():.2f}, "
          f"all candidates {ratio.min():.2f} to {ratio.max():.2f}")


if __name__ == "__main__":
    main()
