.. ===========================================================================
.. integration.rst: notes for chip integration of Falster-KGEN
.. ===========================================================================

##############################
Falster-KGEN integration notes
##############################

Falster-KGEN is the IPv6 classification key encoder of a router line-card
packet processor, delivered as one hard block, ``kgen_top``, in ASAP7 at 1.0
GHz, or at 1.25 GHz in the grade of section 15, and also in a near-square
outline (section 16). Four copies of the hardened partition
``kgen_partition`` each turn the flow tuples of one 100G ingress pipeline
into 288-bit TCAM search keys. The spine between them merges the keys into
the SerDes team's lookaside PHY macro ``lookaside_phy``, returns the TCAM
answers to the pipelines and takes table writes from an APB port. The ports,
registers and ordering rules are defined in the interface description, and
the structure behind them in the design specification.

The figures below are of the layouts signed off in runs 75 to 77
(``build/kgen_partition/final.*`` and ``build/kgen_top/final.*``), each with
the run or file that gave it, except where a section names an earlier run.
The runs were made at commit d949747, whose RTL and flow are those of commit
f6cb4c8, and every level is laid out from its own stages on the RTL that
carries table writes across resets. The partitions' layouts are those of
runs 71 and 72, and each top was laid out again for its run, the near-square
top in a first attempt at commit f6cb4c8 that stopped before its sign-off.
Outline, pins and macro places are those of release 1.0.1, and the pins are
placed from release 1.2's lists. Sections 1 to 14 describe the 1.0 GHz
grade, section 15 gives what differs in the 1.25 GHz grade, and section 16
what differs in the near-square outline. Run numbers are those of the runs
table.

1 Outline and placement
=======================

The die is 436.00 x 100.44 um (435.996 um exactly, 43,791 um2), a strip of
4.34:1 with its origin at the south-west corner. The north edge faces the
ingress pipelines and the south edge the packet buffer. The macros are
placed as given below, from the top's DEF (``build/kgen_top/final.def``).

=============== ================== ==================== ========== ===========
Instance        Cell               x (um)               y (um)     Orientation
=============== ================== ==================== ========== ===========
``u_part0``     ``kgen_partition`` 1.086 to 83.544      0 to 96.12 MY
``u_part1``     ``kgen_partition`` 91.566 to 174.024    0 to 96.12 MY
``u_phy``       ``lookaside_phy``  203.040 to 233.040   0 to 60    R0
``u_part2``     ``kgen_partition`` 262.032 to 344.490   0 to 96.12 R0
``u_part3``     ``kgen_partition`` 352.464 to 434.922   0 to 96.12 R0
=============== ================== ==================== ========== ===========

The spine's own cells fill x 174.024 to 262.032 um, its two 8 um channels
included, around the PHY. A port band of 12 rows (3.24 um) lies above the
partitions and holds the buffers and hold pads of the ports that stand over
them (design specification, section 6.3).

2 Pin map
=========

The top's DEF has 1,781 pins. The 1,779 signal pins all stand on the north
edge on M5, each a rectangle of 0.024 x 0.084 um from y 100.356 um to the
die edge. No signal pin is on the south, east or west edge or on another
layer. The tuple and partition scan pins stand straight above the partition
pins, 0.096 um apart within a run, and the spine's pins are 0.144 um apart.
The groups are listed below from west to east.

================ ========================== ==== ==== ======================================
Group            Ports                      In   Out  x (um)
================ ========================== ==== ==== ======================================
scan 0           ``scan_*[7:0]``            8    8    3.612 to 15.036
tuple 0          ``tuple0_*``               321  1    23.100 to 26.076, 51.996 to 79.740
scan 1           ``scan_*[15:8]``           8    8    94.092 to 105.516
tuple 1          ``tuple1_*``               321  1    113.580 to 116.556, 142.476 to 170.220
result 0         ``result0_*``              0    81   188.508 to 200.028
result 1         ``result1_*``              0    81   200.172 to 211.692
clock and reset  ``rst_n``, ``clk``         2    0    211.836, 211.980
test control     ``scan_en``, ``test_mode`` 2    0    212.124, 212.268
scan, spine      ``scan_*[39:32]``          8    8    212.412 to 214.572
APB clock        ``pclk``, ``presetn``      2    0    214.716, 214.860
APB              ``apb_*``                  47   34   215.004 to 226.524
result 2         ``result2_*``              0    81   226.668 to 238.188
result 3         ``result3_*``              0    81   238.332 to 249.852
tuple 2          ``tuple2_*``               321  1    265.836 to 293.580, 319.500 to 322.476
scan 2           ``scan_*[23:16]``          8    8    330.540 to 341.964
tuple 3          ``tuple3_*``               321  1    356.268 to 384.012, 409.932 to 412.908
scan 3           ``scan_*[31:24]``          8    8    420.972 to 432.396
================ ========================== ==== ==== ======================================

Each tuple group lies in two runs of 32 and 290 pins, with ``tupleN_ready``
and ``tupleN_valid`` nearest the spine. The west pair is mirrored, so the
scan pins lie at the end of every partition away from the spine. The top's
clock tree enters at the ``clk`` pin.

The supply pins are 47 VDD and 47 VSS straps on M9, 2 um wide, running north
to south at a pitch of 9.35 um for each net. The first VSS strap is at
x 0.49 to 2.49 um and the first VDD strap 3 um east of it. Each strap runs
from y 0 to 99.369 um, except the three of each net over the PHY column,
which start at y 61.04 um.

3 Clocks
========

3.1 Insertion
-------------

``clk`` runs at 1.0 ns and ``pclk`` at 10 ns, asynchronous to each other.
The insertion from each clock port to the register clock pins is given below
in ps. It was taken from flat timing of both levels on the layouts of
release 1.0.1 (OpenSTA with the functional constraints and the extracted
parasitics) and was not measured again on later layouts, whose sign-off
means are given after it. Minimum is the earliest arrival with the constraints'
0.95 derate and maximum the latest with 1.05. The mean is over the midpoints
of early and late arrival, from which the port budgets count.

========== ====== ======= ======= ======= =================================
Clock      Corner Minimum Mean    Maximum Registers
========== ====== ======= ======= ======= =================================
``clk``    SS     329.9   369.6   413.4   19,407 in partitions and spine
``clk``    FF     194.6   220.0   247.3   19,407 in partitions and spine
``pclk``   SS     190.5   205.3   220.0   280 in the spine
``pclk``   FF     110.9   119.3   128.0   280 in the spine
========== ====== ======= ======= ======= =================================

On those layouts the SRAM clock pins see 386.0 to 399.5 ps at SS and 225.3
to 238.2 ps at FF. The PHY's ``clk`` pin sees 252.9 ps at SS and 152.0 ps at
FF, ahead of the registers by the PHY's stated 140 ps of internal insertion.
That figure is the same at every corner, so the PHY's internal clock lands
23 ps after the mean at SS and 72 ps after it at FF.

The top's sign-off run (run 75), which times the partitions by their views
(``build/signoff/kgen_top/report.json``), gives a mean of 337.5 ps at SS,
251.0 ps at TT and 202.5 ps at FF for ``clk`` and 198.7, 145.8 and 116.4 ps
for ``pclk``. In the functional mode its port registers lie at most 12.9 ps
from the mean, against the specification's 30 ps, and its clock slew is
30.4 ps at TT.

3.2 Skew the chip may add
-------------------------

The top's port budgets count from the block's mean clock arrival, at the
register whose arrival lies nearest the mean at every corner. A chip
register that exchanges data with the block should be clocked at the arrival
at the block's clock pin plus that mean (337.5 ps at SS and 202.5 ps at FF
for ``clk`` in run 75). Any offset between the two is skew that the chip
adds, and it comes out of the chip's side of the budgets of section 4. A
chip register that launches into an input S ps after the mean leaves S ps
less of the maximum budget, and one that launches S ps before it needs S ps
of path delay, since the minimum budget is 0. At an output the signs
reverse. The insertion falls by about 135 ps from SS to FF, so a chip tree
that matches the mean at one corner leaves the difference to these budgets
at the other.

4 Port budgets of the top
=========================

The top's constraints time every port against the mean arrival of its clock,
with 30 ps setup and 10 ps hold uncertainty, a ``BUFx4_ASAP7_75t_R`` driver
on every input, 10 fF on every output and a derate of 0.95 early and 1.05
late on cells and nets (0.90 and 1.10 on SRAM and PHY cells). The budgets
are the time left to the chip outside the block, given below in ps for the
maximum. Every minimum budget is 0 ps.

====================================== ======== ===== ========= =========
Ports                                  Clock    Dir   func      shift
====================================== ======== ===== ========= =========
``tupleN_valid``, ``tupleN_data``      ``clk``  in    450       3,000
``tupleN_ready``                       ``clk``  out   500       3,000
``resultN_valid``, ``resultN_data``    ``clk``  out   500       3,000
``scan_in[38:0]``                      ``clk``  in    450       3,000
``scan_out[38:0]``                     ``clk``  out   500       3,000
``scan_en``                            ``clk``  in    held 0    3,000
``apb_*`` inputs, ``scan_in[39]``      ``pclk`` in    5,000     3,000
``apb_*`` outputs, ``scan_out[39]``    ``pclk`` out   5,000     3,000
====================================== ======== ===== ========= =========

``test_mode`` is held at 0 in the functional mode and at 1 in the shift
mode. ``rst_n`` and ``presetn`` have no budget. Each is bounded to 1 ns from
its port to its reset synchronizer, with clock latency ignored, and has no
hold check, since assertion is asynchronous (sections 10 and 11).

Flat timing of both levels on the layouts of run 75 (``make flat-timing``)
passed every session with these budgets. The worst slack is given below in
ps. No session had a failing endpoint.

====== ========= ========= ========= =========
Mode   Setup SS  Hold SS   Hold FF   Hold TT
====== ========= ========= ========= =========
func   +62.0     +31.7     +6.3      +16.9
shift  +633.9    +31.7     +6.3      +16.9
====== ========= ========= ========= =========

5 Partition budgets
===================

Each partition is timed alone against budgets at its pins, counted from its
own mean register clock arrival (221.4 ps at SS and 130.4 ps at FF after its
clock pin, from its sign-off run, run 71). The budgets were revised at commit
16a063d (design specification, section 9.2). The budget check (``make
budget-check``) takes every port of every copy against the copy whose clock
is worst for that check, so the spread of the top's insertion across the
four copies (up to 14.9 ps at SS, 5.2 ps at FF) is charged. On the layouts
of run 75 it found no figure beyond the budgets in either mode at SS, FF or
TT (``build/budgets/budget_check.rpt``). The maximum budgets, the worst
figures measured at SS and the margins are given below in ps.

=============================== ===== ===== ====== ===== ======= =======
Partition ports                 func  used  margin shift used    margin
=============================== ===== ===== ====== ===== ======= =======
``tuple_valid``, ``tuple_data`` 600   499.3 100.7  4,500 3,049.4 1,450.6
``scan_in``, ``scan_en``        600   490.2 109.8  5,000 3,955.9 1,044.1
``twr_*`` inputs                700   536.2 163.8  4,500 536.2   3,963.8
``key_ready``                   550   293.6 256.4  4,500 293.6   4,206.4
``rst_n``                       550   343.4 206.6  4,500 343.4   4,156.6
``tuple_ready``                 650   536.0 114.0  3,500 3,035.9 464.1
``scan_out``                    650   541.3 108.7  3,500 3,041.2 458.8
``key_valid``, ``key_data``     650   481.0 169.0  3,500 481.0   3,019.0
``twr_done``                    650   340.6 309.4  3,500 340.6   3,159.4
=============================== ===== ===== ====== ===== ======= =======

In the shift mode ``scan_en`` shares one budget with ``scan_in``, and the
worst of the two is ``scan_en`` of ``u_part0``. Every minimum budget is
0 ps. The closest minimum figures are at FF, ``scan_in[5]`` of ``u_part3`` at
9.0 ps and ``tuple_data[32]`` of ``u_part0`` at 9.1 ps (both 10.2 ps in the
shift mode), and ``key_data[242]`` of ``u_part0`` at 12.9 ps. These budgets
concern the chip only if a partition is placed anew outside ``kgen_top``.

6 PHY column and metal
======================

The PHY's lanes reach bumps straight above it. The column x 203.04 to
233.04 um, y 0 to 60 um therefore holds no metal of the block on any layer
beyond the landings on the PHY's own pins, which reach 0.192 um in from its
edge. The top's DEF has no wire deeper in the column than that. The chip
must keep its own routing, power grid and bumps out of this column on every
layer, and leave its bump sites there to the PHY's lanes. The block keeps
its cells 4 um from the PHY on the west, east and north sides. The PHY sits
on the die's south edge, so the chip must keep its own cells at least 4 um
south of it over x 199.04 to 237.04 um.

Signals are routed on M1 to M7, and the pins are on M5. The supply uses M1
and M2 rails, the partitions' M5 straps, the top's M6 and M7 straps, VDD and
VSS straps on M8 running east to west 5 um apart, and the M9 straps that are
the supply pins. No layer is left free for the chip. The top's abstract
obstructs M1 to M8 over the whole die and M9 everywhere except the supply
straps, and the PHY column is closed on M1 to M9 as in the PHY's own
abstract.

7 Supply and static drop
========================

The block takes one supply pair at 0.7 V, VDD and VSS, from bumps that land
on its M9 straps. The drop analysis of the top places 32 bumps of each rail
on a grid of 25 um, with the rails alternating along rows and columns, so
that each rail's bumps stand 50 um apart. The columns are at x 19.54 to
194.54 um and 241.54 to 416.54 um, and the rows at y 12.5, 37.5, 62.5 and
87.5 um (``build/kgen_top/reports/bumps.csv``). The two columns nearest the
PHY flank it with their 16 um pads 0.5 um clear of its edges, and no bump
stands over it. Each bump is modelled as feed points every 2 um along the M9
straps of its net under its pad, 486 for each rail, as listed in the top's
power sources of its sign-off configuration. A chip that places its bumps
elsewhere must repeat the drop analysis with its own.

The static drop limit is 3% of 0.7 V per rail from the feed points to any
cell, shared as 0.5% inside a partition and 2.5% at the top (design
specification, section 8). The figures of the sign-off runs of run 75 are
given below.

============ ================== ================== ================== ========
Rail, pins   Partition          Top                Sum                Left
============ ================== ================== ================== ========
VDD, parts   1.16 mV, 0.17%     10.46 mV, 1.49%    11.62 mV, 1.66%    1.34%
VDD, PHY     none               7.39 mV, 1.06%     7.39 mV, 1.06%     1.94%
VSS, parts   1.13 mV, 0.16%     8.20 mV, 1.17%     9.33 mV, 1.33%     1.67%
VSS, PHY     none               7.14 mV, 1.02%     7.14 mV, 1.02%     1.98%
============ ================== ================== ================== ========

The partition's figure is its own worst drop
(``build/signoff/kgen_partition/report.json``). The top's is its worst drop
at the partitions' or the PHY's supply pins, read from its voltage maps at
0.7 V (``build/signoff/kgen_top/ir``), and its worst drop anywhere lies at a
partition's pins on both rails. Both runs assume 3 mW for each SRAM
and 45 mW for the PHY, and take the supply at the feed points as ideal, so
the drop of the chip's own grid, bumps and package is not part of the 3%.
The sums are those of the summing script of the project's own checks
(``make ir-levels``).

8 Power
=======

The sign-off command measures power at TT alone, on the 4,735 ns of the
testbench's workload run, which sustains 250 Mkeys/s per partition. Its
activity comes from a simulation without cell delays, so glitch power is
left out. No power was measured at SS or FF. The TT figures of run 75 are
given below in mW.

=============================== ======== ===========================================
Item                            Power    Source
=============================== ======== ===========================================
``kgen_top``, whole block       128.00   ``build/signoff/kgen_top/report.json``
PHY                             45.0     stated by the SerDes team, not measured
each ``kgen_partition``         19.87    ``build/signoff/kgen_partition/report.json``
three SRAMs of a partition      17.51    Liberty power 8.51 and 3.0 assumed for each
top-level cells                 3.49     internal 2.06, switching 1.42, leakage 0.03
=============================== ======== ===========================================

The block's energy over the workload is 606.1 nJ. The spare flops, whose
clock pins are on the tree, take 39.1 uW in each partition and 63.3 uW at
the top (the ``power/instances.tsv`` of each sign-off folder). The SRAM and
PHY figures are estimates, and the SRAMs are counted with both their Liberty
power and the assumed 3 mW, so the partition figure errs high.

9 Test
======

Scan shifts at 100 MHz on both ``clk`` and ``pclk``, with ``test_mode`` and
``scan_en`` at 1, and captures with ``scan_en`` at 0 and ``test_mode`` at 1.
``rst_n`` and ``presetn`` must stay high during shift and capture, because
the resets have no bypass in test mode. The block has 40 chains, from
``scan_in[i]`` to ``scan_out[i]``, each within one clock domain. Each shifts
without inversion from port to port, since a chain of odd length has one
inverter at its end. The lengths are given below, from the stitch lists of the closing
layouts (``build/kgen_partition/scan_chains.txt`` and
``build/kgen_top/scan_chains.txt``).

==================== ========= ================================
Chains               Clock     Flops
==================== ========= ================================
8N to 8N+5           ``clk``   495 each, in partition N
8N+6                 ``clk``   492
8N+7                 ``clk``   560
32 to 37             ``clk``   474 each, in the spine
38                   ``clk``   473
39                   ``pclk``  418, in the spine
==================== ========= ================================

The longest chain takes 560 shift cycles, 5.60 us per load at 100 MHz.

The SRAMs and the PHY are not tested through the chains. In ``test_mode``
the PHY's ``key_valid`` and ``reg_sel`` and every SRAM's chip enable are
held low. Each PHY and SRAM output is replaced at its capture register by an
XOR fold of the inputs of that macro, so that the logic on both sides of
every macro is covered (interface description, section 9). The SRAM arrays
and the inside of the PHY need test of their own, which the block does not
provide.

10 Resets
=========

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer in the spine. Either may be asserted and released at
any time, alone or with the other. The behaviour of each domain is given
below (interface description, section 6). Edges are counted from the first
edge after assertion, or from the first edge that samples the reset high.

============ ============================================= ==================================
Reset        While asserted                                After release
============ ============================================= ==================================
``rst_n``    Contexts, skid buffers, result registers and  Spine out of reset at ``clk``
             the PHY's core side are cleared and credits   edge 4, partitions at edge 5,
             set to 8. ``tupleN_ready`` is low after edge  ``tupleN_ready`` first high after
             3 and ``resultN_valid`` low. Tables and the   edge 6.
             APB domain are kept.
``presetn``  Data registers, TWR_CMD, busy, the completed  Domain out of reset at ``pclk``
             count and the PHY's register port are         edge 4, ``apb_pready`` first high
             cleared, and ``apb_pready`` is low. Key       after edge 5.
             traffic goes on.
============ ============================================= ==================================

A tuple accepted before a core reset and not yet returned is lost. A table
write under way across a core reset is carried out after it. Across an APB
reset, and across both resets at once, it is carried out with its staged
data or not at all, in all four partitions alike, and no other entry
changes. A write carried out after an APB reset is not counted in
TWR_STATUS. Where a reset changes within a setup window of an edge, every
count may be one edge later.
SRAM rows and flop tables have no reset, so software must write every entry
that keys can read before it sends traffic.

11 Known limits
===============

The points below limit what the views and figures can promise.

- The SRAMs (``fakeram_256x64``, ``fakeram_256x128``) have a typical-only
  timing view. Both levels' constraints give their cells twice the derate
  (0.90 and 1.10), and every path into or out of an SRAM is an estimate.
- The PHY's views carry one set of figures at every corner (50 ps setup,
  20 ps hold, 160 ps output, 140 ps insertion), with the same doubled
  derate. Its pin capacitances and output transition are the project's
  estimates, and its 45 mW is a stated figure, not a measured one.
- The top's timing view carries no derate in its delay arcs, while its setup
  and hold checks do. A chip must derate the view's cell delays as its own
  (0.95 and 1.05) and put no check derate on the view.
- ``rst_n`` and ``presetn`` are bounded in the top to 1 ns from the port
  with clock latency ignored, which a view cannot hold. The view's arc on
  each is the synchronizer's recovery check against the clock at the pin,
  with the block's insertion included. A chip must time these ports by that
  arc and must not apply the top's 1 ns bound to the view.
- The view is compared with flat timing at every port with a tolerance of 10
  ps. On the layouts of run 75 all 7,094 figures at each of SS and FF lie
  within it. The worst difference is +1.45 ps, on the falling setup of
  ``tuple1_ready`` at SS, and hold lies within 0.60 ps at SS and FF. The
  view is written with each input of a gate timed alone, as flat timing and
  sign-off time it: with the router's default, which times two inputs on one
  net as switching together, the hold of ``apb_penable`` through the refused
  bit's next-state gate stood 12.06 ps apart at SS.
- ASAP7 has one set of extraction rules, so one SPEF of each level serves
  SS, TT and FF.

12 Spare cells
==============

12.1 What each level carries
----------------------------

Both levels carry clusters of spare cells for a fix in metal and vias alone
(specification, section 11). Each cluster holds the whole mix of its level,
and every spare input is tied low through a tie cell of its own. The table
gives what each level carries in the layouts of run 75.

============================ ======================== ========================
Item                         ``kgen_partition``       ``kgen_top``
============================ ======================== ========================
Clusters                     16                       26
Spares                       272 (17 a cluster)       364 (14 a cluster)
Spare flops                  32, on the ``clk`` tree  52, on the ``clk`` tree
Tie cells                    608                      884
Spare area, without ties     34.76 um2 (1.57%)        51.93 um2 (1.64%)
Spare area, with ties        61.35 um2 (2.77%)        90.60 um2 (2.86%)
Where                        10 in the west half,     10 in the spine and its
                             3 in the SRAM channel,   inner channels, 5 in
                             3 above the SRAMs        the outer channels, 11
                                                      in the port band
============================ ======================== ========================

The areas are shares of each level's own placed standard-cell area in
release 1.0.1 (2,217.9 and 3,171.2 um2), as the spare check gives them.

The spare-cell map of each level (``kgen_partition_spares.tsv``,
``kgen_top_spares.tsv`` in the hand-off folder) lists every spare with its
cell, place, orientation and cluster, the tie cell that holds each of its
inputs and the clock net of each flop. Its last column, use, names the
function that a change gave a spare, or ``-`` for one still unused. No
spare of these layouts is used. It is written by
``scripts/spare_map.py`` from the final DEF, and ``make check-spares``
holds it to the final netlist and DEF: every spare present with its cell,
every input on a tie cell of its own or on the clock tree, no output with a
load, every cluster whole, the distance bound and the amount.
The partition's map is in the partition's own coordinates, so a copy's
spares lie where its placement and orientation take them.

12.2 Distance bound
-------------------

Every own standard cell of the partition lies within 25 um, Manhattan and
centre to centre, of every cell of at least one complete cluster, and every
own standard cell of the top within 30 um. The spare check measures this on
each level's final DEF. The worst cells lie 22.06 um from their nearest
complete cluster in the partition and 29.59 um at the top (run 75). No spare
lies within 4 um of the PHY (the nearest at 12.17 um). The top's own cells
include the port band and the channel repeaters, so the bound holds there
too. The partition's copies keep the partition's own bound, because the
top's clusters serve only the top's own cells.

12.3 Using the spares: the change of release 1.2
------------------------------------------------

Release 1.2 made the first metal-only change with the top's spares: the
refused bit of TWR_STATUS and KGEN_ID 0x4B470101 (interface description,
sections 4.2 and 4.3; specification, section 12). The steps below are those
that were run, and they serve as the pattern for a later change. The
refused bit is now part of the RTL and every top is laid out from its own
stages, so the change's files stay in the tree outside the build and run
at commit ac84391, where the targets below exist. Every cell of release 1.1's top stayed where it was, fill and
ties included, and only wires and vias changed. The partition did not
change.

1. The change was written into the RTL, and the same change stands as a
   patch against release 1.1's RTL (``eco/refused_bit.patch``). The flow
   takes the patch out of a copy of ``rtl/`` and rebuilds release 1.1's top
   from it in ``build/kgen_top_base`` (``make base-top``), and stops unless
   the rebuilt final DEF has the SHA-256 of release 1.1's hand-off DEF,
   3515bc9f...2a74.
2. The new logic (one register and nine gates) was worked out by hand from
   the RTL change against release 1.1's netlist, where register names match
   and gate and net names do not, and mapped onto spares of the two clusters
   beside the APB registers: 8 of c19 and 3 of c18, namely one scan flop,
   two OAI22, two NOR2, three NAND2, an XOR2, an XNOR2 and an inverter. The
   mapping, with every spare, pin and net, and the three pins of the base
   that move to new nets, is ``flow/kgen_top/spare_eco_map.tcl``, and the
   specification's section 12.3 gives it as tables with the resulting wire
   lengths (the longest 33.42 um). No spare buffer was needed.
3. The stage ``11_spare_eco`` (``make spare-eco-top``) reads the base's
   final database, checks that every pin to be cut is on the net that the
   mapping expects, takes each used input off its tie net (the tie cell
   stays, its output open), makes the new connections between ``global_route
   -start_incremental`` and ``-end_incremental`` with the wires of the 42
   touched nets destroyed first, and runs detailed routing. It stops if a
   cell was added, removed, moved or resized, or if the router leaves a
   violation, and there were none. It writes the final database, DEF and
   netlist, the chain list with the new register, and the list of used
   spares, which must equal the committed ``flow/kgen_top/spare_eco_used.tsv``
   that the spare check reads.
4. The new register took the spare flop ``spare_c19_flop_1``. Its clock pin
   moved from ``clknet_leaf_26_clk`` to ``clknet_leaf_7_pclk``, and it went
   onto chain 39 between ``data_words[48]`` and ``data_words[50]``, with the
   spare inverter keeping the chain's polarity (section 9). Its reset is
   logic, since the ``pclk`` reset is synchronous.
5. The stage ``12_eco_timing`` extracts the parasitics and times the result
   at SS, TT and FF in both modes, with the paths that the change touched:
   the register's set, clear and read paths, its scan path and the APB read
   data bits 0 and 1. The GDS is streamed from the final DEF as for any
   layout.

The two stages took 32 s on 4 threads in the build of run 35 (7 s for
the change and its routing, the rest for extraction and timing), after
the base's rebuild of about 3 minutes. The change touched the wires of 55
nets on M1 to M7 and V1 to V6: the 11 new nets, 16 nets of the base that
gained or lost a pin, the 26 tie nets that lost their spare input and with
it their wire, and two nets beyond those whose pins changed
(``clknet_leaf_1__04954_`` and ``net13961``), which the router rerouted.
The supply nets did not change (``build/kgen_top/reports/11_spare_eco.wires.rpt``).

The top's own sign-off configuration judges the change with ``[frozen]``:
``start`` is the rebuilt base DEF, and ``keep`` holds ``base_layers``,
``placement``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, with
the moved spare flop excepted from the clock tree with its reason. The
frozen check gave cells added, removed, resized and moved of 0, and 55 nets
rerouted, those listed above. The equiv check compares the changed layout's netlist with the
changed RTL, synthesized into ``build/synth/kgen_top``, and passed, as did
every other check of the release. A changed partition would go into the top
through new views, and the top's layout would then change only in its wires
if the partition's pins and timing allow it.

13 Hand-off
===========

``make handoff`` writes ``build/handoff`` afresh from the final layouts and
views, after it has written the top's abstract and timing views and checked
them against flat timing at SS and FF. For each level the folder holds the
GDS, the LEF abstract, Liberty at SS, TT and FF, the netlist, one SPEF that
serves every corner, the SDC of both modes, the final database with its
DEF, and the spare-cell map (section 12). The PHY's views, model and generator and the budget check's report are
added.

``MANIFEST.txt`` gives each file's size, SHA-256, role and source, the
commit and whether the tree was clean, and compares the layouts' stamps with
the commit. ``SHA256SUMS`` lets the folder be checked on arrival. The SRAMs
are not copied. They are named by their kit names with the SHA-256 of the
kit's LEF and Liberty. The router writes ``final.odb`` in a schema revision
(0.139) that the installed OpenROAD (0.129) cannot read, so each level's DEF
is handed over beside it (run record "Top views: abstract, Liberty and check
against flat", section 6). ``make exit-run`` checks the folder against its
sums and then times both levels flat from the folder alone.

The budget check's report is taken from ``build/budgets`` unless
``BUDGET_DIR`` names another folder. The hand-off folder was last built at
release 2.1 (run 69), where it held 35 files with a clean tree at commit
67e2f5c, from the layouts that came before table writes were carried across
resets. It has not been built for the layouts of runs 75 to 77, so none of
its files carries the figures of these notes, and ``make handoff exit-run``
must be run on them before the block is handed over.

14 Rerunning sign-off
=====================

Sign-off needs the installed ``signoff`` command beside the synthesis,
layout and simulation tools named in the tool layer's README. ``make
signoff`` rebuilds both levels to GDS and runs three parts, one after
another, because each sign-off run takes most of the machine's memory.
``signoff-partition`` builds the partition and its views and runs ``signoff
run signoff/kgen_partition.toml``. ``signoff-top`` builds the top and the
PHY's views and runs ``signoff run signoff/kgen_top.toml``, whose levels
check reads the partition's report. ``own-checks`` then runs the four-state
reset check, the scan shift and capture simulation through every chain, flat
timing, the budget check, the summed drop of both levels, the top's view
against flat timing, the spare check of both levels and the check of the
top's outline and pins against their committed lists. Each sign-off run
writes ``build/signoff/LEVEL/report.json`` with its verdict, figures and
checks.
The design is signed off only when both runs give SIGNOFF PASS and the
project's own checks pass.

In run 75 (``make signoff SIGNOFF_FLAGS=--record`` at commit d949747) both
levels end SIGNOFF PASS, the partition's with 29 checks and the top's with
31, lock, equiv and faults included. The option ``--record`` writes the
figures to ``runs/signoff.csv`` in place of comparing them, so the record
check is not applicable in either run, and the top's configuration freezes
nothing. The top's run passed setup at SS with +127.2 ps and hold at FF
with +6.6 ps, and the partition's with +35.1 and +6.8 ps. Every one of the
project's own checks passed: the four-state reset check, scan shift and
capture through all 40 chains, the targets, flat timing in both modes, the
budget check, the summed drop, the top view's check (7,094 figures within
10 ps at SS and FF), the spare check of both levels and the top's outline
and pins (11 of 11). The partition's layout was not rebuilt, since its
inputs had not changed since run 71, and the top was laid out from its own
stages at the start of the run.

15 The 1.25 GHz grade
=====================

15.1 Taking the grade
---------------------

The 1.25 GHz grade runs ``clk`` at 0.8 ns and is built from the same tree as
the 1.0 GHz grade, with the define ``KGEN_GRADE_1G25`` (design
specification, section 13). Its modules keep their names, ``kgen_top`` and
``kgen_partition``, so a chip instantiates it as it does the 1.0 GHz grade.
The outline, pins, macro places, port band, supply straps, PHY column,
resets, scan ports and registers are those of sections 1, 2, 6, 7, 9 and 10.
Of these, only the partition's chain lengths differ: chains 8N to 8N+6 hold
494 flops each and 8N+7 holds 549, while the spine's chains are as in
section 9.

The grade was first signed off in release 2.0, commit f0eedaa, beside the
1.0 GHz grade. Its figures below come from run 76 (``make signoff-1g25
SIGNOFF_FLAGS=--record`` at commit d949747), in which the partition's layout
of run 72 and the top laid out again at the start of the run gave SIGNOFF
PASS, the partition's with 29 checks and the top's with 31, and from the
project's own checks in the same run, which all passed. The make targets of
sections 13 and 14 take the suffix ``-1g25`` for the grade, which then reads
and writes the folders below.

============================== ==============================================
Folder                         Contents
============================== ==============================================
``build/kgen_partition_1g25``  the partition's final layout (``final.*``)
``build/kgen_top_1g25``        the top's final layout
``build/views_1g25``           the partition's LEF, Liberty at SS, TT and FF,
                               and SPEF
``build/top_views_1g25``       the top's LEF and Liberty at SS, TT and FF
                               (``make views-top-1g25``)
``build/budgets_1g25``         the partition budget check's report
``build/spares_1g25``          the spare-cell maps of both levels
``build/handoff_1g25``         the hand-off folder (``make handoff-1g25``),
                               checked by ``make exit-run-1g25``
============================== ==============================================

The hand-off folder has the layout of section 13, with the files named by
module. Its constraints are the grade's own
(``constraints/kgen_top_1g25_func.sdc`` becomes
``kgen_top/kgen_top_func.sdc``). The grade's hand-off folder was last built
at release 2.1 (run 69), with 35 files, and has not been built for the
layouts of run 76.

15.2 Latency and rates
----------------------

Each partition still accepts one tuple every four cycles, and ``pclk`` keeps
its 10 ns. In the 1.25 GHz grade every slot starts on a free-running grid of
four edges, so ``tupleN_ready`` is 1 only in a cycle that ends at a slot
edge, at most one cycle in four, also while no tuple is offered. The first
slot edge after a reset is that of the 1.0 GHz grade (interface description,
sections 1.2 and 7.2). The figures of both grades are listed below in
cycles, without contention unless stated.

============================================== ========== ==========
Figure                                         1.0 GHz    1.25 GHz
============================================== ========== ==========
Key, tuple accepted to the PHY sampling it     10         11
Key, four saturating sources                   13         14
Result, PHY pins to north port                 2          2
``twr_done`` after ``twr_valid``, earliest     2          3
Throughput per partition, Mkeys/s              250        312.5
============================================== ========== ==========

``twr_valid`` and ``twr_done`` are the partition's own ports, between the
spine and each partition. The grade writes a table at the second edge of its
write slot, where the 1.0 GHz grade writes at the first. With four
saturating sources a key takes 14 cycles, the bound itself, because the
common reset aligns the four partitions' grids and the PHY's merge holds the
last key three cycles.

15.3 Timing views
-----------------

Each view is written in a session of its own, with one corner alone loaded,
because a session with several corners gives every view the slow
clock-to-output. The partition's views are ``kgen_partition_ss.lib``,
``kgen_partition_tt.lib`` and ``kgen_partition_ff.lib`` in
``build/views_1g25``, and the top's are ``kgen_top_ss.lib``,
``kgen_top_tt.lib`` and ``kgen_top_ff.lib`` in ``build/top_views_1g25``,
each with a library name of its corner. The limits of section 11 hold for
them, except that ``rst_n`` and ``presetn`` are bounded in the grade's top
to 0.8 ns from the port.

The top's view was checked against flat timing of both levels at every port
(run 76). All 7,094 figures lay within 1.33 ps at SS and 0.79 ps at FF,
against the tolerance of 10 ps, and hold within 0.59 ps at SS and 0.51 ps at
FF. The top's sign-off run gives a mean ``clk`` arrival of 379.6 ps at SS,
285.4 ps at TT and 232.9 ps at FF, and 196.3, 143.7 and 114.4 ps for
``pclk``. In the functional mode its port registers lie at most 10.2 ps from
the mean, against the specification's 30 ps, and its clock slew is 33.5 ps
at TT. A chip register that exchanges data with the block is clocked as in
section 3.2, at these means.

Flat timing of both levels on the grade's layouts passed every session
(run 76, ``build/flat_1g25``). The worst slack is given below in ps.

====== ========= ========= ========= =========
Mode   Setup SS  Hold SS   Hold FF   Hold TT
====== ========= ========= ========= =========
func   +33.4     +23.6     +8.0      +13.7
shift  +378.4    +23.6     +8.0      +13.7
====== ========= ========= ========= =========

15.4 Port budgets
-----------------

The top's port budgets keep their share of the period, counted from the mean
arrival of each clock as in section 4. They are given below in ps for the
maximum, from the grade's top constraints. Every minimum budget is 0 ps, and
the shift mode's budgets are those of section 4.

====================================== ======== ===== ========= =========
Ports                                  Clock    Dir   1.0 GHz   1.25 GHz
====================================== ======== ===== ========= =========
``tupleN_valid``, ``tupleN_data``      ``clk``  in    450       360
``tupleN_ready``                       ``clk``  out   500       400
``resultN_valid``, ``resultN_data``    ``clk``  out   500       400
``scan_in[38:0]``                      ``clk``  in    450       360
``scan_out[38:0]``                     ``clk``  out   500       400
``apb_*``, ``scan_*[39]``              ``pclk`` both  5,000     5,000
====================================== ======== ===== ========= =========

The partition's budgets in the functional mode come from
``constraints/kgen_partition_1g25_func.sdc``. They started at 80% of the
1.0 GHz grade's and were revised from the budget check of the grade's first
routed top (run 45), each about 45 ps or more above what that top used. The
partition counts them from its own mean register clock arrival, 266.8 ps at
SS and 156.2 ps at FF after its clock pin (run 72). The budget check of
run 76 found no figure beyond them in either mode at SS, FF or TT, with the
spread of the top's insertion across the four copies (up to 15.5 ps at SS,
7.8 ps at FF) charged. The maximum budgets, the worst figures at SS and the
margins are given below in ps.

=============================== ===== ===== ====== ===== ======= =======
Partition ports                 func  used  margin shift used    margin
=============================== ===== ===== ====== ===== ======= =======
``tuple_valid``, ``tuple_data`` 480   408.0 72.0   4,500 3,047.5 1,452.5
``scan_in``, ``scan_en``        480   400.4 79.6   5,000 4,019.4 980.6
``twr_*`` inputs                500   419.4 80.6   4,500 419.4   4,080.6
``key_ready``                   440   242.9 197.1  4,500 242.9   4,257.1
``rst_n``                       440   335.2 104.8  4,500 335.2   4,164.8
``tuple_ready``                 560   454.2 105.8  3,500 3,054.7 445.3
``scan_out``                    560   482.5 77.5   3,500 3,082.9 417.1
``key_valid``, ``key_data``     520   456.8 63.2   3,500 456.8   3,043.2
``twr_done``                    520   291.7 228.3  3,500 291.7   3,208.3
=============================== ===== ===== ====== ===== ======= =======

The closest minimum figures are at FF, ``tuple_data[119]`` of ``u_part0`` at
7.7 ps (7.4 ps in the shift mode) and ``scan_in[6]`` of ``u_part0`` at
9.7 ps (9.4 ps in the shift mode). These budgets concern the chip only if a
partition is placed anew outside ``kgen_top``.

15.5 Power and drop
-------------------

The top's sign-off run of the grade measures 158.95 mW at TT, on the
workload run at 0.8 ns (4,268.8 ns, 312.5 Mkeys/s per partition), against
128.00 mW for the 1.0 GHz grade in run 75. Both figures are at TT with the
workload's activity, from a simulation without cell delays, and no power was
measured at SS or FF. The parts are given below in mW (run 76).

=============================== ======== ===========================================
Item                            Power    Source
=============================== ======== ===========================================
``kgen_top``, whole block       158.95   ``build/signoff/kgen_top_1g25/report.json``
PHY                             56.25    assumed, the 45 mW scaled with the clock
each ``kgen_partition``         24.70    ``build/signoff/kgen_partition_1g25/report.json``
three SRAMs of a partition      21.78    Liberty power 10.53 and 3.75 assumed for each
top-level cells                 3.88     internal 2.25, switching 1.62, leakage 0.03
=============================== ======== ===========================================

The block's energy over the workload is 678.5 nJ. The static drop of the
top's run is 1.86% on VDD and 1.46% on VSS, both at a partition's pins, and
that of the partition's run 0.21% on VDD and 0.19% on VSS. The sum of both
levels, the check of section 7, is 2.07% on VDD and 1.65% on VSS at the
partitions' pins, and 1.32% and 1.27% at the PHY's (run 76), within 3%.

15.6 The PHY at 1.25 GHz
------------------------

The grade assumes that the PHY takes one key per cycle at 1.25 GHz, with the
credit behaviour of the interface description in cycles and the absolute
timing figures of its views (50 ps setup, 20 ps hold, 160 ps output and
140 ps insertion), and that it draws 56.25 mW. Nothing in the block can
confirm this. The testbench's PHY model counts cycles, so the grade's
312.5 Mkeys/s rests on the assumption, as does the PHY's share of the power
and drop figures above. The SerDes team must confirm it before the grade is
used.

16 The near-square outline
==========================

16.1 Taking the near-square block
---------------------------------

The level ``kgen_top_2x2`` is the 1.0 GHz block in a near-square outline of
233.118 x 207.360 um, for a chip slot of at most 250 x 215 um with the
ingress pipelines to the north (design specification, section 14). It
places the strip top's netlist and the unchanged 1.0 GHz partition in two
rows of two, so a chip instantiates it as ``kgen_top``, with the ports and
registers of the interface description and the clocks, port budgets, scan
ports and resets of sections 3 to 5, 9 and 10. The outline, macro places,
pin places and layers, supply straps and PHY column differ, and they are
given below.

The make targets of sections 13 and 14 take the suffix ``-2x2`` (``make
flow-2x2``, ``make signoff-2x2``, ``make handoff-2x2``) and then read and write the
folders below.
The level places the partition of the 1.0 GHz grade, so ``make
signoff-2x2`` signs off the top alone and needs a passing sign-off report
of the partition (``build/signoff/kgen_partition/report.json``), which
``make signoff`` writes.

============================== ==============================================
Folder                         Contents
============================== ==============================================
``build/kgen_top_2x2``         the top's layout, logs and reports
``build/top_views_2x2``        the top's LEF and Liberty at SS, TT and FF
                               (``make views-top-2x2``)
``build/flat_2x2``             flat timing of both levels
``build/budgets_2x2``          the partition budget check's report
``build/spares_2x2``           the spare-cell maps of both levels
``build/handoff_2x2``          the hand-off folder (``make handoff-2x2``),
                               checked by ``make exit-run-2x2``
``build/kgen_partition``,      the partition's layout and views, those of the
``build/views``                1.0 GHz grade
============================== ==============================================

The level was signed off in release 2.1 (commit 67e2f5c): ``make
signoff-2x2`` gave SIGNOFF PASS with 32 checks, lock, record, equiv, levels
and six faults among them, and every own check passed (run 66). Its first
sign-off run in the working build (run 62, commit 251e66c) had failed five
checks, for a partition run beside it that emptied the partition's report
folder, a file missing from the grid fault's copy and no row in
``runs/signoff.csv``, which commit d4555a6 mended (run 63). On the layouts
of these notes, ``make signoff-2x2 SIGNOFF_FLAGS=--record`` at commit
d949747 gave SIGNOFF PASS with 31 checks, lock, equiv, levels and six
faults among them and record not applicable, and every own check passed
(run 77).

The figures of sections 16.2 to 16.4 were taken from the level's final
layout built at commit ee49230 (run 60, ``build/kgen_top_2x2/1_floorplan.def``
and ``build/kgen_top_2x2/2_grid.def``), and the layout of run 77 has the same
outline, macro places, pins and supply straps. Its floorplan and grid are
those of the first layout (run 58, commit cb63d03), and no later stage moves
its macros, pins or supply straps. The outline, macro places and pin places
are frozen in ``flow/pins/kgen_top_2x2_outline.tcl`` and
``flow/pins/kgen_top_2x2.tcl``, written from the final DEF at commit
ee49230, and ``make check-outline-top-2x2`` holds the layout to them (11 of
11 items in run 77).

16.2 Outline and placement
--------------------------

The die is 233.118 x 207.360 um (48,339 um2), 1.12:1, with its origin at
the south-west corner. The north edge faces the ingress pipelines and the
south edge the packet buffer. The macros are placed as given below.

=============== ================== ==================== ================== ===========
Instance        Cell               x (um)               y (um)             Orientation
=============== ================== ==================== ================== ===========
``u_part0``     ``kgen_partition`` 1.086 to 83.544      0 to 96.12         MY
``u_part1``     ``kgen_partition`` 1.086 to 83.544      104.256 to 200.376 MY
``u_phy``       ``lookaside_phy``  101.568 to 131.568   0 to 60            R0
``u_part2``     ``kgen_partition`` 149.568 to 232.026   104.256 to 200.376 R0
``u_part3``     ``kgen_partition`` 149.568 to 232.026   0 to 96.12         R0
=============== ================== ==================== ================== ===========

The top's own cells fill x 83.544 to 149.568 um around the PHY, its two
8 um channels included, the channel between the rows (y 96.12 to
104.256 um) and a port band of 22 rows above the north row, up to the
core's top at y 206.28 um. The band holds the port buffers, and the
channel between the rows holds the output drivers of the south row's
crossings (design specification, sections 14.5 and 14.6).

16.3 Pin map
------------

The top's DEF has 1,781 pins. The 1,779 signal pins all stand on the north
edge in the order of the strip, alternately on M5 and M7 from the west end,
890 on M5 and 889 on M7. An M5 pin is a rectangle of 0.024 x 0.084 um from
y 207.276 um to the die edge, and an M7 pin one of 0.032 x 0.070 um from
y 207.290 um. Neighbouring pins lie 0.076 to 0.180 um apart, 0.1297 um on
average, each on a track of its layer. No signal pin is on the south, east
or west edge or on another layer. A chip connects each pin at the north
edge on its own layer. The groups are listed below from west to east, with
the pins' centres.

================ ========================== ==== ==== ======================================
Group            Ports                      In   Out  x (um)
================ ========================== ==== ==== ======================================
scan 0           ``scan_*[7:0]``            8    8    1.260 to 3.216
tuple 0          ``tuple0_*``               321  1    3.372 to 45.008
scan 1           ``scan_*[15:8]``           8    8    45.132 to 47.056
tuple 1          ``tuple1_*``               321  1    47.196 to 88.784
result 0         ``result0_*``              0    81   88.956 to 99.324
result 1         ``result1_*``              0    81   99.472 to 109.840
clock and reset  ``rst_n``, ``clk``         2    0    109.932, 110.096
test control     ``scan_en``, ``test_mode`` 2    0    110.220, 110.352
scan, spine      ``scan_*[39:32]``          8    8    110.460 to 112.400
APB clock        ``pclk``, ``presetn``      2    0    112.524, 112.656
APB              ``apb_*``                  47   34   112.812 to 123.180
result 2         ``result2_*``              0    81   123.280 to 133.648
result 3         ``result3_*``              0    81   133.788 to 144.156
tuple 2          ``tuple2_*``               321  1    144.336 to 185.916
scan 2           ``scan_*[23:16]``          8    8    186.064 to 188.028
tuple 3          ``tuple3_*``               321  1    188.112 to 229.740
scan 3           ``scan_*[31:24]``          8    8    229.904 to 231.852
================ ========================== ==== ==== ======================================

Within each group the order is the strip's. In the west column the scan
pins come first and ``tupleN_ready`` and ``tupleN_valid`` last, nearest the
spine, and the east column is the reverse. Unlike the strip's, the tuple
ports no longer stand over their partition pins. The top's clock tree enters
at the ``clk`` pin, which is on M7.

The supply pins are 25 VDD and 25 VSS straps on M9, 2 um wide, running
north to south at a pitch of 9.35 um for each net. The first VSS strap is at
x 1.868 to 3.868 um and the first VDD strap 3 um east of it. Each strap runs
from y 0 to 206.289 um, except the three of each net over the PHY column,
which start at y 61.04 um.

16.4 PHY column and metal
-------------------------

The PHY column is x 101.568 to 131.568 um, y 0 to 60 um, and holds no metal
of the block beyond the landings on the PHY's own pins, as in section 6.
The chip must keep its own routing, power grid and bumps out of this column
on every layer. The block keeps its cells 4 um from the PHY on the west,
east and north sides (x 97.568 to 135.568 um, up to y 64 um). The PHY sits
on the die's south edge, so the chip must keep its own cells at least 4 um
south of it over x 97.568 to 135.568 um.

Signals are routed on M1 to M7, and the pins are on M5 and M7. The supply
uses the layers of section 6, with M6 and M8 straps east to west at a step
of 4.998 um. The M6 straps keep 1.0 um clear of every partition's north
pins (design specification, section 14.7). No layer is left free for the
chip.

The top's abstract (``build/top_views_2x2/kgen_top.lef``) is written from
the final layout as for the strip. It was last written in release 2.1
(run 66), from a layout with the same outline, pins and supply straps, and
has not been written from the layout of run 77. It obstructs M1 to M8 over the
whole die and M9 everywhere except the 50 supply straps, so the PHY column
is closed on every layer. The landings on the PHY's own pins reach
0.192 um in from its edge.

16.5 Clocks and latency
-----------------------

The clocks, modes and resets are those of sections 3 and 10. The tree is
the strip's, balanced to the four partitions' clock pins and the spine's
registers (design specification, section 14.8). A chip register that
exchanges data with the block is clocked as in section 3.2, at the means
below.

The level's sign-off run (run 77, ``build/signoff/kgen_top_2x2/report.json``),
which times the partitions by their views, gives the mean register arrivals
below in ps.

========== ====== ====== ======
Clock      SS     TT     FF
========== ====== ====== ======
``clk``    380.2  280.2  223.6
``pclk``   222.3  163.3  130.0
========== ====== ====== ======

In the functional mode the port registers of ``clk`` lie at most 14.3 ps
from the mean at SS, 11.2 ps at TT and 9.8 ps at FF, against the
specification's 30 ps, and those of ``pclk`` within 1.4 ps. The clock slew
is 26.5 ps at TT. The mean of ``clk`` lies 42.7 ps later at SS than the
strip's 337.5 ps (run 75), so a chip register must be clocked at the
near-square block's own mean, not at the strip's.

The final layout's own timing (``build/kgen_top_2x2/reports/final.clock.rpt``)
gives the arrival at each clock pin of the macros below in ps, with the
mean register arrival of ``clk`` (376.8 ps at SS and 220.8 ps at FF) as that
stage measures it. The four partitions' clock pins lie within 1.2 ps of each
other. The budget check charges this spread of the four copies' insertion,
1.2 ps early and 1.2 ps late at SS, 0.8 and 0.7 ps at TT, and 0.3 and
0.4 ps at FF (run 77).

=============== ========== ========== ==========
Pin             Place      SS         FF
=============== ========== ========== ==========
``u_part0/clk`` south-west 152.5      85.7
``u_part1/clk`` north-west 151.6      85.8
``u_part2/clk`` north-east 151.5      85.8
``u_part3/clk`` south-east 152.7      86.1
``u_phy/clk``   spine      248.0      144.8
``u_phy/pclk``  spine      98.6       57.3
=============== ========== ========== ==========

The RTL is the strip's, so the latencies are those of section 15.2 for the
1.0 GHz grade: 10 cycles from tuple acceptance to the PHY sampling the key
(13 with four saturating sources), 2 cycles from the PHY's pins to the north
port and 250 Mkeys/s per partition. The strip's sign-off measured the key
and result latencies as 10 and 2 cycles (run 75).

The level's own sign-off run measured the same figures with the testbench
on the RTL: 10 cycles of key latency, 2 cycles of result latency and
250 Mkeys/s per partition (run 77). The same tests passed on the
synthesized and the final netlists. The run measured no latency on the
netlists.

16.6 Port budgets of the top
----------------------------

The top's port budgets are those of section 4, from the same constraints
(``constraints/kgen_top_func.sdc`` and ``constraints/kgen_top_shift.sdc``),
counted from the block's mean clock arrival. Every minimum budget is 0 ps.

Flat timing of both levels on the final layouts (run 77, ``make
flat-timing-2x2``, in ``build/flat_2x2``) passed every session with these
budgets. The worst slack is given below in ps. No session had a failing
endpoint.

====== ========= ========= ========= =========
Mode   Setup SS  Hold SS   Hold FF   Hold TT
====== ========= ========= ========= =========
func   +62.0     +34.5     +8.1      +18.9
shift  +591.9    +34.5     +8.1      +18.9
====== ========= ========= ========= =========

The level's sign-off run, which times the partitions by their views, gives
+106.6 ps of setup slack at SS (``tuple3_valid`` to
``u_part3/tuple_valid``) and +7.8 ps of hold slack at FF (a scan path
between two registers of source 3's skid buffer) in the functional mode
(run 77).

16.7 Partition budgets
----------------------

The partition and its budgets are those of section 5, unchanged. The south
row's tuple and scan inputs cross the north row on M7 from their crossing
drivers in the band, about 107 um with up to 44.5 um on M6, and were
estimated to reach their pins at about 520 ps at SS against the 600 ps
budget (design specification, section 14.6). The south row's
``tuple_ready`` and ``scan_out`` outputs cross back the same way. The budget
check (``make budget-check-2x2``) takes every port of every copy against
the copy whose clock is worst for that check, so the spread of the four
copies' insertion (section 16.5) is charged.

On the final layouts the budget check found no figure beyond the budgets in
either mode at SS, FF or TT (run 77). The maximum budgets, the worst
figures measured at SS, the margins and the copy in which the functional
mode's worst figure falls are given below in ps.

=============================== ===== ===== ====== ===== ======= ======= ==================
Partition ports                 func  used  margin shift used    margin  Worst copy, func
=============================== ===== ===== ====== ===== ======= ======= ==================
``tuple_valid``, ``tuple_data`` 600   523.0 77.0   4,500 3,071.1 1,428.9 ``u_part0``, south
``scan_in``, ``scan_en``        600   539.1 60.9   5,000 3,965.2 1,034.8 ``u_part1``, north
``twr_*`` inputs                700   547.1 152.9  4,500 547.1   3,952.9 ``u_part0``, south
``key_ready``                   550   259.9 290.1  4,500 259.9   4,240.1 ``u_part2``, north
``rst_n``                       550   398.9 151.1  4,500 398.9   4,101.1 ``u_part2``, north
``tuple_ready``                 650   517.8 132.2  3,500 3,019.7 480.3   ``u_part3``, south
``scan_out``                    650   547.8 102.2  3,500 3,049.7 450.3   ``u_part2``, north
``key_valid``, ``key_data``     650   310.2 339.8  3,500 310.2   3,189.8 ``u_part1``, north
``twr_done``                    650   268.5 381.5  3,500 268.5   3,231.5 ``u_part3``, south
=============================== ===== ===== ====== ===== ======= ======= ==================

The worst crossing, ``tuple_data[213]`` of ``u_part0``, thus uses 523.0 ps
with the spread charged, close to the estimate of about 520 ps. In the shift mode every worst figure falls
in the same copy, except on the scan input row, where it is ``scan_en`` of
``u_part3`` in the south row. Every minimum budget is 0 ps. The closest
minimum figures are at FF, ``tuple_data[319]`` of ``u_part1`` at 14.1 ps
(13.6 ps in the shift mode), ``scan_in[1]`` of ``u_part2`` at 21.8 ps
(21.3 ps in the shift mode) and ``key_data[280]`` of ``u_part0`` at
22.7 ps. These
budgets concern the chip only if a partition is placed anew outside
``kgen_top``.

16.8 Supply, drop and power
---------------------------

The block takes one supply pair at 0.7 V, as in section 7. The drop analysis
places bumps by the strip's rule, 50 um apart for each rail and none over
the PHY, each modelled as feed points along the M9 straps under its 16 um
pad. The limit is 3% per rail, shared as 0.5% inside a partition and 2.5%
at the top, with 3 mW for each SRAM and 45 mW for the PHY.

The analysis places 32 bumps of each rail on a grid of 25 um, with the
rails alternating along rows and columns
(``build/kgen_top_2x2/reports/bumps.csv``). The columns are at x 18.07 to
93.07 um over the west column and 140.07 to 215.07 um over the east column,
and the rows at y 12.5 to 187.5 um. The two columns nearest the PHY flank
it with their pads 0.5 um clear of its edges, and no bump stands over the
spine between them. The feed points lie every 2 um along the straps, 504
for each rail, as listed in ``signoff/kgen_top_2x2_power.toml`` (``make
power-sources-top-2x2``). A chip that places its bumps elsewhere must repeat the drop analysis with its
own.

The sign-off runs of the level (run 77) and of the partition (run 75) give
the static drops below. The partition's figure is its own worst drop, and the
top's is its worst drop at the partitions' or the PHY's supply pins, summed
by ``scripts/ir_levels.tcl``. The top's worst drop anywhere is 1.48% on VDD
and 1.44% on VSS, at a partition's pins.

============ ================== ================== ================== ========
Rail, pins   Partition          Top                Sum                Left
============ ================== ================== ================== ========
VDD, parts   1.16 mV, 0.17%     10.36 mV, 1.48%    11.52 mV, 1.65%    1.35%
VDD, PHY     none               7.39 mV, 1.06%     7.39 mV, 1.06%     1.94%
VSS, parts   1.13 mV, 0.16%     10.11 mV, 1.44%    11.24 mV, 1.61%    1.39%
VSS, PHY     none               7.18 mV, 1.03%     7.18 mV, 1.03%     1.97%
============ ================== ================== ================== ========

The sign-off command measures power at TT alone, on the 4,735 ns of the
testbench's workload run, with activity from a simulation without cell
delays. No power was measured at SS or FF. The level's run gives 127.60 mW
for the whole block, with each partition at the 19.87 mW of its own run and
the PHY at its stated 45 mW (run 77). The top-level cells take 3.09 mW
(internal 1.78, switching 1.32, leakage 0.02), against 3.49 mW in the
strip (run 75), and the block's energy over the workload is 604.2 nJ. The
SRAM and PHY figures are estimates, as in section 8.

16.9 Test and spare cells
-------------------------

The block has the 40 chains of section 9, within one clock domain each and
without inversion from port to port. The partition's chains are those of
section 9, since the partition is unchanged. The scan stitch of the level's
placement gives the spine's chains the strip's lengths, 474 flops each in
chains 32 to 37, 473 in chain 38 and 418 in chain 39 on ``pclk``
(``build/kgen_top_2x2/scan_chains.txt`` and the log of ``5_scan_stitch``).
The longest chain is still a partition's, at 560 flops, 5.60 us per load
at 100 MHz.

The scan shift and capture simulation reads the chains from the final
layout's DEF and netlist. In run 77 its chain list held the partitions'
chains of section 9 (24 of 495 flops, four of 492 and four of 560) and the
spine's eight above, and shift and capture passed through all 40 chains.

The top carries 27 spare clusters of a mix of its own
(``flow/spares/mix_kgen_top_2x2.tcl``), planned from the level's own
placement (``flow/spares/sites_kgen_top_2x2.tcl``). Each cluster holds 9
spares (one NAND2, NOR2, inverter, buffer and XNOR2, two OAI22 and two
flops) and 22 tie cells, so the top has 243 spares, 54 of them flops on the
``clk`` tree, and 594 tie cells. The AO21, XOR2 and clock gate of the
strip top's mix are left out (design specification, section 14.10). The
partition's spares are those of section 12.

The spare check (``make check-spares-2x2``) passed all 10 items on the
final top (run 77). The top's spares take
35.04 um2, 1.56% of its 2,242.3 um2 of own cells, and 61.02 um2, 2.72%,
with the ties. Every own cell lies within 28.62 um of a complete cluster,
against the bound of 30 um, and no spare lies within 4 um of the PHY (the
nearest at 7.12 um). The spare-cell map is
``build/spares_2x2/kgen_top.tsv``.

16.10 Hand-off
--------------

``make handoff-2x2`` writes ``build/handoff_2x2`` afresh, in the layout and
with the file names of section 13. Its ``kgen_top`` folder holds the
near-square top's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of
both modes (the strip's constraints), database with its DEF and spare-cell
map, named ``kgen_top.*`` after the module. Its ``kgen_partition`` folder
holds the 1.0 GHz partition's files from ``build/kgen_partition`` and
``build/views``, the same sources as the strip's hand-off. The PHY's views,
model and generator are added as for the strip, and the budget check's
report comes from ``build/budgets_2x2``. ``MANIFEST.txt`` and ``SHA256SUMS``
are as in section 13, and ``make exit-run-2x2`` checks the folder against
its sums and times both levels flat from it alone. The strip's and the
near-square hand-offs have the same file names, so a chip that takes both
must keep the two folders apart.

The level's hand-off folder was last built at release 2.1 (run 69), with
35 files and a clean tree at commit 67e2f5c, and has not been built for the
layout of run 77.

The top's view was checked against flat timing of both levels at every port
(run 77). All 7,094 figures lay within 3.93 ps at SS and 3.52 ps at FF,
against the tolerance of 10 ps, and hold within 2.48 ps at SS and 2.78 ps
at FF.
