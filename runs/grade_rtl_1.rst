.. ===========================================================================
.. grade_rtl_1.rst: runs 40 to 44, the 1.25 GHz grade's partition RTL
.. ===========================================================================

###########################################################
Runs 40 to 44: the 1.25 GHz grade's partition RTL at 0.8 ns
###########################################################

These runs judged the grade's partition RTL at placement and global route
before the grade had its own settings and constraints. Each synthesized the
partition with the grade's define against a copy of the partition's
functional constraints with ``clk`` at 800 ps and every port budget at 80% of
the 1.0 GHz grade's, and ran the layout stages with the 1.0 GHz grade's
settings, outline and spare sites. Setup and hold are at SS and FF with 5%
OCV, 30 ps setup and 10 ps hold uncertainty and the flow's margins. The
testbench ran at 0.8 ns in Verilator.

1 First schedule (runs 40 to 42)
================================

The first schedule registered each root and level 1 compare ahead of the
range read that it selects, behind the wrapper's capture register, so a
dependent read came three edges after the one it depends on. The range reads
fell at slot edges 2, 4, 5 and 7, and the key register at 10.

Run 40 (commit 05bcb62) placed at -74.3 ps at SS, on the exact-match
compare from the capture register to the contexts. After the clock tree and
repair it stood at +1.0 ps setup and +4.0 ps hold at FF, with 62.9% of the
free area used, and global routing left an overflow of 2.

Run 41 (05bcb62 with the source leaf counted a cycle after its compare, a
change that was not committed alone) placed at -205.3 ps on the same
compare. Repair left 82 slew violations, among them 534 ps on one phase net
of the sequencer: its loads were the address gates of the prefix SRAM at
x = 18 um and of the exact-match SRAM at x = 56 um, 40 um apart, and repair
rebuffered it into a chain that still missed the 320 ps limit. The read
selects of each SRAM are now registered beside it (commit c346dae), which
moves the prefix and exact-match reads to edges 2 and 3.

Run 42 (commit c346dae) placed at +27.9 ps and reached +0.7 ps setup after
the tree, with -0.8 ps hold at FF and 104 slew violations on scan enable
pins. Global routing left an overflow of 2. The bench passed 11 of 12 runs
with a key latency of 13 cycles. ``test=test_boundary`` failed for two
reasons:

- It waits 12 edges after acceptance and reads the PHY's test-mode fold at
  the result ports before edge 13, so it needs the key at the PHY pins by
  edge 11.
- Its model gives each range compare in test mode the fold of the SRAM
  inputs of the access that follows its read, which is what a compare
  behind the capture register sees when reads fall on consecutive edges.
  The first schedule's compares saw other folds. A bench run of the working
  tree before commit c622b8b, with the second schedule's latency but the
  capture register in the compare's place in test mode, still found 44 of
  288 keys wrong.

The first failure, with the bench's lines::

    [1939.950 ns] ERROR test mode: tag 0000 from pipeline 0 shows result_valid 0000 data
    00000000000000000000, expected 0010 ee805b976e161ee2d70e

2 Second schedule (run 43)
==========================

The second schedule compares the row as it leaves the range SRAM and
registers the boundaries passed with the child block. The count is taken in
the next cycle, in front of the SRAM address. A dependent read again comes
two edges after the one it depends on, and the four range reads fall on the
consecutive edges 2 to 5, with the key register at 8. In test mode the
compare sees the fold of the macro's inputs in the same cycle, which is what
the 1.0 GHz grade's compare sees behind the capture register one cycle
later (specification, section 13).

Run 43 (commit c622b8b) went through detailed routing and the ECO stage.
The synthesized netlist has 8,956 cells and 4,007 registers, against 9,130
and 4,123 in run 42. The bench passed 12 of 12 runs at 0.8 ns, with a key
latency of 11 cycles, a result latency of 2 and 312.5 Mkeys/s per partition.
The 1.0 GHz grade's netlists stayed byte-identical (partition b1e2c141...,
top e85d2075...).

The runs compare as follows.

=================================== ========== ========== ========== ==========
Figure                              Run 40     Run 41     Run 42     Run 43
=================================== ========== ========== ========== ==========
Synthesized cells                   9,065      9,135      9,130      8,956
Setup at placement, ps              -74.3      -205.3     +27.9      +5.8
Setup after the tree, ps            +1.0       -4.0       +0.7       +0.2
Hold at FF after the tree, ps       +4.0       +0.9       -0.8       +3.9
Slew violations after the tree      173        82         104        2
Utilization after the tree          62.9%      65.3%      63.8%      62.1%
Overflow after global routing       2          1          2          0
Setup after routing, ps                                              +12.9
Hold at FF after routing, ps                                         +6.8
Router violations                                                    0
Key latency, cycles                 13         13         13         11
Bench runs passed at 0.8 ns         11 of 12   11 of 12   11 of 12   12 of 12
=================================== ========== ========== ========== ==========

Run 43's slow-corner setup after the tree (+0.2 ps) rose to +8.3 ps after
global routing and +12.9 ps after detailed routing, with hold at +18.3 ps
(SS), +11.3 ps (TT) and +6.8 ps (FF) and 64.5% of the free area used. The
placement's worst path at the slow corner before the tree was the
exact-match compare from the capture register to a context (+5.8 ps), and
after routing the table-write port paths at their 80% budget
(``twr_data[9]``, +12.9 ps). Runs 40 to 43 did not run
the sign-off command; the grade's own settings, constraints and spare sites
followed them.

3 SRAM delay margin (run 44)
============================

The second schedule's longest new path starts at the range SRAM's clock pin:
its row leaves the macro 218 ps after the clock at the kit's typical view,
which the constraints derate by 10% at every corner, and goes through the
compare into ``node_passed``. Run 44 timed run 43's routed database at SS
with its extracted wires, once as constrained and once with the two SRAMs'
late cell delay derated by 1.5 in place of 1.1, as a check of how far a
slower SRAM could go. It is a check of margin, not a sign-off setting.

==================================== ============= =============
Figure at SS                         SRAM x 1.1    SRAM x 1.5
==================================== ============= =============
Range SRAM to ``node_passed``, ps    +117.6        +30.4
==================================== ============= =============

On that path the SRAM's clock pin is reached 44.8 ps after the register's,
because the SRAM hangs on a leaf of the register tree (specification,
section 7). The figures rest on the typical-only SRAM view and are
estimates.
