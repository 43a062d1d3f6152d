#!/usr/bin/env python3
# =============================================================================
# used_spare_on_tie.py: one used spare input left on its tie
# =============================================================================

# deliberate test bug: input A of spare_c19_nand2_1, which the top's metal-only
# change takes for the refused bit, is put back on its tie net in the top's
# final netlist and DEF, as if the change had left that pin uncut.

import re
import sys

NETLIST = "build/kgen_top/final.v"
LAYOUT = "build/kgen_top/final.def"
SPARE = "spare_c19_nand2_1"
PIN = "A"
TIE_NET = f"{SPARE}_low_{PIN}"

# Netlist
with open(NETLIST) as source:
    text = source.read()

instance = re.search(rf"^ \S+ {SPARE} \(.*?\);$", text, re.M | re.S)
if instance is None:
    sys.exit(f"{NETLIST}: no instance {SPARE}")
connection = re.search(rf"\.{PIN}\(([^()]+)\)", instance.group(0))
if connection is None or connection.group(1) == TIE_NET:
    sys.exit(f"{NETLIST}: {SPARE}/{PIN} is not off its tie, so the change is not in this layout")
body = instance.group(0).replace(connection.group(0), f".{PIN}({TIE_NET})")
text = text[:instance.start()] + body + text[instance.end():]

with open(NETLIST, "w") as target:
    target.write(text)

# DEF
with open(LAYOUT) as source:
    text = source.read()

text, removed = re.subn(rf" \( {SPARE} {PIN} \)(?=\s)", "", text)
text, added = re.subn(rf"^(\s*- {TIE_NET} )", rf"\1( {SPARE} {PIN} ) ", text, flags=re.M)
if (removed, added) != (1, 1):
    sys.exit(f"{LAYOUT}: {SPARE}/{PIN} on {removed} nets and {added} nets named {TIE_NET}, one of each expected")

with open(LAYOUT, "w") as target:
    target.write(text)
print(f"{SPARE}/{PIN} put back on {TIE_NET} in {NETLIST} and {LAYOUT}")
