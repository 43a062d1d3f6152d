.. ===========================================================================
.. exit_run_1.rst: flat timing of both levels from the hand-off folder
.. ===========================================================================

###############################################
Exit run: flat timing from the hand-off folder
###############################################

``make handoff`` gathered both levels into ``build/handoff`` with its
manifest, and ``make exit-run`` timed them flat from that folder alone (make
rules of commits e7d2f8a to afe14a8, flat timing of commit 650dc2b). The
layouts are those of the view check in ``top_views_1.rst``: the top with its
north port band, copied at one moment with the partition's final files and
views. They are not the final layouts, and the run is to be repeated on
those.

1 Hand-off folder
=================

The folder holds the files below for each level, with the PHY's views
(``macros/lookaside_phy``) and the partition budget check's report. The
manifest gives each file's size, SHA-256 and source, the commit and whether
the tree was clean, and compares the sums in the layouts' stamps with the
commit. The SRAMs (``fakeram_256x64``, ``fakeram_256x128``) are named there
with the sums of their kit LEF and Liberty and are not copied.

====================  =====================================================
Item                  Files of each level
====================  =====================================================
GDS                   ``LEVEL.gds``
LEF abstract          ``LEVEL.lef``
Liberty               ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
Netlist               ``LEVEL.v``
SPEF                  ``LEVEL.spef``, one extraction for every corner
SDC                   ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
Database              ``LEVEL.odb`` and ``LEVEL.def`` of the final stage
====================  =====================================================

ASAP7 has one set of extraction rules, so each level has one SPEF. The
partition's is the extraction that its views were written from. The folder
takes 342 MB and is written in 7 s.

2 Results
=========

The exit run first checks the folder against its own sums, then runs the
flat timing script with every input pointed into the folder. A trace of the
files that one session opened showed the folder, the kit's Liberty files,
the sign-off command's SDC helper that the constraints source, and the
script, and nothing else. The slack of each session is given below in ps.

======  ======  =========  =========  ================
Mode    Corner  Setup WNS  Hold WNS   Failing ends
======  ======  =========  =========  ================
func    SS      +122.1     +26.1      0
func    FF                 +6.2       0
func    TT                 +16.4      0
shift   SS      +550.2     +26.1      0
shift   FF                 +6.2       0
shift   TT                 +16.4      0
======  ======  =========  =========  ================

TNS is 0 in every session, and the run ends ``PASS flat timing of both
levels``. The six sessions took 9.2 minutes on four threads each, one at a
time, beside other work on the machine.

3 What went wrong first
=======================

The first exit run read a folder that was written again while it ran, and
its FF session stopped on an error in the flat timing script of that time.
Its results were thrown away, the folder was written once more and left
alone, and the run was repeated whole. ``make exit-run`` now refuses a
folder whose files no longer match its sums.

4 Not checked
=============

The tree was not clean when the folder was written, since other work stood
uncommitted in it; the manifest lists those files. The folder was made from
copied layouts, so the manifest's stamp comparison covers the synthesis and
view stamps only. The final databases need the router to read them, and
their DEFs stand beside them for other tools.
