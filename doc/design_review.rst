.. ===========================================================================
.. design_review.rst: review findings on the plan and their fixes
.. ===========================================================================

##########################
Falster-KGEN design review
##########################

The plan was reviewed before design work, given only the requirements and the
plan, by reviews that worked concrete cases through it. A second review of the
plan added cases S1 to S4. The plan of the 1.25 GHz grade had a review of its
own, with cases G1 to G5, and the grade's testbench runs added G6 (section 5).
The plan of the near-square outline was reviewed in the same way, with cases
T1 to T3 (section 6).
Each finding below gives the failing case, its severity, the fix in the
specification, and the test or run that covers it. Bench runs are named by
their plusargs.

1 First review
==============

The findings of the first review are listed below.

==== ============================================ ======== ========================================= ==========================
ID   Failing case                                 Severity Fix                                       Covered by
==== ============================================ ======== ========================================= ==========================
R1   ``tuple_ready`` high during a core reset     high     ``tuple_ready`` from a register cleared   ``test=core_reset``,
     accepts a tuple every cycle, each lost; an            in reset and set a stated number of       ``test=apb_reset``
     APB write in the first cycle after                    cycles after; ``apb_pready`` low while
     ``presetn`` rises completes into registers            the ``pclk`` domain is in reset
     still in reset
R2   Back-to-back tuples queue in contexts; the   high     accept only at an edge where a slot can   ``test=latency``
     fourth key reaches the PHY after 19 cycles,           start; ready one cycle in four; latency
     over the bound of 14                                  10 cycles
R3   A table write overtakes a key that waits     medium   no key waits for a slot, so "accepted     ``test=twr_race``
     for its slot, so the key sees the new                 before the write's slot sees the old
     table although accepted first                         table" holds exactly; order between
                                                           TWR_CMD and completion is free
R4   Three SRAMs and two channels need 74.2 um    high     range SRAM R0 at the east edge,           partition floorplan run
     in a 48 um half                                       exact-match SRAM MY across one 12 um      and its floorplan check
                                                           channel, prefix SRAM at the south of
                                                           the west half
R5   One feed point per PHY supply edge drops     high     M8/M9 landing straps along each PHY       top-level IR-drop run
     60 to 90 mV against 14 to 17 mV                       supply edge, fed every 10 um, via stacks
                                                           to every PHY pin stripe
R6   Single-point bumps every 50 um read about    medium   bumps as feed points under a 16 um pad;   IR-drop runs of both
     2.7% of drop at the top                               3% split as 0.5% partition and 2.5% top   levels and their sum
R7   "PSLVERR while ``clk`` is in reset" needs a  high     dropped; a command written in a core      ``test=cmd_in_core_reset``,
     crossing that the plan lacks                          reset stays busy and is done after it     crossings check
R8   A clock-gated valid bit starting at X keeps  medium   valid bits, counters and state machines   four-state reset check
     an X enable, so reset never reaches it                never gated; gated enables include reset  (``xcheck``)
R9   The PHY test boundary leaves 224 inputs      medium   every PHY and SRAM input folds onto a     scan shift simulation,
     unobserved and X into capture registers               capture register; outputs replaced in     capture check,
                                                           ``test_mode``                             ``test=test_boundary``
R10  The spine at 60 um is 68% full where every   medium   spine widened to 72 um                    top placement run:
     bus converges                                                                                   utilization, congestion
R11  Root and level 1 compare chains with an      medium   children in aligned blocks of eight       partition placed timing
     8-bit adder for the child address                     rows; no adder                            at SS
R12  The credit loop is 6 cycles, not 5, and      low      plan corrected; ``key_credit`` gets hold  ``test=workload``,
     ``key_credit`` has the results' near-zero             buffers with the 83 result bits           ``test=credit_stall``;
     hold window                                                                                     hold at SS and FF
==== ============================================ ======== ========================================= ==========================

2 Second review
===============

The cases of the second review are listed below. Each was checked against the
design as specified before any RTL was written, so the fix is part of the
first RTL.

==== ============================================ ======== ========================================= ==========================
ID   Failing case                                 Severity Fix                                       Covered by
==== ============================================ ======== ========================================= ==========================
S1   The prefix row is address bits 119:112       high     row = low byte XOR nibble-swapped high    ``test=table_limits``
     unhashed; leading words 2001, 2401, 2601,             byte, tag = high byte; the five words
     2801 and 2a01 all select row 0x01, so the             fall in five rows
     fifth cannot be stored
S2   A synchronizer output that falls             high     two plain flops after each reset          ``test=core_reset``,
     asynchronously resets one register of a               synchronizer, so assertion is             ``test=apb_reset``
     table-write path and not the next, and                synchronous too; reset counts stated
     writes row 0 in a core reset                          from them
S3   A cleared way of code zero matches a         medium   a way with code zero is empty and never   ``test=table_limits``
     zero tag or port 0 and hides a real code              hits; the lowest hitting way wins
     (the NAT64 prefix 64:ff9b::/96)
S4   Capture paths through the PHY and SRAM test  medium   ``shift`` mode holds ``test_mode`` at 1   shift-mode timing at both
     boundaries are timed in neither mode                  and leaves ``scan_en`` free               levels
==== ============================================ ======== ========================================= ==========================

3 Review of the north port band
===============================

The north port band (specification, sections 6.3 and 10) changed the top's
outline after RTL freeze, so its plan was reviewed in the same way, given
only the requirements, the specification and the plan of the change. The
findings are listed below. Runs are numbered as in the runs table.

==== ============================================ ======== ========================================= ==========================
ID   Failing case                                 Severity Fix                                       Covered by
==== ============================================ ======== ========================================= ==========================
B1   A port buffer and hold pads in the band      high     partition budgets set from the budget     budget check (runs 12,
     take a tuple input past the partition's               check: tuple and scan inputs 600 ps,      17), partition sign-off
     500 ps budget at SS; the top's repair,                table-write 700 ps; the partition closed  (run 18)
     timed against the partition's view,                   again against them
     cannot see it (seen: 513 ps)
B2   The hold rule "no earlier than the           medium   the check takes every copy's port         flat timing in both modes
     partition's mean arrival" leaves out the              against the copy whose clock is worst,    at SS, FF and TT (run 16);
     derate on the top's insertion to the                  charging 8.2 ps of spread at FF; the      budget check with the
     partition clock pin, 5 to 8 ps                        tightest figure is then 4.7 ps            spread (run 22)
B3   The measured miss (-8.6 ps at FF) does not   medium   the top's hold repair pads the inputs     flat timing before and
     follow from the budgets alone                         in the band; flat timing confirms the     after the band (runs 11,
                                                           padding                                   13, 16)
B4   The rows' 1.08 um halo would bring cells     medium   none needed: the PHY keeps its own 4 um   top placement check in
     within 1.08 um of the PHY                             halo, which cuts its rows                 sign-off (runs 10, 19)
B5   The outline frozen at RTL freeze changes,    medium   the revision and its reason stand in the  lock check; CI floorplan
     to 4.34:1                                             specification; channels stay at 8 um,     check
                                                           since wider ones lengthen the far key
                                                           buses
B6   Band M5 straps that start on the first       low      the straps are cut back only to the M6    grid and drop checks of
     row's rail give that rail no via                      pair's lower edge, 1.0 um above the pins  the top (runs 10, 19)
B7   M5 straps shade about 18 pin columns per     low      none: the router reaches them with jogs   detailed routing, 0
     partition from a straight drop                                                                  violations (runs 10, 15)
B8   The plan's buffer size was that of BUFx3     low      figures corrected; the band holds 2,985   run 10
                                                           cells over the partitions, most of them
                                                           port buffers and repeaters
B9   The plan's port count did not add up         low      recounted from the netlist: 1,779 signal  electrical check of the
                                                           ports, every switching port buffered      top (runs 10, 19)
==== ============================================ ======== ========================================= ==========================

4 Change of release 1.2
=======================

Release 1.2 changes the APB register block after RTL freeze (specification,
section 12), and the row below gives the case that it answers and its
reason. This change had no separate review of the kind in sections 1 to 3:
the row states the case and what was run against the fix.

==== ============================================ ======== ========================================= ==========================
ID   Failing case                                 Severity Fix                                       Covered by
==== ============================================ ======== ========================================= ==========================
C1   Behind an APB bridge that drops PSLVERR, a   medium   TWR_STATUS bit 1 (refused), set by a      ``test=apb_errors`` at RTL
     TWR_CMD or TWR_DATA write refused while               TWR_CMD or TWR_DATA write refused while   and on the changed netlist
     busy is lost without trace, and the                   busy, cleared by the next accepted        (gate-level simulation);
     driver goes on as if the table write had              TWR_CMD write; KGEN_ID 0x4B470101 tells   equivalence of the changed
     been made                                             parts with the bit from those without;    layout with the changed
                                                           made in metal from the top's spares       RTL; frozen-layer check
                                                                                                     against release 1.1
==== ============================================ ======== ========================================= ==========================

5 The 1.25 GHz grade
====================

The plan of the 1.25 GHz grade (specification, section 13) was reviewed
before design work by reviewers who had no part in it. They were given the
requirements, the plan of the grade, the proposed limits of the grade's two
levels, and the specification, interface description and testbench of
release 1.2. Its findings are listed below as G1 to G5. G6 was found later,
when the grade's first schedule ran on the testbench, and it is listed with
them. The second schedule that G6 led to changed the grade's architecture,
so it was reviewed again in the same way, given the requirements, the plan
and section 13 of the specification. That review's findings are G7 to G9.

==== ============================================ ======== ========================================= ==========================
ID   Failing case                                 Severity Fix                                       Covered by
==== ============================================ ======== ========================================= ==========================
G1   Range reads collide when slots start five    high     every slot, key or write, starts on a     ``formal-schedule`` (no
     edges apart under the plan's first schedule.          free-running grid of four edges that      two range SRAM accesses
     Key A accepted at edge 0 reads at 2, 4, 5             reset clears. The grade's reads fall on   on one edge),
     and 7, and key B accepted at 5 after a pause          the consecutive edges 2 to 5, and the     ``test=workload``,
     reads at 7, 9, 10 and 12, so both read at             grid is kept                              ``test=random``, reset
     edge 7                                                                                          runs
G2   A write lands before an earlier key's last   high     the write lands at edge 2 of its write    ``formal-schedule`` (the
     read. Under the plan's first schedule, in an          slot, after the last read of every        write order of every
     idle partition, a key accepted at edge 0              earlier key and before the first read of  table), ``test=twr_race``
     reads its leaves at 5 and 7, and a write              every later one
     slot at 4 that writes one edge after its
     start writes at 5, ahead of the read at 7
G3   The latency budget has one spare cycle, not  medium   range reads at edges 2 to 5, key          ``test=latency`` at
     four. In the plan's first schedule,                   register at 8, 11 cycles against 14       0.8 ns,
     registered compares move the last range                                                         ``bench_key_latency_cycles``
     read from edge 4 to 7, the key register                                                         11 (run 43)
     from 7 to 10 and the PHY's sample to 13
     cycles
G4   The PHY is assumed to follow the faster      medium   PHY power 56.25 mW in the limits, the     top drop check with
     clock, and no check can show otherwise,               assumption stated in the release notes    56.25 mW
     because the bench's PHY model counts                  and in the README's open items
     cycles and 312.5 Mkeys/s then holds by
     construction. The proposed limits kept
     45 mW beside SRAM power scaled with the
     clock
G5   A plain register stage on the far key buses  medium   the far buses close without a stage if    top placement and flat
     loses a key after a credit stall, since the           repeaters and layers allow, and the grade timing at 0.8 ns,
     skid buffer's ready falls a cycle before              has none                                  ``test=credit_stall``
     the late key arrives
G6   The plan's first schedule fails              high     second schedule: the range compares take  ``test=test_boundary`` at
     ``test=test_boundary`` (run 42). The run              the row as it leaves the SRAM, in test    0.8 ns (run 43)
     reads the PHY's test-mode fold 12 edges               mode the fold of its inputs in that
     after acceptance and needs the key at the             cycle, with reads at edges 2 to 5 and a
     PHY pins by edge 11, against a key latency            key latency of 11
     of 13. Its model gives each range compare
     the fold of the SRAM inputs of the access
     that follows the compare's read, and the
     first schedule's compares saw another fold
G7   The specification named only the             high     none in the RTL: the walk port is a       ``test=workload`` and
     destination port as held after edge 4, yet            register loaded at edge 4 for the source  ``test=twr_race``
     the source leaf compare and the destination           leaf, and the prefix tag and exact-match  (saturating sources,
     prefix and exact-match compares run in the            port at edges 3 and 4; section 13.5 now   back-to-back keys) at
     cycle after edge 4, when the next slot may            names every operand used after edge 4     0.8 ns (run 43)
     have reloaded the stage registers. Key A at
     edge 0 would compare key B's source port
     and destination tag
G8   The period-setting path now starts at the    medium   the path's slack is marked as an          run 44: +117.6 ps as
     SRAM's 218 ps clock-to-output, which the              estimate on a typical-only view, and a    derated, +30.4 ps with
     kit gives at a typical view alone. At 1.5             run with the SRAM delay taken 1.5 times   the SRAM delay taken
     times that delay the plan's own budget for            checks the margin                         1.5 times
     wire, test mux and seven 16-bit compares
     falls from about 468 to about 377 ps
G9   "Three key cycles are left" does not hold    low      section 13.6 corrected; no register       ``test=latency`` at
     with all four pipelines saturated: a common           stage may be added on the far key buses   0.8 ns, 14 cycles with
     reset aligns their grids, their keys reach                                                      four saturating sources
     the spine together, and the PHY's merge                                                         (run 43)
     holds the last one three cycles, 14 cycles
     against the bound of 14
==== ============================================ ======== ========================================= ==========================

Three points of the review were left as they stand. The port budgets are
scaled by their share of the period, because the pipelines run on the same
clock. The top's cell ceiling bounds the synthesized netlist, which is about
9,000 cells. The fixed outline governs over the 53% starting utilization,
and the utilization that results on it is reported.

6 The near-square outline
=========================

The plan of the near-square outline (specification, section 14) was
reviewed before design work by reviewers who had no part in it. They were
given the requirements, the whole plan, the proposed limits of the level,
and the strip top's pin lists, constraints, run records and grid scripts.
The review's findings are listed below, with the runs of the level's final
layout (commit ee49230) and its sign-off that cover them.

==== ============================================ ======== ========================================= ==============================
ID   Failing case                                 Severity Fix                                       Covered by
==== ============================================ ======== ========================================= ==============================
T1   An M6 supply strap lands on the south row's  high     the strip band's rule at every            the floorplan check's query
     tuple pins. The strip's grid steps M6 straps          partition's north edge: M6 straps stop at (``make
     every 4.998 um and stops them only below the          least 1.0 um below it, a VDD and VSS pair check-floorplan-top-2x2``),
     highest partition top, so in two rows a VSS           runs 1.0 um above the south row's pins    which finds 0 of the 789 pin
     strap at 95.535 to 96.079 um overlaps the             inside the channel between the rows, and  shapes of each partition under
     south row's M5 north pins at 96.036 to                the top's M5 straps are cut back to 1.0   a supply shape, and 340 with
     96.120 um, the 676 pins on which every                um above each edge                        the strip's rule planted
     crossing wire lands. A strap over the                                                           (run 60), 0 detailed-route
     partitions' pins left 131 M6 violations in                                                      violations (run 60), sign-off
     the strip's first band (run 10)                                                                 grid and drc passed (run 62)
T2   The port order pushes the north row's tuple  high     the inner pipelines' partitions take the  global route without overflow,
     wires sideways through the band. With                 north row (``u_part1`` north-west,        and ``scripts/band_demand.py``
     ``u_part0`` north (MY, tuple pins at x 23 to          ``u_part2`` north-east) and the outer     with 92 guides on M4 and 46 on
     80 um), its 338 ports at x 1 to 45 um reach           ones the south row. The port order is     M6 in the band's worst column,
     their pins up to 45 um east, about 290 side           kept, the band's worst cut falls to 70    against 131 and 98 tracks
     by side at x 45 um, against about 210 M4 and          wires, and the south row's wires move     (run 60), 0 router violations,
     M6 tracks across the 6 um band. The east              sideways on M6 over the north partition,  pin access included
     column is the same with ``u_part3``                   where M6 is free                          (runs 60 and 62)
T3   The south row's tuple input leaves no margin high     each crossing net is driven by a strong   the budget check with the
     against the partition's fixed 600 ps. The             buffer, ``BUFx6f_ASAP7_75t_R`` at global  clock spread charged, 523.7 ps
     worst crossing net is about 100 um of M7 and          placement, under its port in the band for at SS against 600 ps (run 61),
     35 to 41 um of M6, some 24 fF and 1.7 kohm.           an input and in the channel over the      and flat setup at SS +88.2 ps
     A BUFx2 port buffer adds about 66 ps into             partition pin for an output, and its net  (run 61)
     that load, the wire about 21 ps, and with             is kept from repair buffers while repair
     the 5% derate the arrival reaches 591 to 605          may resize the driver. On the built pin
     ps                                                    plan (107 um of M7, up to 44.5 um of M6)
                                                           the arrival is about 520 ps by the same
                                                           estimate, and 553.1 ps at global
                                                           placement (run 60), whose wire estimate
                                                           takes one average layer
==== ============================================ ======== ========================================= ==============================

Points of the review that held up are these. The orientations put every
partition's key, clock, reset and table-write pins on the spine side and its
tuple and scan pins on the north edge. The outline, 233.118 x 207.360 um and
48,339 um2, lies inside the area goal of 50,000 um2 and the slot. The band's
17 rows over the partitions hold the 1,334 port buffers that stand there in
about 19% of their area. About 1,100 M7 tracks remain over each north
partition for the 338 crossing wires of the partition south of it. The
partition's
``tuple_ready`` output gains about 20 ps on its crossing, against the
117.1 ps left of its 650 ps budget in the strip (run 36). Hold on the
crossings only grows. The corridors beside the PHY, 14.0 um wide, carry the
211 key pins of each south partition that lie beside the keep-out, on about
850 free vertical tracks. The paths inside the spine get shorter, scan shift
keeps over 400 ps, the key and result latencies stay 10 and 2 cycles, and
the level's limits differ from the strip top's only in the area goal. The
wire figures of T2 and T3 rested on the kit's published layer resistance
and capacitance. On the routed layout with extracted parasitics no copy's
``tuple_ready`` used more than 537.2 ps of its 650 ps, and the closest hold
figure at a partition pin, 8.7 ps at FF, lies in the north row, on no
crossing (run 61).
