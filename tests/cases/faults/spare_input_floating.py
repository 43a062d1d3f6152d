#!/usr/bin/env python3
# =============================================================================
# spare_input_floating.py: one spare input cut from its tie cell
# =============================================================================

# deliberate test bug: input B of spare_c07_xnor2_1 is disconnected in the
# partition's final netlist, so the spare's gate floats while its tie cell
# stays in place with no load.

import re
import sys

# A speed grade, such as 1g25, takes its own level's files.
SUFFIX = f"_{sys.argv[1]}" if len(sys.argv) > 1 else ""
NETLIST = f"build/kgen_partition{SUFFIX}/final.v"
SPARE = "spare_c07_xnor2_1"
PIN = "B"

with open(NETLIST) as source:
    text = source.read()

instance = re.search(rf"^ \S+ {SPARE} \(.*?\);$", text, re.M | re.S)
if instance is None:
    sys.exit(f"{NETLIST}: no instance {SPARE}")
body, count = re.subn(rf"\.{PIN}\([^()]+\)", f".{PIN}()", instance.group(0))
if count != 1:
    sys.exit(f"{NETLIST}: {count} connections of {SPARE}/{PIN}, one expected")
text = text[:instance.start()] + body + text[instance.end():]

with open(NETLIST, "w") as target:
    target.write(text)
print(f"{SPARE}/{PIN} disconnected in {NETLIST}")
