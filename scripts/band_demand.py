#!/usr/bin/env python3
# =============================================================================
# band_demand.py: route guides across a horizontal band, by layer
# =============================================================================

"""Count the global route's guides in a horizontal band of the top, from
the demand table that flow/spares/dump_layout.tcl writes (PLAN_PART=demand):
for each layer, the worst column of gcells across the band against the
layer's tracks there, and the worst single gcell."""

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("demand", help="demand.tsv of dump_layout.tcl")
    parser.add_argument("--band", nargs=2, type=float, required=True, metavar=("SOUTH", "NORTH"),
                        help="band edges, um")
    args = parser.parse_args()

    gcell = None
    layers = {}
    demand = collections.defaultdict(int)
    with open(args.demand) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "gcell" and len(fields) == 2:
                gcell = float(fields[1])
            elif fields[0] == "layer" and len(fields) == 4:
                layers[fields[1]] = (float(fields[2]), fields[3])
            elif fields[0] == "demand" and len(fields) == 5:
                demand[(fields[1], int(fields[2]), int(fields[3]))] += int(fields[4])
            else:
                sys.exit(f"{args.demand}:{number}: line not read")
    if gcell is None or not demand:
        sys.exit(f"{args.demand}: no gcell size or no demand")

    rows = range(int(args.band[0] / gcell), int(args.band[1] / gcell) + 1)
    print(f"Band {args.band[0]:.3f} to {args.band[1]:.3f} um, {len(rows)} gcells of {gcell:.3f} um")
    print(f"{'layer':6} {'direction':10} {'tracks':>7} {'worst column':>13} {'share':>6} {'worst gcell':>12}")
    for name, (pitch, direction) in layers.items():
        if name in ("M1", "M8", "M9", "Pad"):
            continue
        per_gcell = gcell / pitch
        columns = collections.defaultdict(int)
        worst_gcell = 0.0
        for (layer, column, row), count in demand.items():
            if layer == name and row in rows:
                columns[column] += count
                worst_gcell = max(worst_gcell, count / per_gcell)
        tracks = per_gcell * len(rows)
        worst = max(columns.values(), default=0)
        print(f"{name:6} {direction:10} {tracks:7.0f} {worst:13d} {100 * worst / tracks:5.0f}% {100 * worst_gcell:11.0f}%")


if __name__ == "__main__":
    main()
