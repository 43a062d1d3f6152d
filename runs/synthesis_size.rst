.. ===========================================================================
.. synthesis_size.rst: first synthesis and the choice of KEY_CONTEXTS
.. ===========================================================================

#####################################
Run 1: first synthesis of both levels
#####################################

Both levels were synthesized at the SS corner at 1.0 GHz from commit a9207b7
(``make synth``), and the partition also at every legal ``KEY_CONTEXTS`` by a
parameter given to synthesis for the measurement only. The counts are given
below.

============== ======== ============== =========== ============ ==============
KEY_CONTEXTS   Cells    Without        Registers   SLVT share   Estimated
                        buffers/ties                            slack
============== ======== ============== =========== ============ ==============
3              6,694    6,685          3,092       0.9%         +3 ps
4              7,640    7,631          3,402       1.8%         0 ps
5              7,978    7,969          3,712       4.6%         +3 ps
6              9,053    9,044          4,022       4.5%         +1 ps
spine          8,939                   3,599       3.7%         +37 ps
============== ======== ============== =========== ============ ==============

Every value of ``KEY_CONTEXTS`` gives well under the planned 22,000 cells,
because the tables, contexts and compare logic that the plan lists need about
9,000 cells in all. The largest legal value, 6, comes nearest and is now the
RTL default; the specification's planned sizes were corrected to the measured
ones. No logic was added to reach a size. The spine is likewise 8,939 cells
against 15,000 planned.

The synthesis tool's plain timing report read -72.6 ps on the exact-match
compare into the context registers, with nets of high fan-out left
unbuffered; its layout estimate, which buffers them, met the clock. Placement
settled the question (runs 2 and 3).
