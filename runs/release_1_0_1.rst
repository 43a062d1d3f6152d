.. ===========================================================================
.. release_1_0_1.rst: release 1.0.1 built and signed off from one commit
.. ===========================================================================

##########################################################
Runs 24 to 27: release 1.0.1 from one commit
##########################################################

Release 1.0.1 is commit cfde9e4. It was cloned fresh beside the repository's
usual place, with a new, empty build folder, and every run below was made in
that clone at that commit. The clone was never brought forward.

1 make signoff (run 24)
=======================

``make signoff`` started at 04:17:50 UTC and ended with exit status 0 after
74 min 13 s. The flow ran on 8 threads (the ECO stage on 4), and each
sign-off run on 8. It synthesized both levels, laid them out through the ECO
stage to GDS, ran the sign-off command on the partition and then on the top,
and ran the project's own checks. The results are listed below.

============================== ===============================================
Part                           Result
============================== ===============================================
``kgen_partition`` sign-off    SIGNOFF PASS, 30 checks, lock and record (19 of
                               19) included
``kgen_top`` sign-off          SIGNOFF PASS, 32 checks, lock and record (20 of
                               20) included, 5 of 5 faults
four-state reset check         1 passed
scan shift and capture         8 and 40 chains shift, 8 and 40 capture
targets                        5 of 5 at each level
flat timing                    func SS +83.1 / +33.3, FF +6.9, TT +18.1;
                               shift SS +592.0 / +33.3, FF +6.9, TT +18.1
budget check, spread charged   every partition port within its budgets; the
                               tightest is ``key_data[233]`` at 4.7 ps at FF
summed drop                    partition GDS b15b637322ac in both runs; VDD
                               1.66%, VSS 1.32%
top view against flat timing   7,094 figures within 10 ps at SS and at FF
============================== ===============================================

The verdict lines of both sign-off runs, and of the release bars of run 25,
are in ``runs/signoff_release_kgen_partition.txt`` and
``runs/signoff_release_kgen_top.txt``.

Both levels' final DEFs have the same SHA-256 as those of run 20 and of the
working build, so the layouts are those of commit 16a063d. Every recorded
figure of ``runs/signoff.csv`` came out equal. The pictures that ``make
pictures-top`` drew from this build are byte for byte the committed
``runs/kgen_top_layout.png`` and ``runs/kgen_top_band.png``.

The mutant draws of this run are given below.

================== ============= ============= ==============================
Level              All modules   Control logic Survivors
================== ============= ============= ==============================
``kgen_top``       30 of 30      20 of 20      none
``kgen_partition`` 27 of 30      19 of 20      3, 17, 29 and 99
================== ============= ============= ==============================

The next-header survivors of release 1.0 (top mutant 10, partition mutants
6 and 102) are caught by the new ``table_limits`` passes. The four partition
survivors are the four that ``formal/`` proves unobservable (run 26).
Coverage is 100% of lines and branches at both levels. The top's bench check
gave no note of exceeding its 40 s.

2 Release bars (run 25)
=======================

After run 24, ``signoff run signoff/NAME.toml --release -j 7 --out
build/release/NAME`` ran on both levels side by side in the same clone, on
the layouts of run 24. Both passed, as listed below.

================== ========================================= ============
Level              Verdict                                   Time
================== ========================================= ============
``kgen_partition`` SIGNOFF PASS, 30 checks; not applicable:  23 min 46 s
                   frozen, antenna, rebuilt, levels
``kgen_top``       SIGNOFF PASS, 32 checks; not applicable:  48 min 33 s
                   frozen, antenna
================== ========================================= ============

Every figure equalled that of run 24, record included, and neither bench
check gave a note of exceeding 40 s.

3 Mutant proofs (run 26)
========================

``make -j 4 formal formal-controls`` ran in the same clone beside run 24 and
ended with exit status 0 after 18 min 21 s. Each proof is a closed
k-induction.

================== ============================================= ==========
Target             Result                                        Time
================== ============================================= ==========
reach              a tuple accepted at step 3 and a table write  56 s
                   completed at step 7 under the assumptions
mutant 3           proved                                        569 s
mutant 17          proved                                        1,100 s
mutant 29          proved                                        1,098 s
mutant 99          proved                                        512 s
controls 3, 17, 99 each fails as it must, and differs at the     22 to 73 s
                   pins in its trace run                         a run
================== ============================================= ==========

4 Hand-off and exit run (run 27)
================================

``make handoff exit-run`` followed the release bars in the same clone and
took 9 min 33 s. It wrote the 33 files of the hand-off folder (332 MB) with a
manifest that names commit cfde9e4 and finds the tree clean. The top view's
check against flat timing passed with 7,094 figures within 10 ps at SS and
FF, and flat timing from the hand-off folder alone passed in both modes at
SS, FF and TT with the figures of run 24 (func setup +83.1 ps, hold +6.9 ps
at FF).

5 Continuous integration
========================

``.ci/run`` ran in another fresh clone at commit cfde9e4 with an empty home
folder, beside run 24, and passed: 9 passed, 0 failed, in 8 min 55 s.

6 After the release commit
==========================

The commits after cfde9e4 add this record and the release's figures to the
documents, and change one input of the mutant proofs: the harness reads the
simulator's clock gate model in place of an identical copy of its own
(commit c51295f). ``make formal formal-controls`` passed again at that commit
in the working tree, in 24 min 38 s with four jobs beside the release bars.
No input of ``make signoff`` changed. ``.ci/run`` passed again in a fresh
clone at commit 8717950 with an empty home folder (9 passed, 0 failed,
8 min 54 s).
