.. ===========================================================================
.. top_band_1.rst: north port band of kgen_top
.. ===========================================================================

######################################
Run 10: north port band of the top
######################################

The routed top of run 9 failed two sign-off checks. Electrical found 1,392
ports with no buffer, and slack found hold misses of -8.6 ps at FF (-5.1 at
TT, -4.0 at SS) on 93 partition inputs driven straight from top ports. The
partitions filled the core's full height, so no top-level row lay between a
port and the partition pin under it.

Diagnosis of the first band. A trial band of 8 rows (flow of commit 5e06bc8
with the band settings, not committed) routed with 135 violations, 131 of
them on M6 and all at y 96.06 to 96.10 um along the partitions' north
edges. The router's report lists them as follows.

.. code-block:: text

   Viol/Layer          M4     M5     M6
   Corner Spacing       2      0      0
   eolKeepOut           0      0     74
   EOL                  0      0     18
   Metal Spacing        0      0     11
   Min Area             0      0     26
   Short                0      1      3

The partitions' north pins are M5 rectangles of 0.024 x 0.084 um at
y 96.036 to 96.120 um, under an abstract that obstructs M1 to M5. The
router reaches them from M5 above or by a V5 via onto a short M6 stub.
The trial's grid had continued its M6 lattice into the band, which put an
M6 strap at about y 96.2 um, over the pins. The stubs then had no room
against the strap and against each other.

Fix (commits ffc9602 and 86d73ea). The band is 12 rows (3.24 um), and rows
keep a 1.08 um halo from the partitions, so 8 rows remain over each. The M6
lattice stops below the partitions' top edge. The band has one M6 strap of
each net, VSS at y 97.120 to 97.664 and VDD at 97.936 to 98.480 um, 1.0 um
above the pins, and the top's M5 straps are cut back to them. A first route
of this band left one violation, a sliver of an M5 strap cut along a
partition's edge (Rect Only at x 83.52 um), so a strap across a partition's
edge is now cut back whole. Every port is buffered by the flow's port
buffering. scan_en and test_mode, which the placement constraints hold by
case analysis, and the spine's scan ports, which are joined only at
stitching, get their buffers by script. Die 436.00 x 100.44 um (4.34:1),
43,791 um2.

The results are given below. The sign-off figures of the band are from a run
of the layout checks (function checks and DRC not run) on the layout of
commit ffc9602, before the ECO stage.

============================== =============== ======================
Figure                         Run 9           Run 10
============================== =============== ======================
Die, um2                       42,379          43,791
Router violations              0               0
Setup at SS, ps (sign-off)     +145.2          +125.7
Hold, ps (sign-off)            -8.6 FF         +5.5 FF
Ports without a buffer         1,392           0
Static drop, % (sign-off)      1.47            1.47
Standard-cell area, um2        3,076.1         3,116.1
============================== =============== ======================

The band holds 2,985 top-level cells over the partitions. Of these, 1,352
are port buffers, and most of the others are repeaters of the far
partitions' key and table-write buses, which the repair now places in the
band instead of the channels. The ECO stage that follows the route added one
hold buffer at FF (hold +5.0 to +5.3 ps in the flow's own extraction).
runs/kgen_top_band.png shows the band over the west end of ``u_part2``.

Not run here: DRC, the function checks, and flat timing; these belong to
the record runs.
