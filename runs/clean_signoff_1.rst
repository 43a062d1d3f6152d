.. ===========================================================================
.. clean_signoff_1.rst: make signoff from an empty build folder
.. ===========================================================================

###################################################
Run 20: make signoff from an empty build folder
###################################################

``make signoff`` was run in a fresh clone with an empty build folder,
started at commit 2cb358b. Before the top's sign-off run began, the clone
was brought forward to commit 9049445, which adds the top's recorded
figures, and before the project's own checks to commit d9b24b8, which
corrects the summed drop's supply. The commits in between change only
``runs/`` and ``scripts/ir_levels.tcl``, so no layout input differs from the
closing commit. The run took 68 min 44 s on 8 threads.

Both levels were synthesized, laid out through the ECO stage and signed off,
and the project's own checks followed. Every part passed, as listed below.

============================== =============================================
Part                           Result
============================== =============================================
``kgen_partition`` sign-off    SIGNOFF PASS, 29 checks; record 19 of 19
``kgen_top`` sign-off          SIGNOFF PASS, 31 checks; record 20 of 20
four-state reset check         1 passed
scan shift and capture         8 and 40 chains shift, 8 and 40 capture
targets                        5 of 5 at each level
flat timing                    func SS +83.1 / +33.3, FF +6.9, TT +18.1;
                               shift SS +592.0 / +33.3, FF +6.9, TT +18.1
budget check                   every partition port within its budgets
summed drop                    within 3.0% on every rail
top view against flat timing   7,094 figures within 10 ps at SS and at FF
============================== =============================================

The layouts equal those of the working build. Both levels' final DEFs have
the same SHA-256, and every recorded figure of ``runs/signoff.csv`` came out
equal to its last digit. The lock check found no locked copy to compare
with in the clone and says so (not applicable); it passes in the working
tree.

The worst figure of the view check is ``apb_penable`` hold at SS, 9.33 ps
later in the view than flat, on the safe side.

Not run here: the sign-off command's release bars (``--release``) and the
CI target. The release bars were run on the working build's identical
layouts at commit d9b24b8 and gave SIGNOFF PASS at both levels,
``kgen_partition`` with 30 checks and ``kgen_top`` with 32, lock and record
included. The CI target passed in another fresh clone at the same commit
(9 passed, 0 failed, 7 min 21 s).
