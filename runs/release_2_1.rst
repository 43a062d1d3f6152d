.. ===========================================================================
.. release_2_1.rst: release 2.1, the near-square top beside both strips
.. ===========================================================================

##########################################################################
Runs 64 to 69: release 2.1, the near-square top beside both strips
##########################################################################

Release 2.1 is commit 67e2f5c. It holds three variants: the 1.0 GHz strip,
which builds release 1.2 (commit 09edc8e), the 1.25 GHz strip of release
2.0 (commit f0eedaa), and the near-square top ``kgen_top_2x2``
(specification, section 14), which places the 1.0 GHz strip's partition
unchanged. All runs below were made at that commit in one fresh clone,
beside the repository's usual place so that the sign-off command's lock
check finds the locked files, with a new, empty build folder. One driver
script ran the steps in order and was started once, and the clone was never
brought forward. The continuous integration ran in another fresh clone at
the same commit.

An earlier attempt at commit 251e66c was stopped after 12 minutes, before
any result, when the working build's sign-off of the near-square top (run
62) showed that the level had no row in ``runs/signoff.csv`` and that one
fault's copy lacked a file. Commit d4555a6 mended both (run 63).

1 Both strips' make targets (runs 64 and 65)
============================================

``make phy-views`` ran first, in under a second. ``make signoff`` (the
1.0 GHz strip, run 64) and ``make signoff-1g25`` (run 65) then started at
03:38:07 UTC side by side, each with the flow on 8 threads and each
sign-off run with 8 jobs, and the proofs (section 4) started a minute later
at low priority. Both ended with exit status 0: ``make signoff`` after
68 min 54 s and ``make signoff-1g25`` after 71 min 45 s.

Each synthesized its levels, laid them out to their final stages, streamed
the GDS, ran the sign-off command on the partition and then on the top, and
ran the project's own checks. Run 64 also rebuilt release 1.1's top from
release 1.1's RTL and made release 1.2's metal-only change on it. The
results are listed below. Every verdict, item count and figure equals that
of release 2.0 (runs 52 and 53).

=============================== ============================= =============================
Part                            1.0 GHz strip (run 64)        1.25 GHz strip (run 65)
=============================== ============================= =============================
partition sign-off              SIGNOFF PASS, 30 checks,      SIGNOFF PASS, 30 checks,
                                lock, record 19 of 19,        lock, record 19 of 19,
                                faults 5 of 5                 faults 5 of 5
top sign-off                    SIGNOFF PASS, 33 checks,      SIGNOFF PASS, 32 checks,
                                frozen 7 of 7, equiv 6 of 6,  equiv 6 of 6, levels 1 of 1,
                                levels 1 of 1, faults 6 of 6, faults 5 of 5, record 20
                                record 20 of 20               of 20
partition setup, hold at FF     +20.3 ps, +7.0 ps             +11.0 ps, +6.6 ps
top setup, hold at FF           +122.1 ps, +3.9 ps            +75.9 ps, +6.6 ps
power at TT, top and partition  128.32 mW, 20.01 mW           159.32 mW, 24.82 mW
own checks                      reset, scan of 8 and 40       reset, scan of 8 and 40
                                chains, targets 5 and 5, flat chains, targets 5 and 5, flat
                                timing, budgets, drop, view   timing, budgets, drop, view
                                check, spares 9 and 13        check, spares 9 and 10,
                                                              outline 11 of 11
flat func SS setup, hold        +88.2 ps, +31.7 ps            +71.3 ps, +27.5 ps
flat hold FF, TT                +5.4 ps, +14.4 ps             +5.4 ps, +16.1 ps
flat shift SS setup             +596.8 ps                     +352.1 ps
top view against flat timing    within 1.50 ps at SS, 1.01 ps within 1.95 ps at SS, 1.23 ps
                                at FF (7,094 figures)         at FF (7,094 figures)
=============================== ============================= =============================

2 The near-square top (run 66)
==============================

``make signoff-2x2`` started at 04:49:52 UTC, when runs 64 and 65 had
ended, and ended with exit status 0 after 58 min 52 s. It found the 1.0 GHz
partition's sign-off of run 64 passing, ran no partition stage, laid the
near-square top out from floorplan to GDS in about 2 minutes on 8 threads,
ran the sign-off command on it with 8 jobs, and ran the project's own
checks. The results are listed below.

====================================== ==============================================
Part                                   Result
====================================== ==============================================
top sign-off                           SIGNOFF PASS, 32 checks, lock 3 of 3, record
                                       20 of 20, equiv 6 of 6, levels 1 of 1, faults
                                       6 of 6, DRC and LVS clean; not applicable:
                                       frozen, antenna
setup, hold at FF                      +91.6 ps, +5.7 ps
latency, throughput                    key 10 and result 2 cycles, 250 Mkeys/s
power at TT                            128.03 mW, each partition 20.01 mW
die, cells                             48,339 um2; 2,762.3 um2 of own cells
four-state reset check                 1 passed
scan shift and capture                 8 and 40 chains, each way
targets                                5 of 5 at each level; SLVT 6.5% of the top's
                                       cells, 2.2% flat
flat func SS setup, hold               +88.2 ps, +29.3 ps
flat hold FF, TT                       +5.3 ps, +13.8 ps
flat shift SS setup                    +571.6 ps
budget check, spread charged           0 of 3,144 and 3,148 port figures beyond
                                       budget; spread 17.5 and 20.0 ps at SS
summed drop, VDD and VSS               1.66% and 1.61%
top view against flat timing           within 4.54 ps at SS and 4.22 ps at FF
                                       (7,094 figures)
spare check                            9 of 9 and 10 of 10; 1.56% and 2.72% of
                                       2,242.3 um2, 27.94 um of 30
outline and pins                       11 of 11 against its own lists
floorplan check                        36 of 36 on the grid and placed stages
====================================== ==============================================

The level's netlist, DEF, parasitics, GDS and top views of this run equal
those of the working build of runs 60 to 63 byte for byte. Their SHA-256
sums begin as below.

======================================== ================
File                                     SHA-256
======================================== ================
``kgen_top_2x2/final.def``               08f591bf2ae06427
``kgen_top_2x2/final.v``                 084b0d11251d371a
``kgen_top_2x2/final.spef``              be127f5c4d4ff6f5
``kgen_top_2x2/final.gds``               17e9bef69741bb11
``top_views_2x2/kgen_top.lef``           2d2c06329d09a69a
``top_views_2x2/kgen_top_ss.lib``        c58c9521b847462f
``top_views_2x2/kgen_top_ff.lib``        c24b9a43e1adf77a
======================================== ================

3 Release bars (run 67)
=======================

``signoff run signoff/NAME.toml --release -j 8 --out build/release/NAME``
ran on each level in the same clone, on the layouts of runs 64 to 66, two
at a time: the partitions' and the 1.25 GHz top's beside ``make
signoff-2x2``, then the near-square top's and the 1.0 GHz top's. All five
passed, as listed below, with the report's ``release`` flag set in each.

========================= ========================================= ============
Level                     Verdict                                   Time
========================= ========================================= ============
``kgen_partition``        SIGNOFF PASS, 30 checks; not applicable:  17 min 37 s
                          frozen, antenna, rebuilt, levels
``kgen_partition_1g25``   SIGNOFF PASS, 30 checks; not applicable:  16 min 5 s
                          frozen, antenna, rebuilt, levels
``kgen_top``              SIGNOFF PASS, 33 checks; not applicable:  32 min 45 s
                          antenna
``kgen_top_1g25``         SIGNOFF PASS, 32 checks; not applicable:  32 min 33 s
                          frozen, antenna
``kgen_top_2x2``          SIGNOFF PASS, 32 checks; not applicable:  36 min 4 s
                          frozen, antenna
========================= ========================================= ============

The mutant draws gave release 2.0's survivors: 3, 17, 29 and 99 in
``kgen_partition`` (90% caught), 3 and 28 in ``kgen_partition_1g25``
(93.3%), 14 in ``kgen_top_1g25`` (96.7%), and none in ``kgen_top`` or
``kgen_top_2x2`` (30 of 30 and 20 of 20 each).

4 Proofs (run 68)
=================

``nice -n 10 make -k -j 4 formal formal-controls formal-control-3-1g25
formal-schedule-controls formal-observe-1g25`` ran in the same clone from
03:39:07 to 04:23:38 UTC (44 min 31 s, at low priority beside runs 64 and
65), and all 20 steps passed: the four surviving partition mutants of the
1.0 GHz strip (3, 17, 29 and 99) and the 1.25 GHz strip's mutant 3 proved
unobservable by k-induction, the reach covers reached at steps 3 and 7,
each control failing as it must with a trace that differs at the pins, the
1.25 GHz slot schedule proved with both covers reached at step 17 and both
controls failing at step 15, and the 1.25 GHz mutants 28 and 14 shown
observable at ``output_key_data``, at step 21. The longest proof, mutant
17, took 41 min 53 s.

5 Sums, hand-offs and exit runs (run 69)
========================================

Once runs 64 to 66 and the bars of both strips' levels had ended, the
sums checks, the three hand-offs and their exit runs ran in the same clone
from 05:57:55 UTC, one make at a time and the exit runs side by side, while
the last two release bars ran; the driver script ran them again at its end,
with the same results. Each sums check first built the files that it
compares, the top's views among them, which release 2.0's run had to take
from the hand-off:

::

    24 of 24 files of build as in release 1.2
    PASS release 1.2 sums
    20 of 20 files of build as in release 2.0 at 1.25 GHz
    PASS release 2.0 sums at 1.25 GHz

``make handoff``, ``make handoff-1g25`` and ``make handoff-2x2`` took 36 to
42 s each, since the views and their checks stood from the own checks.
Each folder (``build/handoff``, ``build/handoff_1g25``,
``build/handoff_2x2``) holds 35 files, and each manifest names commit
67e2f5c with a clean tree. ``make exit-run``, ``make exit-run-1g25`` and
``make exit-run-2x2`` each checked its folder against its sums and timed
both levels flat from it alone in about 8 minutes, with the flat figures
of sections 1 and 2 in every session.

The near-square top's routed picture and spare picture, drawn from the
release build with ``make GRADE=2x2 build/pics_2x2/kgen_top_routed_small.png
build/pics_2x2/kgen_top_spares.png``, are byte-identical to
``runs/kgen_top_2x2_layout.png`` and ``runs/kgen_top_2x2_spares.png``,
which were drawn from the working build. The verdict lines and figures of
each level's run, with the verdict of its release bars, are in
``runs/signoff_release_2_1_kgen_*.txt``.

6 Continuous integration
========================

``.ci/run`` ran in another fresh clone at commit 67e2f5c with an empty home
folder and only the tool paths in its environment, at the lowest priority
beside runs 64 and 65: 11 passed, 0 failed, in 32 min 44 s, the near-square
top's early check on its synthesized netlist among them. At commit 251e66c,
with the same steps and the machine otherwise idle, it had passed 11 of 11
in 11 min 21 s. It ran again in a fresh clone at commit 20a1fce, after this
record and the documents had landed: 11 passed, 0 failed, in 10 min 23 s.
