.. ===========================================================================
.. release_notes.rst: releases of Falster-KGEN
.. ===========================================================================

###########################
Falster-KGEN release notes
###########################

A release of the block is named by the commit at which it was built and
signed off. The repository carries no release tags, so the commit named in
each section is the reference. Run numbers refer to the runs table
(``runs/runs.rst``).

1 Release 1.0
=============

1.1 Signed off
--------------

Release 1.0 is commit 7490cf2. Both levels give SIGNOFF PASS on the layouts
of commit 16a063d, which later commits of the release left unchanged. The
runs that signed it off are listed below.

===================== ========= ============= =================================
Part                  Run       Started at    Result
===================== ========= ============= =================================
``kgen_partition``    18        2d69c0b       SIGNOFF PASS, 29 checks, setup
                                              +23.3 ps, hold +6.3 ps at FF
``kgen_top``          19        f49207a       SIGNOFF PASS, 31 checks, setup
                                              +117.4 ps, hold +5.7 ps at FF
release bars          none      d9b24b8       SIGNOFF PASS, 30 and 32 checks,
                                              lock and record included
``make signoff``      20        2cb358b       both levels SIGNOFF PASS, every
                                              own check passing, 68 min 44 s
hand-off, exit run    21        d9b24b8       33 files, flat timing from the
                                              hand-off folder passing
===================== ========= ============= =================================

The project's own checks passed on the same layouts: the four-state reset
check, scan shift and capture of all 40 chains, the targets, flat timing in
both modes at SS, FF and TT (func setup +83.1 ps, hold +6.9 ps at FF), the
partition budget check, the summed drop (VDD 1.66%) and the top view's check
against flat timing.

1.2 Open at release
-------------------

The items below were open or weak at release 1.0. None was a sign-off miss.

- Mutant survivors in the next-header map (top 29 of 30, partition 26 of 30),
  because each entry was written once to keep the bench under 40 s. Four
  older partition survivors (3, 17, 29 and 99) were judged unreachable by
  legal traffic from a reading of the RTL, which was not shown.
- The budget check did not charge the spread of the top's insertion across
  the four partition copies (about 8 ps at FF) against the hold budgets,
  whose closest figure was 9.7 ps.
- The summed drop did not check that the partition's report was of the
  layout that the top instantiates.
- SRAM paths rest on typical-only timing views, and power was measured at TT
  only.
- The strip is 4.34:1 with the port band, against "about 4.5:1".
- The installed OpenROAD can't read the router's final databases, so the
  hand-off carries DEF as well.
- The planted faults and the clock gate's local model stood in ``tests/``
  beside the other folders, not in ``tests/cases``.

1.3 How it was built
--------------------

The build record of release 1.0 does not come from one commit. ``make
signoff`` (run 20) was started in a fresh clone at commit 2cb358b with an
empty build folder, on 8 threads. Before the top's sign-off run began the
clone was brought forward to commit 9049445, and before the project's own
checks to commit d9b24b8. The commits in between change only ``runs/`` and
the summed drop's script, so no layout input differed, and both levels'
DEFs came out with the same checksums as the working build's. The release
bars (``signoff run --release``) were run on the working build's layouts at
commit d9b24b8, not in that clone. The continuous-integration target passed
in another fresh clone at d9b24b8 with an empty home folder (9 passed,
0 failed, 7 min 21 s).
