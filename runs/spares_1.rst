.. ===========================================================================
.. spares_1.rst: spare cells in both levels, runs 28 to 30
.. ===========================================================================

######################################
Spare cells in both levels, runs 28-30
######################################

Both levels now carry clusters of spare cells (specification, section 11),
put in by the flow stage ``5_spare_cells`` after the scan stitch on the
global placement. The RTL, both modes' SDC, the outlines, the port band and
every macro, pin and partition place are those of release 1.0.1. The runs
below took the insertion from a first version to layouts that sign off.

1 Run 28: first insertion
=========================

The first version set each cluster's cells side by side into the four rows
nearest its site and left them to detailed placement. It was not committed,
so the runs table gives no commit for this run. Its tie cells and
their nets had the same names. Both levels routed, and three faults showed.

- The partition's sign-off run failed the parasitics check on 549 tie nets,
  and its gate-level simulation stopped on the netlist:

  ::

      fail SS: 549 of 15179 loaded nets have no or partial parasitics
          (unrouted or open?): spare_c00_ao21_1_tie_A1, ...
      ERROR: Cannot add cell `\spare_c00_ao21_1_tie_A1' because a signal
          with the same name was already created

  A Verilog netlist can't hold a wire and an instance of one name. The tie
  nets are now named ``..._low_PIN``.
- A cluster of four rows needs rows 7.25 um long, and the top's outer
  channel rows are 5.78 um. The five channel clusters therefore went to the
  port band, up to 78 um from their sites, and 1,945 top cells lay beyond
  30 um of a whole cluster (worst 102.3 um). With rows taken only within a
  few rows of the site, and six or eight rows where four don't fit, 96 cells
  were still beyond (worst 32.35 um): legalization had spread cluster c11
  over 14 um of height among the channel's cells.
- The partition met its bound only narrowly, 24.35 of 25 um, for the same
  reason.
- Each try was judged at global route before detailed routing. The first
  partition try, with 17 sites, stopped there with one track of overflow on
  M4 at (22.8, 88.4) um in the crowded north-west corner, which the stage
  does not accept. With the sites planned again the overflow was 0, setup at
  SS +12.7 ps and hold at FF +7.3 ps after the repair on the global route,
  and the placement estimate's overflow fell from 7 tracks in release 1.0.1
  to 6.

The planner also had a fault: at the start of each LEF after the first it
took a site's size for the last cell of the previous file, so it counted
2.06 um2 for a partition cluster instead of 2.17 um2. With the right size
the amount needs 16 partition clusters, not 17, and two partition sites
2.16 um apart in the SRAM channel showed that the cover needed the 10 um
spacing too. The top's clusters lost one NOR2 each, so that its spares and
ties stay under 3% of its area (2.98% before, 2.86% after).

2 Run 29: compact clusters
==========================

Each cluster is now placed on legal sites between the taps, inside the free
stretch of each row, and kept there (FIRM), so that detailed placement moves
the other cells aside. A cluster takes about 4 x 1 um. At global route the
partition then had no overflow, setup at SS +11.7 ps and hold at FF +4.8 ps
after repair, and its worst setup paths were the table-write data inputs
into ``u_table_write`` (``twr_data[101]``, 700 ps of input budget) and
``key_ready``. Detailed routing and the ECO
stage closed setup at +16.7 ps and hold at +6.9 ps, and the top routed with
+120.8 ps and +5.0 ps. The distance to the
farthest cell of the nearest whole cluster then fell as follows.

============================== ================ ================
Worst own cell                 Partition        Top
============================== ================ ================
Run 28, placed by legalization 24.35 um         32.35 um (FAIL)
Run 29, kept in place          21.79 um         27.73 um
Bound                          25 um            30 um
============================== ================ ================

3 Run 30: sign-off of both levels
=================================

Both levels were signed off on the layouts of run 29 (commit 697c806) with
``--record``, and the project's own checks were run on them. The table
sets the figures beside release 1.0.1's (runs 24 and 25). Hold is at FF
and setup at SS, in ps. The partition budget is the tightest port figure
of the budget check, with the clock spread of the four copies charged.

================================== ================== ================== =======
Figure                             Release 1.0.1      Run 30             Change
================================== ================== ================== =======
Partition setup, sign-off          +23.3              +20.3              -3.0
Partition hold at FF, sign-off     +6.3               +7.0               +0.7
Top setup, sign-off                +117.4             +122.1             +4.7
Top hold at FF, sign-off           +5.7               +3.9               -1.8
Flat setup, func at SS             +83.1              +88.2              +5.1
Flat hold at FF, both modes        +6.9               +5.4               -1.5
Flat setup, shift at SS            +592.0             +598.5             +6.5
Tightest partition budget at FF    4.7 (key_data      6.2 (scan_in[4],   +1.5
                                   [233], both modes) shift mode)
Summed drop, VDD at the partitions 1.66%              1.68%
Partition cells / area, um2        12,559 / 2,217.9   14,161 / 2,327.5
  without spares and ties                             13,281 / 2,266.1
Top own cells / area, um2          24,187 / 3,171.2   23,557 / 3,109.2
  without spares and ties                             22,309 / 3,018.6
Partition starting utilization     52.8%              54.5% with spares
Partition placed utilization       57.2%              58.9%, 57.2%
                                                      without spares
Partition final, over its rows     61.7%              64.7%, 63.0%
                                                      without spares
Top final, over its rows           39.9%              39.1%, 37.9%
                                                      without spares
Power at TT, partition / top, mW   19.84 / 127.56     20.01 / 128.32
================================== ================== ================== =======

The starting utilization is the scan netlist's area over the frozen core
less the SRAMs and halos (3,616.4 um2), as the floorplan check gives it,
with the spares and ties added (1,909.7 and 61.4 um2). It is a figure, not a
target: the requirements' 53% is held by the frozen netlist, and the
floorplan check still passes on it at 52.8%. The placed utilization is the
flow's figure after detailed placement. The final figures are standard-cell
area over the row area (3,596.0 um2 in the partition and 7,954.3 um2 at the
top).

The own checks passed on these layouts: the four-state reset check, scan
shift and capture of all 40 chains, with the partition's 32 spare flops
named off the chains (scan check ``scan_spares``), the targets, flat
timing in both modes at SS, FF and TT, the budget check, the summed drop,
the top view's check (7,094 figures within 10 ps at SS and FF) and the
spare check of both levels. The top has no scan check of its own besides
the shift and capture simulation. Its chains are stitched before the spares
go in, and the spare check holds the SE and SI pins of its 52 spare flops on
tie cells, so they can't be on a chain. The partition's sign-off run ended SIGNOFF PASS
with 29 checks. The top's ended SIGNOFF FAIL on one planted fault: the slow
key bus scaled only the wires from ``u_part0``'s pins to the first repeater,
which are short in the new layout, so flat setup fell only to +68.5 ps. The
fault now slows every net of the bus through the repeaters to the spine
(1,567 nets), and flat setup then fails by 2,945 ps. The top's fault check
was run again on its own and passed (``build/signoff_top_faults``).

Hold at FF lost at most 1.8 ps (the top's sign-off), within the 5 ps that
would need a cause. The tightest partition budget gained 1.5 ps and moved
from the key outputs (``key_data[233]`` of ``u_part3``) to the scan and
tuple inputs of ``u_part0`` (``scan_in[4]`` at 6.2 ps in shift mode and
6.7 ps in the functional mode, ``tuple_data[32]`` at 8.4 and 8.9 ps),
which the top pads in its port band. The key outputs' closest figure is now
9.2 ps (``key_data[140]``). An earlier version of this record gave that
output figure as the tightest of all; the budget report
(``build/budgets/budget_check.rpt``) lists every group, and its smallest
minimum figure is the one above.

The partition's cell area grew by 109.6 um2: 61.4 um2 of spares and ties
and 48.2 um2 of other cells, nearly all hold buffers (HB1xp67 from 1,616 to
2,420, HB4xp67 from 130 to 19). The clusters held in place moved the
surrounding logic aside, the clock tree was built again with 32 more sinks,
and hold repair at FF took more but smaller buffers. The top's own area fell
by 62 um2, with 1,838 fewer buffers after its rebuilt repair.

4 Spare flops on the clock tree
===============================

The 32 spare flops of the partition and the 52 of the top hang on leaves of
the ``clk`` tree. The partition's tree has 267 buffers against 243 in
release 1.0.1, and the top's 204 against 236, since each tree is built
afresh around the moved cells. In the partition's sign-off power analysis
(``build/signoff/kgen_partition/power/instances.tsv``, workload activity
at TT), each spare flop takes 1.22 uW, all of it the clock pin's internal
power, and the 32 together 39.1 uW: 1.6% of the 2.50 mW of the partition's
standard cells and 0.2% of its 20.0 mW with the SRAMs. The 52 spare flops of
the top take 63.6 uW, 1.9% of its own cells' 3.27 mW. The 608 tie cells of
the partition add 1 nW of leakage together.

5 Not run
=========

No metal-only change was made on these layouts, so the steps of the
integration notes (section 12.3) are a plan and were not tried here.
