#!/usr/bin/env python3
# =============================================================================
# check_targets.py: targets that the sign-off command does not measure
# =============================================================================

import argparse
import glob
import json
import os
import re
import sys

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------

SLVT_SHARE_MAX = 32.0
STARTING_UTILIZATION = 53.0
STARTING_UTILIZATION_MARGIN = 1.0         # the flow sizes the core to within a point

# figure                           worst  limit
FIGURES = [
    ("bench_key_latency_cycles",    "max", 14.0),
    ("bench_result_latency_cycles", "max", 3.0),
    ("bench_partition_mkeys_per_s", "min", 250.0),
]

# Cells without logic are left out of every count, as the flow does.
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP"}


class InputError(Exception):
    pass


results = []


def result(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:30s} {detail}")


# -----------------------------------------------------------------------------
# DEF and LEF
# -----------------------------------------------------------------------------

def read_def(path):
    """Units, rows and placed components of a DEF."""
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    units = None
    rows = []
    components = []
    with open(path) as layout:
        text = layout.read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise InputError(f"{path} is cut short, with no END DESIGN")
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if found:
        units = int(found.group(1))
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows.append((row.group(1), *(int(value) for value in row.groups()[1:])))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if units is None or section is None:
        raise InputError(f"{path} has no UNITS or COMPONENTS section")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2]}
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            component["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        components.append(component)
    if len(components) != int(section.group(1)):
        raise InputError(f"{path} declares {section.group(1)} components and holds {len(components)}")
    return {"units": units, "rows": rows, "components": components}


def read_lefs(paths):
    """Class and size in um of every site and macro in the LEFs."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path} does not exist")
        with open(path) as library:
            text = library.read()
        for macro in re.finditer(r"^(?:MACRO|SITE) (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", macro.group(2), re.M)
            kind = re.search(r"^\s*CLASS ([^;]+);", macro.group(2), re.M)
            if size:
                masters[macro.group(1)] = (kind.group(1).strip() if kind else "",
                                           float(size.group(1)), float(size.group(2)))
    if not masters:
        raise InputError("the LEFs hold no macro")
    return masters


def logic_cells(layout):
    return [component["master"] for component in layout["components"]
            if KIT_CELL.search(component["master"]) and not PHYSICAL_CELLS.match(component["master"])]


def union_area(boxes):
    """Area covered by boxes (x0, y0, x1, y1), on the grid of their edges."""
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    ys = sorted({edge for box in boxes for edge in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def slvt_share(name, counts):
    total = sum(cells for cells, slvt in counts)
    slvt = sum(slvt for cells, slvt in counts)
    if total == 0:
        result(name, False, "no logic cells found")
        return
    share = 100.0 * slvt / total
    result(name, share <= SLVT_SHARE_MAX,
           f"{share:.1f} % ({slvt} of {total} cells), at most {SLVT_SHARE_MAX:.0f} %")


def vt_counts(layout):
    cells = logic_cells(layout)
    return len(cells), sum(1 for master in cells if master.endswith("_SL"))


# Standard cells over the core less the macros and their halos, on the scan
# netlist before placement. The core is the bounding box of the rows.
def starting_utilization(layout, masters):
    unit = layout["units"]
    if not layout["rows"]:
        raise InputError("the floorplan DEF has no rows")
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in layout["rows"]:
        if site not in masters:
            raise InputError(f"no LEF gives the size of site {site}")
        _, width, height = masters[site]
        boxes.append((x / unit, y / unit,
                      x / unit + (columns - 1) * step_x / unit + width,
                      y / unit + (lines - 1) * step_y / unit + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    cells = 0.0
    blocked = []
    for component in layout["components"]:
        master = component["master"]
        if master not in masters:
            raise InputError(f"no LEF gives the size of {master}")
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            if "place" not in component:
                raise InputError(f"macro {component['name']} is not placed")
            x, y, orient = component["place"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom, right, top = (value / unit for value in component.get("halo", (0, 0, 0, 0)))
            blocked.append((max(core[0], x / unit - left), max(core[1], y / unit - bottom),
                            min(core[2], x / unit + width + right), min(core[3], y / unit + height + top)))
        elif kind not in PHYSICAL_CLASSES and not PHYSICAL_CELLS.match(master):
            cells += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    if free <= 0:
        raise InputError("the macros cover the whole core")
    return cells, free


def figures_from_report(path):
    with open(path) as report:
        data = json.load(report)
    bench = data.get("checks", {}).get("bench")
    if bench is None or bench.get("status") != "pass":
        raise InputError(f"{path}: the bench check did not pass"
                         f" ({'not run' if bench is None else bench.get('status')})")
    figures = {}
    for name, bound, _ in FIGURES:
        worst = name.replace("bench_", f"bench_{bound}_", 1)
        values = [data.get("figures", {}).get(key) for key in (name, worst)]
        if values[0] is not None:
            figures[name] = [value for value in values if value is not None]
    return figures


def figures_from_logs(folder):
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    if not logs:
        raise InputError(f"{folder} holds no bench log")
    figures = {}
    for path in logs:
        with open(path) as log:
            for line in log:
                found = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
                if found:
                    figures.setdefault("bench_" + found.group(1), []).append(found.group(2))
    return figures


# Each figure is the worst of the runs: the highest latency, the lowest rate.
def check_figures(source, bounds):
    try:
        if os.path.isdir(source):
            figures = figures_from_logs(source)
        elif os.path.isfile(source):
            figures = figures_from_report(source)
        else:
            raise InputError(f"{source} does not exist")
    except (InputError, OSError, ValueError) as error:
        for name, _, _ in bounds:
            result(name, False, str(error))
        return
    for name, bound, limit in bounds:
        if name not in figures:
            result(name, False, f"missing from {source}")
            continue
        try:
            values = [float(value) for value in figures[name]]
        except (TypeError, ValueError):
            result(name, False, f"not a number in {source}: {figures[name]}")
            continue
        value = max(values) if bound == "max" else min(values)
        passed = value <= limit if bound == "max" else value >= limit
        word = "at most" if bound == "max" else "at least"
        result(name, passed, f"{value:g} (worst of {len(values)}), {word} {limit:g}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Targets of a level that the sign-off command does not measure.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF of the level")
    parser.add_argument("--partition-def", help="the partition's DEF, for the flat SLVT share at the top")
    parser.add_argument("--start-def", help="the scan netlist's floorplan DEF, for the starting utilization")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs with the sizes of every master")
    parser.add_argument("--figures", required=True, help="sign-off report.json, or a folder of bench logs")
    parser.add_argument("--mkeys-min", type=float, help="a speed grade's throughput of a partition, Mkeys/s")
    arguments = parser.parse_args()
    bounds = [(name, bound, arguments.mkeys_min if name == "bench_partition_mkeys_per_s" and arguments.mkeys_min
               else limit) for name, bound, limit in FIGURES]

    print(f"layout {arguments.layout}")
    try:
        level = read_def(arguments.layout)
        slvt_share("slvt_share", [vt_counts(level)])
        if arguments.partition_def:
            partition = read_def(arguments.partition_def)
            instances = sum(1 for component in level["components"]
                            if component["master"] == "kgen_partition")
            if instances == 0:
                raise InputError(f"{arguments.layout} holds no kgen_partition")
            cells, slvt = vt_counts(partition)
            slvt_share("slvt_share_flat", [vt_counts(level), (instances * cells, instances * slvt)])
    except (InputError, OSError) as error:
        result("slvt_share", False, str(error))

    if arguments.start_def:
        try:
            cells, free = starting_utilization(read_def(arguments.start_def), read_lefs(arguments.lef))
            ratio = 100.0 * cells / free
            result("starting_utilization",
                   abs(ratio - STARTING_UTILIZATION) <= STARTING_UTILIZATION_MARGIN,
                   f"{ratio:.1f} % ({cells:.1f} um2 over {free:.1f} um2), "
                   f"{STARTING_UTILIZATION:.0f} +- {STARTING_UTILIZATION_MARGIN:.0f} %")
        except (InputError, OSError) as error:
            result("starting_utilization", False, str(error))

    check_figures(arguments.figures, bounds)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
