#!/usr/bin/env python3
# =============================================================================
# spare_dropped.py: one spare cell deleted from the partition netlist
# =============================================================================

# deliberate test bug: spare_c07_xnor2_1 is deleted from the partition's final
# netlist and its two tie cells are left behind, as if a fix had taken the
# spare without the map being written again.

import re
import sys

# A speed grade, such as 1g25, takes its own level's files.
SUFFIX = f"_{sys.argv[1]}" if len(sys.argv) > 1 else ""
NETLIST = f"build/kgen_partition{SUFFIX}/final.v"
SPARE = "spare_c07_xnor2_1"

with open(NETLIST) as source:
    text = source.read()

instance = re.compile(rf"^ \S+ {SPARE} \(.*?\);\n", re.M | re.S)
text, count = instance.subn("", text)
if count != 1:
    sys.exit(f"{NETLIST}: {count} instances named {SPARE}, one expected")

with open(NETLIST, "w") as target:
    target.write(text)
print(f"{SPARE} deleted from {NETLIST}")
