.. ===========================================================================
.. release_1_1.rst: release 1.1 built and signed off from one commit
.. ===========================================================================

##########################################################
Runs 31 to 34: release 1.1 from one commit
##########################################################

Release 1.1 is commit 9e06751, which adds spare cells to both levels
(``runs/spares_1.rst``). It was cloned fresh beside the repository's usual
place, with a new, empty build folder, and every run below was made in that
clone at that commit. The clone was never brought forward.

1 make signoff (run 31)
=======================

``make signoff`` started at 09:04:36 UTC and ended with exit status 0 after
72 min 27 s. The flow ran on 8 threads (the ECO stage on 4), and each
sign-off run on 8. It synthesized both levels, laid them out through the
spare-cell and ECO stages to GDS, ran the sign-off command on the partition
and then on the top, and ran the project's own checks. The results are
listed below.

============================== ===============================================
Part                           Result
============================== ===============================================
``kgen_partition`` sign-off    SIGNOFF PASS, 30 checks, lock and record (19 of
                               19) included, 5 of 5 faults
``kgen_top`` sign-off          SIGNOFF PASS, 32 checks, lock and record (20 of
                               20) included, 5 of 5 faults
four-state reset check         1 passed
scan shift and capture         8 and 40 chains shift, 8 and 40 capture
targets                        5 of 5 at each level
flat timing                    func SS +88.2 / +31.7, FF +5.4, TT +14.5;
                               shift SS +598.5 / +31.7, FF +5.4, TT +14.5
budget check, spread charged   every partition port within its budgets; the
                               tightest is ``scan_in[4]`` of ``u_part0`` at
                               6.2 ps at FF in shift mode, 6.7 ps in func
summed drop                    partition GDS fac8f17b1a69 in both runs; VDD
                               1.68%, VSS 1.33%
top view against flat timing   7,094 figures within 10 ps at SS and at FF
spare check                    9 of 9 in the partition, 10 of 10 at the top;
                               worst cells 21.79 and 27.73 um from a whole
                               cluster
============================== ===============================================

The verdict lines of both sign-off runs, and of the release bars of run 32,
are in ``runs/signoff_release_1_1_kgen_partition.txt`` and
``runs/signoff_release_1_1_kgen_top.txt``. The spare-cell maps that this
build wrote are committed as ``runs/spare_map_kgen_partition.tsv`` and
``runs/spare_map_kgen_top.tsv``.

Both levels' final DEFs have the same SHA-256 as those of the working build
that was signed off in run 30, and every recorded figure of
``runs/signoff.csv`` came out equal. The pictures in ``runs/`` were drawn
from this build (``make pictures-spares`` and the routed pictures of each
level). The mutant draws are those of release 1.0.1: the top catches 30 of
30 and 20 of 20, the partition 27 of 30 and 19 of 20, with survivors 3, 17,
29 and 99. Coverage is 100% of lines and branches at both levels. Neither
bench check gave a note of exceeding its 40 s.

2 Release bars (run 32)
=======================

After run 31, ``signoff run signoff/NAME.toml --release --out
build/release/NAME`` ran on both levels side by side in the same clone, on
the layouts of run 31, the partition with 4 jobs and the top with 7, while
the mutant proofs of run 33 ran beside them. Both passed, as listed below.

================== ========================================= ============
Level              Verdict                                   Time
================== ========================================= ============
``kgen_partition`` SIGNOFF PASS, 30 checks; not applicable:  30 min 36 s
                   frozen, antenna, rebuilt, levels
``kgen_top``       SIGNOFF PASS, 32 checks; not applicable:  38 min 13 s
                   frozen, antenna
================== ========================================= ============

Every figure equalled that of run 31, record included, and neither bench
check gave a note of exceeding 40 s.

3 Mutant proofs (run 33)
========================

``make -j 4 formal formal-controls`` ran in the same clone after run 31,
beside the release bars, and ended with exit status 0 after 18 min 11 s.
Each proof is a closed k-induction. The proofs read the RTL alone, which
release 1.1 leaves as it was.

================== ============================================= ==========
Target             Result                                        Time
================== ============================================= ==========
reach              a tuple accepted at step 3 and a table write
                   completed at step 7 under the assumptions
mutant 3           proved                                        541 s
mutant 17          proved                                        1,090 s
mutant 29          proved                                        1,082 s
mutant 99          proved                                        478 s
controls 3, 17, 99 each fails as it must, and differs at the
                   pins in its trace run
================== ============================================= ==========

4 Hand-off and exit run (run 34)
================================

``make handoff exit-run`` followed the release bars in the same clone and
took 9 min 4 s. It wrote the 35 files of the hand-off folder (331 MB) with a
manifest that names commit 9e06751 and finds the tree clean; the two
spare-cell maps are among them, named as such. The top view's check against
flat timing passed with 7,094 figures within 10 ps at SS and FF, and flat
timing from the hand-off folder alone passed in both modes at SS, FF and TT
with the figures of run 31 (func setup +88.2 ps, hold +5.4 ps at FF).

5 Continuous integration
========================

``.ci/run`` ran in another fresh clone at commit 9e06751 with an empty home
folder, beside run 31, and passed: 9 passed, 0 failed, in 8 min 3 s.
