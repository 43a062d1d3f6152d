.. ===========================================================================
.. partition_route_1.rst: clock tree and routing of kgen_partition
.. ===========================================================================

##############################################
Run 5: clock tree and routing of the partition
##############################################

The partition was taken on the 95 um outline through clock tree, global and
detailed routing, fill and GDS (flow at commits 1cda427 to bba7954).

Global routing after the tree first overflowed 815 times, then 650 in the
channel between the exact-match and range SRAMs once the halos were fixed.
The causes and fixes were these.

- The tap placer and the grid read the mirrored exact-match SRAM's halo on
  its back side, so 2.2 um of rows went there unaccounted. Halos now cover
  both sides (die 82.46 x 96.12 um at 53.0%, strip 4.51:1).
- The channel carries every wire between its SRAM pins and the band on its
  vertical tracks, so its cells are held to 45% density (M3 overflow from
  531 to 2).
- The band's rails kept a via stack at every strap, which left 15 to 19 of
  23 horizontal tracks per gcell. Only its edge rows keep them now (1,152
  vias removed; band overflow from 164 to 7).
- The tuple's port fields have their pins above the channel.

Chains that mixed both sides of the SRAMs had scan-enable leaves 40 to 60 um
long, and with the enable nets held from repair 83 pins missed the 320 ps
slew limit at SS in a sign-off trial. The stitch now counts the flops by the
side that legalizing puts them on, and repair may buffer the enable nets.

The results after each stage are given below, at SS for setup and at SS and
FF for hold, in ps.

============== ========= ========= ========= ========= ================
Stage          Setup SS  Setup FF  Hold SS   Hold FF   Overflow
============== ========= ========= ========= ========= ================
clock tree     +133.7    +260.8    +27.9     +5.0
global route   +110.3    +258.9    +21.3     +6.7      0
routed (e0ad)  +131.8    +260.2    +33.9     +8.0      0 violations
routed (bba7)  +111.0                        +6.3      0 violations
============== ========= ========= ========= ========= ================

The routed partition is at 62.7% utilization, with no slew, capacitance or
fanout miss in the flow's own report, and its final netlist and its global
placement netlist were proved equal to the RTL. Hold was repaired once more
on extracted wires, since they read up to 9 ps worse than the global route's
estimate.
