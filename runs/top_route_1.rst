.. ===========================================================================
.. top_route_1.rst: PHY supply, clock tree and routing of kgen_top
.. ===========================================================================

####################################################
Run 6: PHY supply, clock tree and routing of the top
####################################################

The top was floorplanned again around the 95 um partition (die 436.00 x
97.20 um, 4.49:1) and taken through clock tree, routing, fill and GDS (flow
at commits 6885941 to ffb6fbe).

PHY supply. With the sign-off command's M8 and M9 resistance the PHY dropped
22.2 mV on VDD and 20.2 mV on VSS at its pins in the flow's estimate, against
the top's 17.5 mV. The M6 stripes were already as wide as the layer's width
table allows, so the PHY's views now give 36 stripes on each supply edge, in
bundles of three of one net. Each bundle lands on one M7 pad and a via stack
to its own M8 strap, and the M9 straps widen from 3.2 to 6.0 um. The
estimate then read 15.9 mV on VDD and 14.7 mV on VSS at the PHY's pins.

Clock tree. The builder balances the partitions' and the PHY's clock-tree
paths, then buffers ahead of each partition pin make it lead the spine's
mean arrival by the view's insertion (235 to 247 ps ahead of a 237 ps view),
and the PHY 125 ps ahead at SS. The 85 registers that take the PHY's outputs
get 15 ps more hold uncertainty in the flow alone, so that repair pads them.

Routing. The grid had run M5 straps into the PHY's key pins and straps past
the die, which the router left as 52 violations; with those removed,
detailed routing ended with none. The GDS writer had found neither the
partition's nor the PHY's LEF by their relative paths and drew the mirrored
partitions west of their places; every path is now absolute.

The results are given below in ps.

============== ========= ========= ========= =========================
Stage          Setup SS  Hold SS   Hold FF   Note
============== ========= ========= ========= =========================
clock tree     +165
global route   +153      +22       +0.4      53 edges over reserve
routed         +166      +17       -3.9      0 router violations
============== ========= ========= ========= =========================

The hold miss at FF is on 12 port inputs of ``u_part3`` that only the
partition can pad. The design area, cells and macros together, is 36,543 um2;
the standard-cell area of the top alone was not recorded for this run.
