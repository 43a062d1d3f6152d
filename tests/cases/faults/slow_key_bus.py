#!/usr/bin/env python3
# =============================================================================
# slow_key_bus.py: far partition's key bus wires made ten times slower
# =============================================================================

# deliberate test bug: the top's extracted wires of the far partition's key
# bus, from the partition's pins through every repeater, get the resistance
# and capacitance of wires ten times as long, so its crossing to the spine
# misses setup.

import sys

# A variant, such as 1g25 or 2x2, takes its own top's extraction. The far
# partition is u_part0 at the strip's west end, and u_part1 in the
# near-square top, whose north row carries about three times the key bus
# wire of its south row.
VARIANT = sys.argv[1] if len(sys.argv) > 1 else ""
SUFFIX = f"_{VARIANT}" if VARIANT else ""
SPEF = f"build/kgen_top{SUFFIX}/final.spef"
INSTANCE = {"2x2": "u_part1"}.get(VARIANT, "u_part0")
PIN = "key_data["
FACTOR = 10.0


def scaled(value):
    return f"{float(value) * FACTOR:g}"


with open(SPEF) as source:
    lines = source.read().split("\n")

index = next((line.split()[0] for line in lines if line.endswith(f" {INSTANCE}")
              and line.startswith("*")), None)
if index is None:
    sys.exit(f"{SPEF}: no name map entry for {INSTANCE}")

# Each net is a block from *D_NET to *END
blocks = []
start = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET "):
        start = number
    elif line.startswith("*END") and start is not None:
        blocks.append((start, number))
        start = None

# The bus runs from the partition's key pins through the top's repeaters,
# buffers and inverters with pins A and Y, to the spine's registers. Every
# net on that way is slowed, so that the fault does not rest on the length
# of the first wire alone.
drivers = {}
loads = {}
for first, last in blocks:
    for line in lines[first:last]:
        words = line.split()
        if len(words) >= 3 and words[0] == "*I":
            if words[2] == "O":
                drivers[words[1]] = (first, last)
            else:
                loads.setdefault((first, last), []).append(words[1])

slowed = set()
for first, last in blocks:
    if any(line.startswith(f"*I {index}:{PIN}") for line in lines[first:last]):
        slowed.add((first, last))
frontier = list(slowed)
while frontier:
    block = frontier.pop()
    for load in loads.get(block, []):
        instance, _, pin = load.rpartition(":")
        following = drivers.get(f"{instance}:Y")
        if pin == "A" and following and following not in slowed:
            slowed.add(following)
            frontier.append(following)

nets = 0
for first, last in sorted(slowed):
    nets += 1
    words = lines[first].split()
    lines[first] = f"{words[0]} {words[1]} {scaled(words[2])}"
    section = None
    for number in range(first + 1, last):
        line = lines[number]
        if line.startswith("*"):
            section = line.strip()
            continue
        if section in ("*CAP", "*RES") and line.strip():
            words = line.split()
            lines[number] = " ".join(words[:-1] + [scaled(words[-1])])

if nets == 0:
    sys.exit(f"{SPEF}: no net reaches {INSTANCE}/{PIN}*")

with open(SPEF, "w") as target:
    target.write("\n".join(lines))
print(f"{nets} nets from {INSTANCE}/{PIN}*] to the spine scaled by {FACTOR:g}")
