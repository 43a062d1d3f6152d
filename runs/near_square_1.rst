.. ===========================================================================
.. near_square_1.rst: runs 58 to 61, the near-square top's layouts
.. ===========================================================================

###############################################
Runs 58 to 61: the near-square top's layouts
###############################################

These runs took the strip top's synthesized netlist and the 1.0 GHz
partition of the working build, whose files equal release 1.2's (run 57),
through the near-square level's own floorplan, grid, global placement and
spare stages and the strip's other stages to a final layout, then timed both
levels flat and checked the partition budgets. Setup is at SS and hold at
FF, with 5% OCV and 30 ps setup and 10 ps hold uncertainty. Each layout run
takes about two minutes on 8 threads, since the partitions are blocks. The
floorplan is the one of the specification, section 14, and was not changed.

1 First layout (run 58)
=======================

The first layout was built at commit cb63d03, first without spares for the
spare plan, then with the sites planned from it (commit 98b2bc7). Placement
gave +71.6 ps setup and a global route with no overflow. The routed top had
+82.3 ps setup, +5.1 ps hold and no router or antenna violation. Flat timing
of both levels passed in both modes, and the budget check passed every
partition port with the clock spread charged. The worst figure against the
600 ps tuple budget was 518.5 ps at ``u_part0/tuple_data[7]``, a south-row
crossing.

The spare check of that layout failed one item:

::

    Spare area                 53.93 um2, 2.41 % of 2242.3 um2
    Spare and tie area         94.08 um2, 4.20 % of 2242.3 um2
    PASS  spare_area         2.41 % of the base area, within 1.5 to 3 %
    FAIL  spare_tie_area     4.20 % of the base area, within 1.5 to 3 %

The level's own logic spreads over a spine twice as tall as the strip's,
the port band and the channel between the rows, so the planner needs 27
clusters for the 30 um bound, against 26 at the strip top, over 2,242 um2 of
own cells against 3,171 um2. The strip top's cluster of 14 spares and 34 ties
is then too large. Commit 52713fc gave the level a mix of its own
(``flow/spares/mix_kgen_top_2x2.tcl``) from its gate histogram, which equals
the strip top's within a few uses. Its cluster of 9 spares and 22 ties
leaves out the kinds that the logic uses least: the AO21 (1 use), the XOR2
(12 uses), the clock gate (9 uses), one NAND2 and one XNOR2. The partition's
and the strip's mix and inputs stay as they were.

2 Spare stage at a row end (run 59)
===================================

With the smaller cluster, the spare stage stopped:

::

    Error: spare_cells_2x2.tcl, 16 no row near 230.580 98.820 holds spare_c09_flop_2

Site c09 lay 1.46 um from the east end of its row in the channel between
the rows. The stage gives each of a cluster's four rows its share of the
cluster's width and 1 um more for a tap, which came to 3.05 um with the new
cluster against 4.2 um with the strip's, and the second flop group (1.84 um)
found no room past the end cap. The planner takes a ``--row-margin`` (1 um by
default, as before), and the level's plan sets 4 um (commit ee49230). Five
sites moved by 1 to 4.3 um, and the amount stayed at 1.56% and 2.72%.

3 Final layout (run 60)
=======================

The layout of commit ee49230 is the level's final one. The crossing
drivers keep their nets free of repair buffers, and repair resized them:
490 of the 676 are ``BUFx6f`` in SLVT and the other 186 ``BUFx10`` to
``BUFx16f``, 89 of those in SLVT.
The figures below are from the stage logs.

================================ ============ =========== ===========
Stage                            Setup, ps    Hold FF, ps Overflow
================================ ============ =========== ===========
Global placement                 +68.6        n/a         n/a
Detailed placement               +72.6        n/a         0
Clock tree                       +23.4        +4.9        n/a
Global route                     +69.5        +5.1        0
Detailed route, final            +90.6        +5.4        n/a
================================ ============ =========== ===========

Detailed routing ended with no violation and the antenna check with none.
The top has 20,816 standard cells (end caps and taps left out) of
2,762.3 um2, 6.5% of them SLVT.

The clock tree's arrivals at SS after detailed routing are given below, as
the stage reports them. The port registers of ``clk`` spread from -17.4 ps
(``u_spine.u_results.valid[3]``) to +2.3 ps around their mean.

=========== ============== ==================
Pin         Arrival, ps    From the mean, ps
=========== ============== ==================
``u_part0`` 136.2          -257.9
``u_part1`` 135.5          -258.6
``u_part2`` 152.8          -241.2
``u_part3`` 154.2          -239.8
``u_phy``   250.7          -143.3
=========== ============== ==================

The east column's clock pins come about 17 ps after the west column's, which
the budget check charges as the spread of the copies (17.5 ps early and
20.0 ps late at SS, against 2.0 and 2.2 ps in run 58). Every port still
meets its budget with that spread charged.

4 The review's findings on the routed layout
============================================

T1, a strap on the south row's pins: the grid's query in
``make check-floorplan-top-2x2`` passes 36 of 36 items on the grid and
placed stages, with 0 of 789 pin shapes of each partition under or within
spacing of a supply shape. With the strip's rule planted
(``tests/cases/faults/grid_strip_rule_2x2.patch``) it fails:

::

    FAIL  u_part0_pins_clear       340 of 789 pin shapes under or within spacing of a VDD/VSS shape on their layer or the one above; VSS M6 stripe (1.080 95.535) to (232.038 96.079) over scan_in[7] M5 at (3.696 96.036) to (3.720 96.120); ...
    34 passed, 2 failed

T2, wires pushed sideways through the band: the global route ended with no
overflow, and detailed routing with no violation, pin access included.
``scripts/band_demand.py`` counts the route guides across the band
(200.376 to 206.280 um) from the global route's demand table. Its worst
column holds 92 guides on M4 and 46 on M6, against 131 and 98 tracks.

T3, the south row's tuple input: the budget check gives 523.7 ps at SS at
``u_part0/tuple_data[25]`` against 600 ps (498.4 ps at FF), with the clock
spread charged. The plan's estimate was about 540 ps with the strong
driver.

The crossings' use of M6 and M7 over the partitions is given below, from
``make crossing-report-top-2x2`` on the final DEF. The share is the wire
length over the tracks across a partition times its length along them.

=========== ===== ============ ========== ============ ========== ============
Partition   Row   M6 wire, um  M6 share   M7 wire, um  M7 share   Nets crossing
=========== ===== ============ ========== ============ ========== ============
``u_part1`` north 7,724.9      6.2%       32,687.5     26.4%      341
``u_part2`` north 7,584.6      6.1%       32,456.2     26.2%      338
``u_part0`` south 354.5        0.3%       41.3         0.0%       1
``u_part3`` south 299.8        0.2%       15.3         0.0%       0
=========== ===== ============ ========== ============ ========== ============

The slew at the south row's crossing pins is given below, at SS from the
final database and its parasitics (``make crossing-slew-top-2x2``), in ps.
The partition's views allow 320 ps.

=========== ==================== ====== ========== =========
Partition   Pins                 Count  Worst      Mean
=========== ==================== ====== ========== =========
``u_part0`` ``tuple_*``          321    92.5       71.1
``u_part0`` ``scan_in*``         8      46.3       38.2
``u_part3`` ``tuple_*``          321    95.8       70.1
``u_part3`` ``scan_in*``         8      45.4       39.1
=========== ==================== ====== ========== =========

5 Flat timing and budgets (run 61)
==================================

``make flat-timing-2x2`` timed both levels flat from the final layouts, and
``make budget-check-2x2`` held every partition port to its budgets:

::

    Flat func  SS: setup +88.2 ps (0 failing), hold +29.3 ps (0 failing): PASS
    Flat func  FF: hold +5.3 ps (0 failing): PASS
    Flat func  TT: hold +13.8 ps (0 failing): PASS
    Flat shift SS: setup +571.6 ps (0 failing), hold +29.3 ps (0 failing): PASS
    Flat shift FF: hold +5.3 ps (0 failing): PASS
    Flat shift TT: hold +13.8 ps (0 failing): PASS
    PASS flat timing of both levels
    PASS every partition port within its budgets, report in build/budgets_2x2/budget_check.rpt

The budgets used most at SS are given below, in ps.

================================ ========== ========================== ==========
Ports                            Budget     Worst                      Used
================================ ========== ========================== ==========
tuple inputs                     600        ``u_part0/tuple_data[25]`` 523.7
``scan_in``                      600        ``u_part2/scan_in[6]``     549.8
table-write inputs               700        ``u_part0/twr_data[32]``   484.9
``tuple_ready``                  650        ``u_part1``                537.2
``scan_out``                     650        ``u_part2/scan_out[7]``    578.8
================================ ========== ========================== ==========

The closest hold figure is 8.7 ps at FF, at ``u_part1/tuple_data[319]``
against its budget of 0, and the closest key output 13.5 ps
(``u_part3/key_data[102]``).

The scan shift and capture simulation of the top passed all 40 chains, and
the spare check passed 10 of 10 items: 27 clusters of 9 spares, 1.56% of the
own cell area and 2.72% with the ties, and the farthest cell 27.94 um from
a complete cluster.

6 First sign-off in the working build (run 62)
==============================================

The sign-off command ran on the level at commit 251e66c in the working
build, beside a new sign-off of the 1.0 GHz partition, whose GDS had been
streamed again with zero time stamps and no longer matched its report. It
passed 27 checks, the partition's report among them, and failed five:

::

    ERROR power        0 of 1 items passed, 658 s
            error run: macro.report: there is no file build/signoff/kgen_partition/report.json
    ERROR ir           0 of 1 items passed, 658 s
    ERROR levels       0 of 1 items passed, 0 s
    ERROR faults       5 of 6 items passed, 1020 s
            error grid_strip_rule_2x2: the command fails without the fault: make[1]: *** [flow/top.mk:210: check-floorplan-top] Error 1
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kgen_top_2x2: run once with --record, and commit it
    SIGNOFF FAIL kgen_top_2x2 (not signed off): 27 passed; failed: power, ir, levels, faults, record; not applicable: frozen, antenna

Power, ir and levels read the partition's report while its own run had
emptied the folder. Once that run had passed (``SIGNOFF PASS
kgen_partition``, 30 checks), ``--only power,ir,levels`` passed all three,
with 128.03 mW at TT, each partition at the 20.01 mW of its own run. The
summed drop of both levels (``scripts/ir_levels.tcl``) is given below.

====== ============ ========== ========= ========= ======
Rail   Pins         Partition  Top       Sum       Sum %
====== ============ ========== ========= ========= ======
VDD    partitions   1.21 mV    10.43 mV  11.64 mV  1.66
VDD    PHY          0.00 mV    7.39 mV   7.39 mV   1.06
VSS    partitions   1.09 mV    10.18 mV  11.27 mV  1.61
VSS    PHY          0.00 mV    7.18 mV   7.18 mV   1.03
====== ============ ========== ========= ========= ======

The grid fault's clean run found no ``2_grid.odb`` in the fault's copy of
the project, which leaves out built files over 1 MB, and its ``needs`` now
names it. The level had no row in ``runs/signoff.csv``; run 63 records one.
The other checks' figures: setup +91.6 ps, hold +5.7 ps, key and result
latency 10 and 2 cycles, 250 Mkeys/s per partition, 48,339 um2 of die,
2,762.3 um2 of cells, 8,947 cells synthesized, DRC and LVS clean, mutants and
coverage as for the strip.

The level's top view agreed with flat timing at SS and FF (7,094 figures
within 10 ps), and ``make handoff-2x2`` wrote 35 files, whose exit run
timed both levels flat from the folder alone with the figures of run 61.
CI passed 11 of 11 at commit 251e66c in a fresh clone with an empty home
folder, in 11 min 21 s, the level's early check among them (83 s).

7 Record (run 63)
=================

The level's main figures were recorded in ``runs/signoff.csv`` with
``--record`` on the checks that give them (size, placement, routing, slack,
bench, power, exceptions and constrained), all passing, at commit 251e66c
in the working build. They are those of run 62, with 128.03 mW at TT.
