#!/usr/bin/env python3
# =============================================================================
# spare_input_floating.py: one spare input cut from its tie cell
# =============================================================================

# deliberate test bug: input B of spare_c07_xnor2_1 is disconnected in the
# partition's final netlist, so the spare's gate floats while its tie cell
# stays in place with no load.

import sys

NETLIST = "build/kgen_partition/final.v"
SPARE = "spare_c07_xnor2_1"
PIN = "B"
CONNECTION = f".{PIN}({SPARE}_tie_{PIN})"

with open(NETLIST) as source:
    text = source.read()

start = text.find(f" {SPARE} (")
end = text.find(";", start)
if start < 0 or text.count(CONNECTION, start, end) != 1:
    sys.exit(f"{NETLIST}: no {CONNECTION} on {SPARE}")
text = text[:start] + text[start:end].replace(CONNECTION, f".{PIN}()") + text[end:]

with open(NETLIST, "w") as target:
    target.write(text)
print(f"{SPARE}/{PIN} disconnected in {NETLIST}")
