.. ===========================================================================
.. exit_run_2.rst: hand-off and exit run of the closing layouts
.. ===========================================================================

####################################################
Run 21: hand-off and exit run of the closing layouts
####################################################

After ``make signoff`` of run 20, ``make handoff exit-run`` ran in the same
clone at commit d9b24b8 and took 8 min 20 s. ``make handoff`` wrote the top's
abstract and its Liberty at SS, TT and FF, checked the Liberty against flat
timing, and copied both levels' views into ``build/handoff``. That made 33
files, 332 MB, with a manifest that found the tree clean and every layout
stamp's inputs as committed. The abstract is 435.996 x 100.440 um with 1,779
signal pins on M5 and obstructions on M1 to M9, and 486 bump feed points per
rail lie on its 47 M9 supply straps of each net.

The exit run checks the folder against its own sums and then times both
levels flat from the folder alone. The worst slack of each session is given
below in ps. No session had a failing endpoint.

====== ========= ========= ========= =========
Mode   Setup SS  Hold SS   Hold FF   Hold TT
====== ========= ========= ========= =========
func   +83.1     +33.3     +6.9      +18.1
shift  +592.0    +33.3     +6.9      +18.1
====== ========= ========= ========= =========

These equal the flat timing of the build folder (runs 16 and 20). The
view check found the worst difference at ``apb_penable`` hold at SS,
+9.33 ps on the safe side, and at FF +1.58 ps (``apb_pwdata[27]`` hold).
