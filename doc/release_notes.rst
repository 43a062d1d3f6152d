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

1 Release 2.1
=============

1.1 Signed off
--------------

Release 2.1 is commit 67e2f5c. It adds the near-square top,
``kgen_top_2x2``, beside both strips of release 2.0, from one tree: the
strip top's synthesized netlist and the 1.0 GHz grade's partition, unchanged,
laid out in two rows of two in 233.118 x 207.360 um for a slot of at most
250 x 215 um (specification, section 14). Every run below was made at that
commit from a fresh clone with an empty build folder, which was never
brought forward (``runs/release_2_1.rst``).

The results are listed below.

========================= ========= =============================================
Part                      Run       Result
========================= ========= =============================================
``make signoff``          64        both levels of the 1.0 GHz strip SIGNOFF
                                    PASS, every own check passing, 68 min 54 s
                                    on 8 threads
``make signoff-1g25``     65        both levels of the 1.25 GHz strip SIGNOFF
                                    PASS, every own check passing, 71 min 45 s
                                    on 8 threads, beside run 64
``make signoff-2x2``      66        ``kgen_top_2x2`` SIGNOFF PASS, every own
                                    check passing, 58 min 52 s after run 64
``kgen_top_2x2``          66        SIGNOFF PASS, 32 checks, lock, record,
                                    equiv, levels and six faults included,
                                    setup +91.6 ps, hold +5.7 ps at FF
strip levels              64, 65    SIGNOFF PASS with release 2.0's checks and
                                    figures: 30, 33, 30 and 32 checks
release sums              69        24 of 24 files of the 1.0 GHz strip equal
                                    to release 1.2's, 20 of 20 of the 1.25 GHz
                                    strip to release 2.0's
release bars              67        SIGNOFF PASS on all five levels, 30, 33,
                                    30, 32 and 32 checks
proofs                    68        every mutant and schedule proof and control
                                    passing, 44 min 31 s at low priority
hand-off, exit runs       69        35 files in each variant's folder, manifests
                                    at 67e2f5c with a clean tree, flat timing
                                    from each folder passing
continuous integration    none      11 passed, 0 failed, at 251e66c (11 min
                                    21 s) and at 67e2f5c (32 min 44 s at the
                                    lowest priority beside runs 64 and 65)
========================= ========= =============================================

The own checks of the near-square top in run 66 passed: the four-state
reset check, scan shift and capture of all 40 chains, the targets (key
latency 10 cycles, result latency 2, 250 Mkeys/s, SLVT 6.5% of the top's
cells and 2.2% flat), flat timing in both modes at SS, FF and TT (func
setup +88.2 ps, hold +5.3 ps at FF and +13.8 ps at TT; shift setup
+571.6 ps), the budget check with the clock spread charged (the tuple
inputs at 523.7 ps against 600, the tightest figure 8.7 ps at FF), the
summed drop (VDD 1.66%, VSS 1.61%), the top view's check (within 4.54 ps at
SS and 4.22 ps at FF), the spare check (1.56% and 2.72%, 27.94 um of 30),
its outline and pin lists (11 of 11) and its floorplan check (36 of 36 on
each stage). Power at TT is 128.03 mW, against 128.32 mW for the strip.
The level's files of run 66 equal those of its working build (runs 60 to
63) byte for byte, so the figures and pictures of ``runs/near_square_1.rst``
hold for the release. ``signoff/pending`` was empty at release.

1.2 Changes
-----------

The changes from release 2.0 are listed below. The 1.0 GHz grade's files
are release 1.2's and the 1.25 GHz grade's release 2.0's, byte for byte
(the GDS with their time stamps set to zero), and neither grade's stage
scripts, settings, constraints, mix or sites changed.

- The level ``kgen_top_2x2`` with its own design file, sign-off
  configuration and locked limits (the strip top's, with the die area goal
  at 50,000 um2), settings (``flow/kgen_top/settings_2x2.tcl``), scripts for
  the stages that its outline changes (floorplan, grid, global placement and
  spare cells, ``flow/kgen_top/*_2x2.tcl``), spare mix and sites, bump feed
  points, outline and pin lists and build folders. Any make target with the
  suffix ``-2x2`` makes it for the level; ``make signoff-2x2`` needs the
  1.0 GHz partition signed off by ``make signoff`` first, and runs no
  partition stage.
- The floorplan: both columns and the spine with 8 um channels, an 8.1 um
  channel between the rows, a 5.9 um port band, the PHY at the spine's south
  end, and the 1,779 ports on the north edge in the strip's order, on M5
  and M7 alternately. The grid keeps its M6 straps clear of every
  partition's north edge, with an M6 pair above the south row's pins. The
  south row's 676 crossings are driven by strong buffers whose nets take no
  repair buffer (integration notes, section 16).
- Own checks of the level: its floorplan check (``make
  check-floorplan-top-2x2``, outline, channels, pins, PHY keep-out and no
  supply strap on a partition pin), its outline and pin lists (``make
  check-outline-top-2x2``), and reports of the crossings' M6 and M7 use and
  of their slew.
- The sums targets build every file that they compare in the default build
  folder, and ``make check-release-2-0-sums`` holds the 1.25 GHz grade to
  release 2.0's 20 files (``runs/release_sums_1.rst``).
- CI adds the level's early check on the synthesized netlist.
- The README is cut to about 10,700 characters, and the history moves here
  and to the run records.

1.3 Open at release
-------------------

The items below are open or weak at release 2.1. None is a sign-off miss.
The items of release 2.0 (section 2.3) and release 1.2 (section 3.3) still
hold for the strips, and those on the SRAM and PHY views and the router's
databases hold for the near-square top as well.

- The four copies' clock pins spread by 17.5 ps early and 20.0 ps late at
  SS in the near-square top, against about 10 ps in the strip, because the
  east column's pins come about 17 ps after the west column's. The budget
  check charges the spread, and every port still meets its budget, the
  tightest by 8.7 ps (hold of ``u_part1/tuple_data[319]`` at FF).
- The key-hold fault of the near-square top takes 20 ps, since the strip's
  10 ps catches nothing on its layout. The value depends on the copies'
  clock spread at FF (10.8 ps here) and must be checked on each new top
  layout.
- The near-square top's floorplan, grid, global placement and spare scripts
  repeat parts of the strip's, which stay as released because they are
  inputs of both strips' stage stamps. A release that rebuilds the strips
  may merge them.
- CI checks the near-square top only early, on its synthesized netlist. Its
  placed check needs the partition's final views, which CI does not build.

1.4 How it was built
--------------------

Release 2.1 was cloned fresh at commit 67e2f5c beside the repository, with
a new and empty build folder, and one driver script ran every step in
order. ``make phy-views`` ran first, then ``make signoff`` and ``make
signoff-1g25`` side by side with the proofs at low priority, then ``make
signoff-2x2`` beside the release bars of the strips' levels, the remaining
bars, and the sums checks, hand-offs and exit runs, each make alone. The
clone was not brought forward. The continuous-integration entry point ran
in another fresh clone at the same commit with an empty home folder.

2 Release 2.0
=============

2.1 Signed off
--------------

Release 2.0 is commit f0eedaa. It adds the 1.25 GHz grade, ``1g25``, beside
the 1.0 GHz grade of release 1.2, from one tree: the define
``KGEN_GRADE_1G25`` in the grade's design files selects the grade's RTL at
synthesis and simulation (specification, section 13). Every run below was
made at that commit from a fresh clone with an empty build folder, which
was never brought forward (``runs/release_2_0.rst``).

========================= ========= =============================================
Part                      Run       Result
========================= ========= =============================================
``make signoff``          52        both levels of the 1.0 GHz grade SIGNOFF
                                    PASS, every own check passing, 85 min 59 s
                                    on 8 threads
``make signoff-1g25``     53        both levels of the 1.25 GHz grade SIGNOFF
                                    PASS, every own check passing, 88 min 3 s
                                    on 8 threads, beside run 52
``kgen_partition``        52        SIGNOFF PASS, 30 checks, lock and record
                                    included, setup +20.3 ps, hold +7.0 ps at FF
``kgen_top``              52        SIGNOFF PASS, 33 checks, lock, record,
                                    frozen and equiv included, setup
                                    +122.1 ps, hold +3.9 ps at FF
``kgen_partition_1g25``   53        SIGNOFF PASS, 30 checks, lock and record
                                    included, setup +11.0 ps, hold +6.6 ps at FF
``kgen_top_1g25``         53        SIGNOFF PASS, 32 checks, lock, record,
                                    equiv and levels included, setup +75.9 ps,
                                    hold +6.6 ps at FF
release 1.2 sums          52        24 of 24 files of the 1.0 GHz grade equal
                                    to release 1.2's
release bars              54        SIGNOFF PASS on all four levels, 30, 33, 30
                                    and 32 checks
proofs                    55        the four partition survivors of the 1.0 GHz
                                    grade and the grade's survivor 3 proved
                                    unobservable, the slot schedule proved,
                                    every control failing as it must,
                                    20 min 36 s
hand-off, exit runs       56        35 files in each grade's folder, manifests
                                    at f0eedaa with a clean tree, flat timing
                                    from each folder passing
continuous integration    none      10 passed, 0 failed, 9 min 40 s, empty
                                    home folder, and at 12de28a after the
                                    record, 10 passed in 10 min 7 s
========================= ========= =============================================

The own checks of the 1.0 GHz grade in run 52 gave release 1.2's figures:
the four-state reset check, scan shift and capture of all 40 chains, the
targets, flat timing in both modes at SS, FF and TT (func setup +88.2 ps,
hold +5.4 ps at FF), the budget check with the clock spread charged, the
summed drop (VDD 1.68%), the top view's check against flat timing (within
1.50 ps) and the spare check of both levels with the used spares.

The own checks of the 1.25 GHz grade in run 53 passed: the four-state reset
check at 0.8 ns, scan shift and capture of the partition's 8 chains and the
top's 40, the targets (key latency 11 cycles, result latency 2, 312.5
Mkeys/s, SLVT 4.3%, 3.6% and 4.1% flat, starting utilization 52.7%), flat
timing in both modes at SS, FF and TT (func setup +71.3 ps, hold +5.4 ps at
FF and +16.1 ps at TT; shift setup +352.1 ps), the budget check with the
clock spread charged (tightest figure 2.9 ps at FF, the hold of
``tuple_data[240]``), the summed drop (VDD 2.09%), the top view's check
(within 1.95 ps at SS and 1.23 ps at FF), the spare check of both levels
(21.46 um of 25 and 27.59 um of 30), and the top's die, core, macro places
and 1,779 pins against release 1.2's. The ``levels`` check of
``kgen_top_1g25`` reads the grade's own partition.

The 1.25 GHz grade's layouts, views and GDS built in the release clone are
byte-identical to those of the working build of runs 47 to 50
(``runs/release_2_0.rst``, section 8), so the grade's figures and pictures
from that build (``runs/grade_layout_1.rst``) hold for the release.
``signoff/pending`` was empty at release.

Power at TT with the workload's activity is 159.32 mW for the 1.25 GHz
grade against 128.32 mW for the 1.0 GHz grade, and 24.82 mW against
20.01 mW for one partition.

The cell counts of both grades' layouts are listed below. The plan's
22,000 cells for a partition and 15,000 for the spine were corrected to the
measured counts after the first synthesis, since every legal
``KEY_CONTEXTS`` gave fewer (``runs/synthesis_size.rst``).

=================================== ============== ==============
Cells                               1.0 GHz grade  1.25 GHz grade
=================================== ============== ==============
partition, after synthesis          8,914          8,962
partition, placed                   14,161         13,949
partition spares and their ties     880            935
top's own, placed                   23,557         25,314
top's spares and their ties         1,248          1,296
flat design                         80,201         81,110
flat design without the spares      75,433         76,074
=================================== ============== ==============

2.2 Changes
-----------

The commits after release 1.2 add its record, correct documents and add
the 1.25 GHz grade. The changes from release 1.2 are listed below. The
1.0 GHz grade's synthesized netlists, final DEFs and netlists, views and
parasitics are byte-identical to release 1.2's, and its GDS equal release
1.2's with the writer's time stamps set to zero.

- The 1.25 GHz grade's RTL, behind ``KGEN_GRADE_1G25``, in the slot
  sequencer, the range search, the prefix and exact-match lookups, the
  context store, the 256x128 SRAM wrapper and the SRAM capture
  (specification, section 13). The range compares take the SRAM row as it
  leaves the macro and register the boundaries passed, so a dependent read
  comes two edges after the one it depends on. The four range reads of a
  key fall at edges 2 to 5 of its slot, every slot starts on a free-running
  grid of four edges that reset clears, and a table write lands at the
  second edge of its write slot. The grade's RTL was frozen at commit
  c87be0f (specification, section 13.9).
- Latencies of the grade (interface description, integration notes
  section 15.2): key 11 cycles without contention and 14 with four
  saturating sources, result 2 cycles, ``twr_done`` 3 cycles at the
  earliest, 312.5 Mkeys/s per partition. ``tupleN_ready`` is 1 only in a
  cycle that ends at a slot edge.
- The grade's design files, sign-off configurations, constraints of both
  modes (port budgets scaled to 0.8 ns: tuple inputs 360 ps, outputs
  400 ps), layout settings by stage, pin lists from release 1.2's final
  DEFs, spare sites planned on the grade's own top, and hand-off folder
  (``build/handoff_1g25``). The floorplan and stage scripts are shared
  between the grades. Any make target with the suffix ``-1g25`` makes the
  same target for the grade in its own folders (``build/kgen_partition_1g25``,
  ``build/kgen_top_1g25``, ``build/views_1g25``, ``build/handoff_1g25`` and
  so on). ``make flow-1g25`` builds both levels from their own stages, and
  the own checks of ``make signoff-1g25`` also hold the top to release
  1.2's outline and pins.
- Formal: the slot schedule proofs (no two range SRAM accesses on one
  edge; the write order for all six tables) by k-induction, with their
  controls, each of which must fail (partition proofs, section 8), the
  proof that the grade's mutant 3 is unobservable, and bounded runs that
  show the grade's mutants 28 and 14 observable (section 9 there). ``make
  formal-schedule`` runs the schedule proofs alone in seconds, ``make
  formal-observe-1g25`` the bounded runs, and ``make formal`` the mutant
  and schedule proofs together in about 40 minutes.
- The 1.0 GHz grade: ``make check-release-1-2-sums`` compares 24 files of a
  build (``SUMS_BUILD``, default ``build``) with their SHA-256 sums from a
  build of commit 09edc8e: the synthesized netlists, the final DEFs and
  netlists, the views, the parasitics and both GDS, the GDS with their time
  stamps set to zero. The top's LEF and TT view are written by ``make
  views-top`` (the top's LEF and Liberty at SS, TT and FF) or ``make
  handoff``, not by ``make signoff``. All 24 matched on the working build
  (run 49) and in release 2.0's build (run 52). The GDS writers now write
  zero time stamps.
- CI runs the locked bench on the grade's RTL at 0.8 ns.

2.3 Open at release
-------------------

The items below are open or weak at release 2.0. None is a sign-off miss.
The items of release 1.2 (section 3.3) still hold for the 1.0 GHz grade,
and those on the SRAM and PHY views, the strip and the router's databases
hold for the 1.25 GHz grade as well.

- The PHY assumption. The PHY is assumed to take one key per cycle at
  1.25 GHz, with the same credit behaviour in cycles and the same absolute
  timing figures as at 1.0 GHz, and to draw 56.25 mW. Nothing here can
  confirm it. The testbench's PHY model counts cycles, so the grade's
  312.5 Mkeys/s rests on the assumption, as do the PHY's share of the
  top's power and drop (specification, section 13.1, and design review,
  G4).
- The grade's period-setting path starts at the range SRAM's 218 ps
  clock-to-output, which the kit gives at a typical view alone. On run 43's
  layout it kept +117.6 ps as constrained and +30.4 ps with the SRAM's
  delay taken 1.5 times (run 44, and design review, G8). The margin rests
  on that view.
- With all four pipelines saturated a key takes 14 cycles, the bound
  itself, because a common reset aligns the partitions' slot grids and the
  PHY's merge holds the last key three cycles. No register stage may be
  added on the far key buses (design review, G9).
- The planted fault ``key_hold_budget_spread_1g25`` loosens the hold budget
  of the partition's key outputs by 30 ps. The budget check catches it only
  where a key figure lies beyond the loosened budget against the earliest
  copy's clock and within it on its own. That depends on how far the four
  copies' clock arrivals at FF spread (10.5 ps on the top of commit
  44b7d90, 14.1 ps on that of 6ff6c26), so the value must be checked on
  each new top layout, as the grade top's sign-off configuration says.
- The bench's ``workload`` run fails only below 250 Mkeys/s in both grades.
  The grade's 312.5 Mkeys/s is held by the sign-off goal of
  ``kgen_top_1g25`` and by the target check, not by the bench (testbench
  plan, section 5.1).
- The grade's mutant draws leave survivors 3 and 28 in the partition and 14
  at the top. Survivor 3, a next-header entry clocked on the falling edge,
  is proved unobservable at the partition's ports for the grade too.
  Survivors 28 and 14 change the source root compare and are observable. A
  bounded run (``make formal-observe-1g25``) finds the difference at the
  key port, with a root boundary and a port that the locked bench does not
  reach, so they stay listed (partition proofs, section 9).
- The bench's twelve runs took 45 s in the partition's bench check and 48 s
  in the top's in the working build, and 44 s in the partition's check of
  run 53 and in the top's release bars of run 54, against the check's 40 s,
  since a table write takes 100 clk cycles at 0.8 ns instead of 80. The
  check notes the excess and does not fail on it.
- The tightest partition budget figure of the grade is 2.9 ps at FF, the
  hold of ``tuple_data[240]``.
- The grade's starting utilization, 52.7%, is judged against 53 +- 1%
  while the outline governs.
- Power is measured at TT alone, with the workload's activity: 159.32 mW
  for the block and 24.82 mW for each partition, with 3.75 mW assumed for
  each SRAM and 56.25 mW for the PHY.

2.4 How it was built
--------------------

Release 2.0 was cloned fresh at commit f0eedaa beside the repository, with
a new and empty build folder. ``make phy-views`` ran first, then ``make
signoff`` and ``make signoff-1g25`` side by side, each with the flow on 8
threads and each sign-off run with 8 jobs. The release bars (the partitions
with 4 jobs, the tops with 7 and 6), the proofs (4 jobs), the hand-offs and
the exit runs followed in the same clone, which was not brought forward.
The continuous-integration entry point ran in another fresh clone at the
same commit with an empty home folder.

2.5 The 1.25 GHz grade before the release
-----------------------------------------

The grade's layouts were first built in the working build from the inputs
of commit c0343aa, where the partition's are those of commit 44b7d90
(run 47), and release 2.0's build gave the same files byte for byte
(run 53). The runs on the working build are recorded in
``runs/grade_layout_1.rst``.

- The first sign-off runs on these layouts (run 47) failed the partition's
  ``faults``, on a fault whose needed files lacked the placed DEF (fixed in
  commit 54b265a), and with it the top's ``levels``.
- The sign-off command then gave SIGNOFF PASS at both levels with lock and
  record (run 50): ``kgen_partition_1g25`` with 30 checks at commit 54b265a
  and ``kgen_top_1g25`` with 32 at commit aadd7bf, among them ``equiv``,
  ``levels``, ``goals`` (312.5 Mkeys/s, key latency 11, result latency 2)
  and five faults at each level.
- The project's own checks passed on the same layouts (runs 48 and 50), as
  in section 2.1, with every one of the top view's 7,094 figures within
  1.95 ps of flat timing at SS and 1.23 ps at FF, against 10 ps.
- The slot schedule proofs pass on the RTL of c87be0f, and the bench at
  0.8 ns passes 12 of 12 runs with a key latency of 11 cycles and
  312.5 Mkeys/s per partition (``runs/grade_rtl_1.rst``).
- The grade's hand-off and exit run passed on the working build, and CI
  passed in fresh clones at commits 930b13e, 392a703 and 9dcf85e.
- A trial of ``make signoff-1g25`` from an empty build in a fresh clone
  (run 51) rebuilt the partition byte for byte, and found that the grade's
  faults could not call grade targets from inside that make, which commit
  45e798f mends.

3 Release 1.2
=============

3.1 Signed off
--------------

Release 1.2 is commit 09edc8e. It makes a late functional change at the
top in metal and vias alone, from the top's spare cells, on release 1.1's
routed top, and leaves the partition as it was. Every run below was made at
that commit from a fresh clone with an empty build folder
(``runs/release_1_2.rst``).

===================== ========= =============================================
Part                  Run       Result
===================== ========= =============================================
``make signoff``      36        both levels SIGNOFF PASS, every own check
                                passing, 85 min 16 s on 8 threads
``kgen_partition``    36        SIGNOFF PASS, 30 checks, lock and record
                                included, setup +20.3 ps, hold +7.0 ps at FF
``kgen_top``          36        SIGNOFF PASS, 33 checks, lock, record,
                                frozen and equiv included, setup +122.1 ps,
                                hold +3.9 ps at FF
release bars          37        SIGNOFF PASS at both levels, 30 and 33
                                checks
mutant proofs         38        the four partition survivors proved
                                unobservable, 21 min 39 s
continuous            none      9 passed, 0 failed, 9 min 18 s, empty home folder
integration
hand-off, exit run    39        35 files with the changed top and the marked
                                spare-cell map, manifest at 09edc8e, flat
                                timing from the hand-off folder passing
===================== ========= =============================================

The own checks of run 36 passed: the four-state reset check, scan shift and
capture of all 40 chains (chain 39 with the new register), the targets,
flat timing in both modes at SS, FF and TT (func setup +88.2 ps, hold
+5.4 ps at FF), the budget check with the clock spread charged (tightest
figure 6.0 ps at FF), the summed drop of one partition GDS at both levels
(VDD 1.68%), the top view's check against flat timing, and the spare check
of both levels with the used spares. ``signoff/pending`` was empty. The
verdict lines are in ``runs/signoff_release_1_2_kgen_partition.txt`` and
``runs/signoff_release_1_2_kgen_top.txt``.

Beside release 1.1 no margin lost more than 1.7 ps, and the top's hold
stayed at +3.9 ps at FF (``runs/release_1_2.rst``, section 1.5, which
lists both releases' margins). The run record (section 2 there) shows the
spare pictures of this build: the top's 26 clusters with the 11 used
spares (``runs/kgen_top_spares.png``), the part around clusters c18 and c19
(``runs/kgen_top_spares_used.png``) and the partition's 16 clusters
(``runs/kgen_partition_spares.png``).

3.2 Changes
-----------

The changes from release 1.1 are listed below.

- TWR_STATUS bit 1, refused: set at the end of a TWR_CMD or TWR_DATA write
  refused with PSLVERR because busy is 1, not by a write refused for
  another reason, cleared at the end of the next accepted TWR_CMD write,
  reset with the ``pclk`` domain. KGEN_ID is 0x4B470101; its low byte is
  the layout revision (interface description, sections 4.2 and 4.3). The
  RTL, the interface description, the specification (section 12), the
  model and the bench change together; the bench's APB error test sets,
  holds and clears the bit as the rules say, at RTL and on the changed
  netlist. The RTL was frozen at commit a9207b7, so the change to the APB
  register block comes after the freeze, with the change request as its
  reason (specification, section 10, and design review, section 4).
- The top's layout is release 1.1's with the change made in metal and vias
  from 11 spares of clusters c18 and c19: a scan flop for the register,
  moved from a ``clk`` leaf to a ``pclk`` leaf and stitched into chain 39,
  and nine gates. No cell was added, removed, moved or resized. The change
  touched 55 nets on M1 to M7 and V1 to V6, two of them rerouted beyond
  the nets whose pins changed.
- The SDC of both modes, the outlines, the port band and every cell,
  macro, pin and partition place are those of release 1.1 (commit
  9e06751).
- The flow rebuilds release 1.1's top from release 1.1's RTL (the change's
  patch taken out of a copy of ``rtl/``), checks its DEF against release
  1.1's, and makes the change in the stages ``11_spare_eco`` and
  ``12_eco_timing``. ``make base-top`` builds that base in
  ``build/kgen_top_base``, and ``make spare-eco-top`` makes the change on
  it, routed, extracted and timed, in ``build/kgen_top``. ``make flow``
  takes both levels through the ECO stage (``eco-partition``,
  ``eco-top``) and makes the top's change.
- The top's sign-off configuration judges the change with ``[frozen]``
  against the rebuilt base and with equiv against the changed RTL; the
  spare check holds the used spares to a committed list, and a planted
  fault of that kind is among the top's faults. The spare-cell map and the
  pictures mark the used spares.
- The top's timing views are written with each input of a gate timed
  alone, as sign-off and flat timing time them; the view check's worst
  figure fell from 2.34 ps to 1.50 ps.
- The partition's layout, netlist and views are byte-identical to release
  1.1's, and its GDS differs only in its time stamps.

3.3 Open at release
-------------------

The items below are open or weak at release 1.2. None is a sign-off miss.

- Spare cells after the change. The 11 spares that release 1.2 used came
  from clusters c18 and c19, so the top's cells around them lie up to
  38.10 um from a whole unused cluster (459 cells beyond the 30 um bound).
  The spare check gives this figure and does not judge it, since the bound
  was set for the clusters as placed. The sites were planned from the
  route guides of release 1.0.1's global route, an estimate of the free
  tracks rather than the router's own figure. The spare check reads a
  netlist of one flat module, and takes a net driven by a cell named
  ``BUF*`` as the clock tree. The top has no scan check of its own besides
  the shift and capture simulations, which pass on the new chain 39.
- The change's logic uses two gates with two inputs on one net (the OAI22s
  of the error term and of the next state), as the spare mix demands. The
  router's timer takes such inputs as switching together, and sign-off's
  and the flat timer each alone. The top's views are written as the latter
  time, and the change's own timing stage (``12_eco_timing``) as the router
  does, so its figures on those paths can stand some picoseconds apart
  from sign-off's. The partition's views are written as in release 1.1,
  with the router's default.
- The read data terms of the change join release 1.1's through XOR and
  XNOR gates, which act as OR only because the terms are exclusive by
  address decode. The equivalence check proves the result, not the gates.
- The GDS writer puts its time of writing into every GDS, so a rebuilt
  partition GDS equals release 1.1's only after its time stamps are set
  back (``scripts/gds_restamp.py``).
- Hold at the top is +3.9 ps at FF, as in release 1.1. Release 1.2's
  change did not move it.
- The sign-off command's mutant draw covers the whole design at random.
  The eight hand-made mutants of the new logic are run by the bench alone
  (testbench plan, section 6), and each is caught there.
- Mutants. The bench reads every next-header entry at both values of each
  code bit, after another table's write at its index, which catches the
  next-header survivors of release 1.0. The partition's draw still leaves
  four survivors (3, 17, 29 and 99). Each is proved unobservable at the
  partition's ports under the interface's rules (``make formal``, partition
  proofs), in two-state logic from any state in which the original and the
  mutant agree, with scan shift and test mode left out. The sign-off
  command counts them as survivors all the same.
- The bench's twelve runs take 25 to 41 s together in the sign-off
  command's bench check, depending on the machine's load, against its 40 s
  (testbench plan, section 5). The check notes an excess and does not fail
  on it. It gave no such note in run 36.
- Paths into and out of the SRAMs rest on their typical-only view with a
  10% derate, and the PHY's views carry one set of figures at every
  corner. Power is measured at TT only. Of the partition's 20.0 mW, its
  three SRAMs take 17.5 mW (their Liberty power and the 3 mW each that the
  limits assume) and its standard cells 2.5 mW.
- The strip is 4.34:1 with the port band, against "about 4.5:1". Widening
  the channels to 11.75 um would restore 4.49:1 within the area goal, at
  the cost of longer far key buses. It was not done (design review, B5).
- The installed OpenROAD can't read the router's final databases (a newer
  schema), so the hand-off carries each level's DEF as well.

3.4 How it was built
--------------------

``make signoff`` was run whole in a fresh clone at commit 09edc8e, beside
the repository, with a new and empty build folder, on 8 threads, and took
85 min 16 s. The clone was not brought forward. The release bars, the mutant
proofs, and the hand-off and exit run followed in the same clone. The
continuous-integration entry point ran in another fresh clone at the same
commit with an empty home folder.

4 Release 1.1
=============

4.1 Signed off
--------------

Release 1.1 is commit 9e06751. It adds spare cells to both levels and
changes no RTL, constraint, outline, pin or macro place of release 1.0.1.
Every run below was made at that commit from a fresh clone with an empty
build folder (``runs/release_1_1.rst``).

===================== ========= =============================================
Part                  Run       Result
===================== ========= =============================================
``make signoff``      31        both levels SIGNOFF PASS, every own check
                                passing, 72 min 27 s on 8 threads
``kgen_partition``    31        SIGNOFF PASS, 30 checks, lock and record
                                included, setup +20.3 ps, hold +7.0 ps at FF
``kgen_top``          31        SIGNOFF PASS, 32 checks, lock and record
                                included, setup +122.1 ps, hold +3.9 ps at FF
release bars          32        SIGNOFF PASS at both levels, 30 and 32
                                checks
mutant proofs         33        the four partition survivors proved
                                unobservable, 18 min 11 s
continuous            none      9 passed, 0 failed, 8 min 3 s, empty home
integration                     folder
hand-off, exit run    34        35 files with both spare-cell maps,
                                manifest at 9e06751, flat timing from the
                                hand-off folder passing
===================== ========= =============================================

The own checks of run 31 passed: the four-state reset check, scan shift and
capture of all 40 chains, the targets, flat timing in both modes at SS, FF
and TT (func setup +88.2 ps, hold +5.4 ps at FF), the budget check with the
clock spread charged (tightest figure 6.2 ps at FF), the summed drop of one
partition GDS at both levels (VDD 1.68%), the top view's check against flat
timing, and the spare check of both levels.

4.2 Changes
-----------

The changes from release 1.0.1 are listed below.

- Spare cells. The flow stage ``5_spare_cells`` puts clusters of spares
  into both levels after the scan stitch on the global placement: 16 in the
  partition and 26 at the top, with NAND2, NOR2, inverters, buffers, AO21,
  OAI22, XNOR2, XOR2, scan flops and a clock gate, and one tie cell for each
  input (specification, section 11). Every own cell lies within 25 um
  (partition) or 30 um (top) of a complete cluster, and the spares take
  1.57% and 1.64% of each level's own cell area, 2.77% and 2.86% with their
  ties. Spare flops are on the ``clk`` tree and off the scan chains.
- The cluster sites come from a planner that read release 1.0.1's placement
  and global route, and are committed. ``make spare-sites`` writes them
  again from a build folder of release 1.0.1 named by ``PLAN_REFERENCE``.
- A spare-cell map of each level is written from its final DEF and checked
  against the netlist and DEF by the project's own spare check, which two
  planted faults fail. The maps are in the hand-off folder and its
  manifest, and the integration notes (section 12) give the steps of a
  metal-only change and how it is judged. ``make spare-maps`` writes both
  levels' maps in ``build/spares``, ``make check-spares`` runs the spare
  check of both levels (maps against the netlist and DEF, ties, open
  outputs, whole clusters, distance bound and amount), and ``make
  pictures-spares`` draws both levels' placement with the clusters
  outlined, and from release 1.2 on the used spares marked.
- The layouts of both levels were built again around the clusters. Hold at
  FF is +7.0 ps in the partition (+6.3 ps before), +3.9 ps at the top
  (+5.7 ps), +5.4 ps flat (+6.9 ps), and the tightest partition budget is
  6.2 ps at ``scan_in[4]`` (4.7 ps at ``key_data[233]``). The record of
  ``runs/signoff.csv`` was renewed.
- The planted slow-key-bus fault slows the whole bus through its repeaters,
  since the first wire alone no longer failed flat timing.

4.3 Open at release
-------------------

The items below are open or weak at release 1.1. None is a sign-off miss.

- No metal-only change has been made with the spares, so the steps of the
  integration notes are untried. The sites rest on an estimate of the free
  tracks from release 1.0.1's route guides.
- The top has no scan check of its own besides the shift and capture
  simulations; its spare flops are held off the chains by the spare check.
- Hold at the top is +3.9 ps at FF.
- The sign-off command counts the four proved partition mutants as
  survivors. The proofs are two-state, start from any state in which the
  original and the mutant agree, and leave out scan shift and test mode.
- The twelve bench runs take up to about 41 s together on a loaded machine,
  against the sign-off command's 40 s, which it notes without failing.
- SRAM paths rest on typical-only timing views, and power is measured at TT
  only.
- The strip is 4.34:1 with the port band, against "about 4.5:1".
- The installed OpenROAD can't read the router's final databases, so the
  hand-off carries DEF as well.

4.4 How it was built
--------------------

``make signoff`` was run whole in a fresh clone at commit 9e06751, beside
the repository, with a new and empty build folder, on 8 threads, and took
72 min 27 s. The clone was not brought forward. The release bars, the
mutant proofs, and the hand-off and exit run followed in the same clone.
The continuous-integration entry point ran in another fresh clone at the
same commit with an empty home folder.

5 Release 1.0.1
===============

5.1 Signed off
--------------

Release 1.0.1 is commit cfde9e4. It changes no layout, RTL, constraint,
floorplan or flow setting of release 1.0, and its layouts are those of
commit 16a063d, with the same DEF checksums. Every run below was made at that commit from a
fresh clone with an empty build folder (``runs/release_1_0_1.rst``).

===================== ========= =============================================
Part                  Run       Result
===================== ========= =============================================
``make signoff``      24        both levels SIGNOFF PASS, every own check
                                passing, 74 min 13 s on 8 threads
``kgen_partition``    24        SIGNOFF PASS, 30 checks, lock and record
                                included, setup +23.3 ps, hold +6.3 ps at FF
``kgen_top``          24        SIGNOFF PASS, 32 checks, lock and record
                                included, setup +117.4 ps, hold +5.7 ps at FF
release bars          25        SIGNOFF PASS at both levels, 30 and 32
                                checks
mutant proofs         26        the four partition survivors proved
                                unobservable, 18 min 21 s
continuous            none      9 passed, 0 failed, 8 min 55 s, empty home
integration                     folder
hand-off, exit run    27        33 files, manifest at cfde9e4, flat timing
                                from the hand-off folder passing
===================== ========= =============================================

The own checks of run 24 passed: the four-state reset check, scan shift and
capture of all 40 chains, the targets, flat timing in both modes at SS, FF
and TT (func setup +83.1 ps, hold +6.9 ps at FF), the budget check with the
clock spread charged (tightest figure 4.7 ps at FF), the summed drop of one
partition GDS at both levels (VDD 1.66%) and the top view's check against
flat timing.

5.2 Changes
-----------

The changes from release 1.0 are listed below.

- Bench. ``table_limits`` reads every next-header entry at both values of
  each code bit in all four partitions, each after another table's write at
  its index. Fills send each write once the last can have completed, and
  idle drivers and monitors take fewer simulator steps. The top's mutant
  draw now catches 30 of 30 and 20 of 20, the partition's 27 of 30 and 19
  of 20 (``tb/README.rst``).
- Mutant proofs. The four partition survivors (3, 17, 29 and 99) are proved
  unobservable at the partition's ports under the interface's rules by a
  miter in ``formal/`` (``make formal``).
- Budget check. Every copy's port is taken against the copy whose clock is
  worst for the check, so the spread of the top's insertion across the four
  copies is charged, and setup is judged at FF as well (run 22).
- Summed drop. The partition's report must be of the GDS that the top's run
  read (run 23).
- Test inputs moved to ``tests/cases``. Two planted faults were added, one
  for each of the two checks above.
- Release notes, and releases named by commit.

5.3 Open at release
-------------------

The items below are open or weak at release 1.0.1. None is a sign-off miss.

- The sign-off command counts the four proved partition mutants as
  survivors. The proofs are two-state, start from any state in which the
  original and the mutant agree, and leave out scan shift and test mode.
- The twelve bench runs take up to about 41 s together on a loaded machine,
  against the sign-off command's 40 s, which it notes without failing.
- SRAM paths rest on typical-only timing views, and power is measured at TT
  only.
- The strip is 4.34:1 with the port band, against "about 4.5:1".
- The installed OpenROAD can't read the router's final databases, so the
  hand-off carries DEF as well.

5.4 How it was built
--------------------

``make signoff`` was run whole in a fresh clone at commit cfde9e4, beside
the repository, with a new and empty build folder, on 8 threads, and took
74 min 13 s. The clone was not brought forward. The release bars followed in
the same clone, both levels side by side with 7 threads each, and then the
hand-off and exit run. The mutant
proofs ran in the same clone with 4 jobs, and the continuous-integration
entry point in another fresh clone at the same commit with an empty home
folder.

6 Release 1.0
=============

6.1 Signed off
--------------

Release 1.0 is commit 7490cf2. Both levels give SIGNOFF PASS on the layouts
of commit 16a063d, which later commits of the release left unchanged. The
RTL was frozen at commit a9207b7. The outline frozen with the RTL was
revised at commit ffc9602 with a north port band of 12 rows, since the
frozen strip had no row for the buffers of the ports above the partitions
(``runs/top_band_1.rst``). The runs that signed it off are listed below.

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

6.2 Open at release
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

6.3 How it was built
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
