.. ===========================================================================
.. top_views_1.rst: abstract and timing views of the top, checked flat
.. ===========================================================================

###################################################
Top views: abstract, Liberty and check against flat
###################################################

The top's own views were written from its routed database with the north
port band (die 436.00 x 100.44 um), by ``make views-top`` at commit c89ae79,
and checked by ``make check-top-view`` at commit 1d847af. The layouts were
rewritten twice while the first runs went, so the figures below come from a
copy of both levels' final files and the partition's views taken at one
moment and named to make by ``TOP_BUILD``, ``PARTITION_BUILD`` and
``VIEW_DIR``.

1 Abstract
==========

The abstract is OpenROAD's ``write_abstract_lef`` with its obstructions
replaced, as for the partition. Its content is given below.

================== ==========================================================
Item               Content
================== ==========================================================
Size               435.996 x 100.440 um
Signal pins        1,779, all on M5 at the north edge, as placed
Supply pins        47 VDD and 47 VSS straps on M9
Obstructions       M1 to M8 over the whole die; M9 everywhere but the straps
PHY column         x 203.04 to 233.04 um, y 0 to 60 um (``u_phy``)
================== ==========================================================

The writer stops unless every bump feed point of the top's drop analysis
(486 for each rail) lies on an M9 strap of its own net and none lies over
the PHY, and unless no metal of the top stands over the PHY deeper than the
PHY's own pins reach in (0.192 um). The routed top has 490 shapes within
0.048 um of the PHY's edge, all landings on its pins. The LEF header tells
the chip how to treat the column: no routing, grid or supply bump of the
chip's own may enter it on any layer, and its bump sites belong to the PHY's
lanes alone. The column is closed on M1 to M9 in the abstract, as in the
PHY's own. OpenROAD reads the LEF back with 1,781 pins and 203 obstruction
rectangles.

2 Timing views
==============

Each corner's view comes from a session with that corner alone loaded: the
kit's releases that sign-off reads, the partition's view and the PHY's view
of the corner, the top's functional SDC without its ``set_driving_cell``
lines, and the top's extracted parasitics (``final.spef``). Each holds 1,373
setup, 1,371 hold and 804 output arcs. The four views take 31 s together.

3 Check against flat timing
===========================

The chip run in OpenSTA links a netlist that holds the view alone, each pin
on a port of its name, and reads the top's port constraints: clocks,
drivers, loads, derates and the input and output delays. Flat timing reads
both routed netlists and their parasitics as ``scripts/flat_timing.tcl``
does. At every port and for each edge, the run compares the latest and
earliest arrival that meet setup and hold at an input, and the latest and
earliest arrival at an output. These do not depend on the reference pin of
the budgets, which flat timing takes from every register and the view's
session from the spine's alone. A port missing in either run, or a figure
present in one run alone, fails the check.

The tolerance is 10 ps, 1% of the core clock period. The view's tables are
read between their index points (0, 5, 10, 20 and 40 ps of slew) at the
port's own slew and load, and the chip's driver meets a lumped pin where
flat timing has the routed port net, each worth up to about 2 ps here. The
view is also written by the router's timer, which takes some cell arcs a
few picoseconds apart from OpenSTA (see below).

The first comparisons failed in three ways, each diagnosed and mended as
follows.

- Outputs differed by -31 to -34 ps for setup and +30 to +34 ps for hold.
  The view's delay arcs are written without the 5% derate, while its setup
  and hold tables carry it. The chip run now keeps the SDC's derates, which
  then act on the arcs alone. A chip must likewise derate the view's cell
  delays and put no check derate on it.
- ``rst_n`` and ``presetn`` differed by +357 and +180 ps at SS. The top
  bounds them by 1 ns from the port with ``-ignore_clock_latency``, which a
  view cannot hold; its arc on each is the synchronizer's own recovery check
  against the clock at the pin, insertion included. Applied to the view at
  the chip, the bound is optimistic by about the insertion. Both runs now
  lift that bound and time these ports by the recovery check, where they
  agree within 0.5 ps. A chip must not apply the top's bound to the view.
- A flat run that read a layout rewritten in the middle of it differed from
  the view by 60 to 70 ps at every port. The check now fails when the
  layout's sums change while it runs.

The worst differences on the copied layout are given below in ps, as view
minus flat. A positive figure at an input's hold and at an output's setup
is pessimistic, as is a negative one at an input's setup and an output's
hold.

==============  ======  =====================  =====================
Figure          Count   SS                     FF
==============  ======  =====================  =====================
input setup     2,744   -1.74 to +0.62         -0.53 to +0.57
input hold      2,742   -0.55 to +9.42         -0.20 to +5.30
output setup      804   +0.87 to +2.29         +0.75 to +1.44
output hold       804   -0.19 to +0.66         +0.05 to +0.61
==============  ======  =====================  =====================

The +9.42 ps is the rising hold of ``apb_penable``. On its binding path the
router's timer takes the falling arc of an ``OAI22xp33`` 5.6 ps faster than
OpenSTA does (17.7 against 23.3 ps), so the view asks for a later arrival
than flat timing, which is the safe side. Before the two fixes above, on
the layout without the band, the check read +382 ps at ``rst_n`` and 1,636
figures beyond 5 ps at SS.

``scan_en`` and ``test_mode`` have no paths in the functional mode, and
``rst_n`` and ``presetn`` no hold, in both runs (14 figures).

4 Faults planted
================

Each planted fault below was seen to fail; none is committed.

======================================================  =============================================
Fault                                                   Result
======================================================  =============================================
SS view, late rising arc of ``result0_valid`` +20 ps    FAIL, +22.30 ps at ``result0_valid``
SS view, pin ``tuple0_valid`` renamed                   FAIL, 2 figures missing (one in each run)
Power sources, one VDD feed point moved 3 um            LEF writer stops, 1 feed point off the straps
Top database with an M7 strap over the PHY              LEF writer stops, metal over the PHY on VDD
======================================================  =============================================

The planted view is passed as ``CHECK_VIEW_LIB`` to
``make check-top-view-ss``.

5 Run times
===========

The views take 31 s, each flat session of the check 1.5 minutes and 1.2 GB
on one thread, and each chip run 15 s, so a check of both corners takes
3.7 minutes and a repeat on the same layout 30 s.

6 Not checked
=============

The TT view is written but not compared, and the views cover the functional
mode alone. The check's flat figures come from its own flat session, on the
same netlists, parasitics and SDC as flat timing, because the flat timing
reports give the worst paths and not a figure at every port. The final
databases (``final.odb``) are written by the router, whose schema revision
(0.139) the installed OpenROAD (0.129) cannot read, so the hand-off folder
carries each level's DEF beside it. The views are to be written again on the
final layouts.
