.. ===========================================================================
.. table_write_resets.rst: table writes across both resets, new layouts
.. ===========================================================================

##############################################################################
Runs 70 to 79: table writes across both resets, and every level laid out again
##############################################################################

Two faults of table writes under resets were mended in the RTL (commit
8170dd8). The APB reset cleared the staged table, index and data on the
edge that cleared the request, while the synchronized request could still
launch a write that captured them, so prefix row 0 was written with zero.
A core reset during a broadcast made the partitions whose slot had not come
drop the write, and an APB reset then cleared the request, so the
partitions kept different tables. The clk domain now takes each write from
a launch copy that loads only as the request rises and that the APB reset
leaves alone, and a partition carries out a write that it has taken even
when a reset comes before the write's slot (interface description, sections
6.2, 6.3 and 7.2; specification, sections 3.3 and 4.3).

The change reaches the spine and the partition, so every level was laid out
again from its own stages. The 1.0 GHz top no longer rebuilds release 1.1's
top with release 1.2's metal-only change (commit a7479ed), and the strip
levels place their pins from release 1.2's lists. All runs were made in
fresh clones beside the repository, with build folders under
``/var/cache``.

1 Bench run ``twr_resets`` (run 79)
===================================

The new run (commit 0916b32) makes 16 trials in which TWR_CMD is written
while ``clk`` is in reset and ``presetn`` follows, with the spine's first
edge out of reset swept from clk edge -2 to 5 around the ``pclk`` edge that
clears the registers, and 48 trials in which both resets come while a
broadcast lies between two partitions' write slots. After each trial,
check tuples on all four pipelines read both roots, prefix row 0 and the
other rows. On the RTL of ac84391 it fails in both grades, and on the
mended RTL it passes in both grades and in the four-state simulator.

==================== ================ ========== ===========================
RTL, grade           Verdict          Errors     First error
==================== ================ ========== ===========================
ac84391, 1.0 GHz     BENCH FAIL       24         trial with the spine out of
                                                 reset at clk edge 1 of the
                                                 clear: all four partitions
                                                 show neither root
ac84391, 1.25 GHz    BENCH FAIL       12         the same, at edge 1
8170dd8, 1.0 GHz     BENCH PASS       0          16 trials: 10 staged, 6 old;
                                                 48 trials: 40 staged, 8 old
8170dd8, 1.25 GHz    BENCH PASS       0          the same counts
==================== ================ ========== ===========================

The sign-off command takes at most twelve runs in a design's bench. The
second sign-off attempt failed the design check on every level with "13
runs (at most 12)", so the run now stands in each sign-off configuration as
an extra bench with the same top and files (commit d949747), which coverage
and mutants run.

2 Partition routing (run 70)
============================

With the changed slot sequencer, synthesis maps the partition differently
throughout (8,915 cells against 8,914, most gates of other kinds). The
1.0 GHz partition's global routing then left an overflow of 69 in the first
sign-off attempt, in horizontal gcells at x 35 to 38 um, where the west
half's wires turn into the band above the exact-match SRAM. The same flow
with ac84391's slot sequencer routes clean, so neither the pin list nor the
stages were the cause. Settings were tried at global route only:

================================================ =========== ===============
Setting                                          Overflow    Setup after GR
================================================ =========== ===============
as committed (mouth density 40%)                 69          n/a
route adjustment of M2 0.15                      45          n/a
place density 0.58                               69          placement
                                                             unchanged
mouths 9 um deep                                 1,348       n/a
mouth density 30%, M2 0.20, 0.15 or 0.10,        1 or 2      +8.9 ps
or placement's M2 share 0.25
mouth density 35% (commit d3c25d2)               0           +25.5 ps
================================================ =========== ===============

At 35% the 1.0 GHz partition routed at +32.1 ps setup after detailed
routing, and the 1.25 GHz partition at +13.1 ps (+8.7 ps with 40%).

3 First sign-off of the new layouts (runs 71 to 73)
===================================================

``make signoff`` and ``make signoff-1g25`` ran side by side at d3c25d2, then
``make signoff-2x2``. Both partitions gave SIGNOFF PASS: the 1.0 GHz one
with setup +35.1 ps and hold +6.8 ps, the 1.25 GHz one with +23.3 ps and
+7.9 ps. The tops failed:

- ``kgen_top``: faults and record. The clean design already failed the
  budget check, which two faults run: seven ``key_data`` outputs of
  ``u_part3`` were -0.6 to -3.7 ps against their ``-min 0`` at FF.
- ``kgen_top_1g25``: record alone, since the figures moved with the RTL.
- ``kgen_top_2x2``: record, and the key-hold fault of 20 ps, which caught
  nothing on the new layout.

4 Key hold at the top (run 74)
==============================

The top's repair times the key paths with the partition's views, in which
the key outputs change 16 ps later than the ``-min`` budget allows, and up
to 27 ps, so it saw the seven paths met. Two ways of giving the key
capture registers 35 ps of hold uncertainty in the flow alone were tried on
the 1.0 GHz top:

==================================== ============ ============ ==============
Where                                Hold buffers Flat hold FF Worst key
                                     added                     figure, FF
==================================== ============ ============ ==============
none (run 71)                        n/a          +6.1 ps      -3.7 ps
every stage from the clock tree      3,217        -1.2 ps      passes
                                                  (scan_in)
ECO round alone, scan inputs left    853          +6.3 ps      +12.9 ps
out of its hold (commit ade61d3)
==================================== ============ ============ ==============

The second way also padded the registers' scan inputs, and the changed
placement left a spine scan input 1.2 ps short in flat timing. The third
is committed. With it the budget check passes on all three tops (worst key
figures at FF +12.9, +20.6 and +22.7 ps for the 1.0 GHz, 1.25 GHz and
near-square tops). The key-hold faults were set to catch on these layouts:
25 ps at the 1.0 GHz top (78 figures beyond it at FF, 60 within on their
own clock), 30 ps at the 1.25 GHz top as before (57 and 51), and 25 ps at
the near-square top (22 and 6).

5 Proofs (run 78)
=================

The mutant miters and the 1.25 GHz schedule proofs assumed that a reset
drops a waiting write, and every proof failed on the new RTL. With the
harnesses brought to the new rule (commit 1bc1f8c), ``make -f
formal/formal.mk -j4 formal formal-controls formal-control-3-1g25
formal-observe-1g25 formal-schedule-controls`` at f6cb4c8 passed all 20
steps in 11 min 45 s at low priority beside a sign-off run.

6 Sign-off runs that recorded the figures (runs 75 to 77)
=========================================================

A second attempt at f6cb4c8 failed the design check on both partitions (13
bench runs, section 1) and was stopped. At d949747, ``make signoff
SIGNOFF_FLAGS=--record`` and ``make signoff-1g25 SIGNOFF_FLAGS=--record``
ran side by side in the clone of runs 71 to 73, whose partition layouts
were already final, and then ``make signoff-2x2 SIGNOFF_FLAGS=--record``.
Each exited 0 after 42 min 14 s, 42 min 35 s and about 25 min. Every level
gave SIGNOFF PASS, the record check being not applicable in a recording
run, and every own check passed. The figures were committed in
``runs/signoff.csv`` (b797003 and f8a38c4).

=================== ======= ========= ======= ===== ======== ============
Level               Checks  Setup SS  Hold FF Cells Power    Mutants
=================== ======= ========= ======= ===== ======== ============
kgen_partition      29 PASS +35.1 ps  +6.8 ps 8,915 19.9 mW  27/30, 19/20
kgen_top            31 PASS +127.2 ps +6.6 ps 9,253 128.0 mW 30/30, 19/20
kgen_partition_1g25 29 PASS +23.3 ps  +7.9 ps 8,981 24.7 mW  29/30, 20/20
kgen_top_1g25       31 PASS +37.4 ps  +7.3 ps 9,261 159.0 mW 30/30, 19/20
kgen_top_2x2        31 PASS +106.6 ps +7.8 ps 9,253 127.6 mW 30/30, 19/20
=================== ======= ========= ======= ===== ======== ============

The own checks gave the figures below (flat timing at SS for setup and at
FF for hold, functional mode; the summed VDD drop of the partitions' pins;
the budget check's tightest figure).

============ ============ ============ ============ ============ ==============
Variant      Flat setup   Flat hold    Shift setup  Summed drop  Tightest budget
============ ============ ============ ============ ============ ==============
1.0 GHz      +62.0 ps     +6.3 ps      +633.9 ps    1.66 %       9.0 ps, FF
1.25 GHz     +33.4 ps     +8.0 ps      +378.4 ps    2.07 %       7.4 ps, FF
near-square  +62.0 ps     +8.1 ps      +591.9 ps    1.65 %       13.6 ps, FF
============ ============ ============ ============ ============ ==============

The 1.25 GHz top's setup fell from +103.0 ps (run 72) to +37.4 ps with the
key hold pads of section 4, which lengthen the key paths into the spine. The
near-square top's copies' clock pins now spread by 1.2 ps at SS, against
20.0 ps in release 2.1.

The control mutant ``~request`` stuck at 1 in the launch copy's load
(number 108, 105 at 1.25 GHz) survives at every top. The term is redundant:
the request is high only while busy is 1, and no TWR_CMD is accepted while
busy, so the load condition is the same with and without it. It is
counted as a survivor, and no proof was made.

The pictures in ``runs/`` (layouts and spares of every level) were drawn
from this build.

7 Final sign-off (runs 80 to 82)
================================

With the recorded figures committed, a fresh clone at b797003 with an
empty build folder ran ``make signoff`` (run 80) and ``make signoff-1g25``
(run 81) side by side. Both exited 0, after 42 min 39 s and 44 min 10 s,
with SIGNOFF PASS on all four strip levels, record included (30 checks at
each partition, 32 at each top), and every own check passing: the
four-state reset check, scan shift and capture of all 40 chains, targets,
flat timing, budgets, summed drop, top view, spares and outline. Every
figure equals that of runs 75 and 76.

The same clone, brought to 98c0c54, whose changes are the near-square
top's recorded figures and documents, then ran ``make signoff-2x2`` (run
82). It exited 0 after 30 min 35 s with SIGNOFF PASS on ``kgen_top_2x2``
(32 checks, record included), every own check passing, the floorplan check
36 of 36 at both stages among them, and every figure equal to run 77's.

The continuous-integration entry point passed 11 of 11 in a fresh clone at
f8a38c4 with an empty home folder, in 6 min 44 s.

The command's summary of each level in runs 80 to 82 is kept in
``runs/signoff_resets_kgen_partition.txt``, ``_kgen_top.txt``,
``_kgen_partition_1g25.txt``, ``_kgen_top_1g25.txt`` and
``_kgen_top_2x2.txt``.
