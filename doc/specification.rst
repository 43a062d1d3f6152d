.. ===========================================================================
.. specification.rst: Falster-KGEN design specification
.. ===========================================================================

#################################
Falster-KGEN design specification
#################################

Falster-KGEN is the IPv6 classification key encoder of a router line-card
packet processor. Four ingress pipelines of 100 Gb/s each hand it flow
tuples. It compresses each tuple into a 288-bit search key for an external
TCAM, sends the keys through a lookaside PHY hard macro and returns the TCAM
answers to the pipelines. It is built in ASAP7 at 1.0 GHz as four identical
hardened partitions around a spine, and a second grade at 1.25 GHz builds
from the same tree (section 13), as does the same block in a near-square
outline (section 14). The field compression and the layered port codes
follow the paper on a TCAM-based ultra-high-speed IPv6 packet
classification engine (section 2, field encoding), and the range codes use
the feature-code view of "RFC: Range feature code for TCAM-based packet
classification" (section 3).

The ports, registers, table formats and ordering rules are defined in the
interface description. This document gives the structure behind them, the
clocks and modes, the floorplan, the clock tree, the power grid and the
budgets.

1 Levels and sizes
==================

The design has two sign-off levels. Their names are used unchanged in RTL,
constraints, flow and sign-off.

=================== ============================ ======= ================== ====== ========
Level               Instances                    Cells   Macros             Top    IR share
                                                 (plan)                     layer
=================== ============================ ======= ================== ====== ========
``kgen_partition``  ``u_part0`` to ``u_part3``   9,000   3 SRAMs            M5     0.5%
``kgen_top``        1, spine logic in            9,000   4 partitions,      M7     2.5%
                    ``kgen_spine``                       PHY macro
=================== ============================ ======= ================== ====== ========

The partition parameter ``KEY_CONTEXTS`` (planned 4, allowed 3 to 6) sets most
of the partition's size. It is chosen from the first synthesis to come
nearest the planned cell count and is never overridden at the top level.

The first synthesis at the SS corner gave the counts below (commit a9207b7,
``make synth``). Every value falls short of the planned 22,000 cells, so
``KEY_CONTEXTS`` is 6 and the planned sizes are corrected to the measured
ones: about 9,000 cells for a partition and about 9,000 for the spine, or
about 45,000 placed cells in all before scan, clock tree and repair. The
locked cell ceilings of both levels stand as they are.

============== ======== =========== ====================
KEY_CONTEXTS   Cells    Registers   SLVT share
============== ======== =========== ====================
3              6,694    3,092       0.9%
4              7,640    3,402       1.8%
5              7,978    3,712       4.6%
6              9,053    4,022       4.5%
spine          8,939    3,599       3.7%
============== ======== =========== ====================

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The design has two clocks, which are asynchronous to each other.

========= ================ ============ ==========================================
Clock     Functional       Scan shift   Registers
========= ================ ============ ==========================================
``clk``   1.0 ns           10 ns        partitions, key merge, results, PHY core
``pclk``  10 ns            10 ns        APB registers, PHY register port
========= ================ ============ ==========================================

2.2 Modes
---------

Two modes are timed and signed off.

========= =========== ============= ==================================================
Mode      ``scan_en`` ``test_mode`` Purpose
========= =========== ============= ==================================================
``func``  0           0             normal operation
``shift`` free        1             scan shift and capture, both clocks at 100 MHz
========= =========== ============= ==================================================

The ``shift`` mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, so
that shift paths and the capture paths through the SRAM and PHY test
boundaries are both timed for setup and hold.

2.3 Resets
----------

Each domain has a reset synchronizer with asynchronous assertion and a
two-flop release, followed by two plain flops. The last flop's output resets
every other register of the domain synchronously, so that both assertion and
release reach the logic on a clock edge. No ASAP7 scan flop has an
asynchronous reset, and this also keeps an asynchronous assertion from
reaching two registers of one path on different edges. The partition samples
its ``rst_n`` pin into one more register. The resulting counts are given in
the interface description (section 6).

3 Partition
===========

3.1 Units
---------

A partition contains the units below.

======================== ============================================================
Unit                     Function
======================== ============================================================
``kgen_slot_sequencer``  slot timing, ``tuple_ready``, write slots
``kgen_context_store``   ``KEY_CONTEXTS`` contexts, in-order retire, key register
``kgen_prefix_lookup``   prefix table reads and way compare for both addresses
``kgen_exact_lookup``    exact-match table reads and way compare for both ports
``kgen_range_search``    root compare in flops, two levels in the range SRAM
``kgen_nh_map``          256 x 4 next-header map in flops
``kgen_table_write``     table-write register, decode, ``twr_done``
``kgen_sram_256x64``     prefix SRAM wrapper with capture register and test boundary
``kgen_sram_256x128``    exact-match and range SRAM wrapper, the same
======================== ============================================================

3.2 Tables
----------

Each partition holds three SRAMs and two tables in flops. The row formats are
in the interface description (section 3).

============= =================== =========================================== =========
Table         Store               Organization                                Reads per
                                                                              key
============= =================== =========================================== =========
Prefix        ``fakeram_256x64``  hashed row, four ways of tag 8 and code 8   2
Exact match   ``fakeram_256x128`` rows 0 to 127 source, 128 to 255            2
                                  destination, five ways of port 16 and
                                  code 9, hashed row
Range nodes   ``fakeram_256x128`` level 1 nodes and level 2 leaves of both    4
                                  ports
Range roots   flops               per port 7 boundaries and a 5-bit block     0
Next header   flops               256 entries of 4 bits                       0
============= =================== =========================================== =========

The prefix index XORs the leading word's low byte with its nibble-swapped
high byte. Without it, the leading words 2001, 2401, 2601, 2801 and 2a01 all
fall in row 0x01, whose four ways cannot hold them. A node's eight children
occupy one aligned block of eight rows, so the child row is the block number
over the 3-bit child index and no adder sits in the compare chain.

3.3 Slots and pipeline
----------------------

The range SRAM is read four times per key, so a key occupies a slot of four
cycles and slots start at least four cycles apart. A tuple is accepted only at
an edge where its slot can start, so acceptance and slot start coincide and no
accepted key waits for a slot. The schedule of one slot is given below, with
edge 0 as the acceptance edge.

====== ============================= ========================== =====================
Edge   Range SRAM                    Prefix and exact-match     Other
                                     SRAMs
====== ============================= ========================== =====================
0                                                               tuple captured in a
                                                                free context and the
                                                                stage registers
1      source level 1 (address from  source reads               next-header code
       the root compare)
2      destination level 1           destination reads
3      source level 2 (address from                             source codes
       the level 1 compare)
4      destination level 2                                      destination codes
5                                                               source range code
6                                                               destination range
                                                                code
7                                                               key register,
                                                                ``key_valid``
====== ============================= ========================== =====================

Every SRAM output is registered in its wrapper before it is compared. The
four range reads fall on four different edges modulo 4, so the next slot's
reads never meet this slot's. A write slot writes its SRAM or flops at its
first edge after the slot start, on the edge that a key slot uses for its
source level 1 read. Because every key's reads lie inside its own slot, a key
accepted before a write's slot sees the old table and one accepted after it
sees the new one.

A write that the partition has taken is carried out even when the partition
enters reset before the write's slot, because every partition takes a
broadcast write at the same edge and some may already have written it. The
reset clears the key phases, and the waiting write then goes to the write
phase, so it writes at the second edge of the reset, when no read is left
(interface description, section 7.2). With this rule a write reaches all
four partitions or none, whatever the order of the two resets.

3.4 Contexts
------------

A key context holds a tuple's payload (tag, profile and the low 112 bits of
both addresses) and its codes from acceptance until the spine takes its key.
Contexts retire in order. Without back-pressure two contexts are busy, since
a key lives eight cycles and slots start four apart. The others absorb spine
back-pressure before ``tuple_ready`` falls for lack of a free context.

4 Spine
=======

4.1 Key merge
-------------

Each partition's key enters a two-entry skid buffer, so ``key_ready`` comes
from a register. A round-robin arbiter sends at most one key per cycle into
the PHY key register while the credit count (reset to 8) is above zero. Each
registered ``key_credit`` pulse adds one credit.

4.2 Results
-----------

``result_*`` from the PHY is registered, steered by ``result_source`` into the
pipeline's result register and driven to ``resultN_*``.

4.3 APB and table writes
------------------------

Addresses 0x000 to 0x0FF are the spine's registers and 0x800 to 0xBFF pass to
the PHY register port. A table write is staged in four data registers and
launched by the command register. The command crosses to ``clk`` by a
four-phase handshake of two synchronized bits, is broadcast to the four
partitions, and completes when all four ``twr_done`` pulses have been seen.
At the ``pclk`` edge at which the request rises, a launch copy takes the
table, index and data, and ``clk`` captures the write from that copy. The
copy loads at no other edge and the APB reset leaves it as it is, so it
holds still while the request is high and for at least a ``pclk`` cycle
after the request falls, which is longer than the synchronized request lags
the request. That qualifies the data crossing, also when an APB reset
clears the request and the registers that software sees. TWR_STATUS also
records a write refused while busy (the refused bit).

4.4 Test boundary
-----------------

In ``test_mode`` the PHY's ``key_valid`` and ``reg_sel`` are held low. Every
PHY output is replaced at its capture register and every PHY input is
observed. The 307 key-side bits fold by XOR onto the 83-bit result capture
register, the register-port inputs fold onto the register-port read capture,
and the ``key_credit`` register takes the ``key_valid`` register. Every SRAM
wrapper has the same boundary, with the SRAM's chip enable held low.

5 Crossings, scan and clock gating
==================================

5.1 Crossings
-------------

The clock-domain crossings are listed below. No other signal crosses.

================================== ================ ===================================
Crossing                           Scheme           Note
================================== ================ ===================================
``rst_n`` to ``clk``               reset            synchronizer, then two flops
``presetn`` to ``pclk``            reset            synchronizer, then two flops
handshake request, ``pclk``        synchronizer     two flops
to ``clk``
handshake acknowledge, ``clk``     synchronizer     two flops
to ``pclk``
launch copy of table, index and    qualified        loads only as the request rises,
data, ``pclk`` to ``clk``                           stable while the request is high
                                                    and a ``pclk`` cycle after
================================== ================ ===================================

5.2 Scan
--------

Scan uses SDFH flops, which have only an inverted output, so chains invert.
Chains stay within one clock domain, are at most about 600 flops long and
never end on a synchronizer's first stage. A partition has eight chains, which
reach top ports above it. The spine has seven ``clk`` chains and one
``pclk`` chain, which holds the APB registers and the launch copy.

5.3 Clock gating
----------------

ICGx1 clock gates behind the ``kgen_clock_gate`` wrapper gate the context,
table, key and result data registers, with their test enable from
``scan_en``. Valid bits, counters and state machines are never gated. A gated
register that has a reset includes the synchronized reset in its enable, so
that reset reaches it.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a strip of about 4.5:1 between the ingress pipelines to the
north and the packet buffer to the south. The partitions sit in a row, two on
each side of the spine, and the west pair is mirrored to face it.

The partition's area follows from 53% starting utilization, where
utilization is standard-cell area, with every flop counted as its scan twin,
over the core less the SRAMs and their halos. Its height H then follows from
the strip: with r = 4.5, s the spine and four channels (104 um) and A the
partition's die area, four partitions in a row give r H^2 - s H - 4 A = 0.
The first cut and the outline of the routed layouts are given below. The
top's die includes a north port band of 12 rows (section 6.3).

========================== ======================= ================================
Item                       First cut               Routed layout
========================== ======================= ================================
Die                        490 x 108 um            436.00 x 100.44 um (4.34:1)
Port band                  n/a                     12 rows, 3.24 um
Partition die              96 x 106 um             82.458 x 96.120 um
Partition core             n/a                     81.270 x 95.040 um
Starting utilization       n/a                     52.8% (1,909.7 of 3,616.4 um2)
Spine                      72 x 106 um             72 um wide
Channels                   8 um                    8 um, 12 um at most
========================== ======================= ================================

West to east the row is ``u_part0`` (MY), ``u_part1`` (MY), the spine,
``u_part2`` (R0) and ``u_part3`` (R0).

The SRAMs are 84 um tall, so the band above them is about 10 um. It carries
the east-west wiring of the partition on M2 and M4 and holds no cells.

6.2 Partition
-------------

In the partition master the spine lies to the west. Key, table-write, clock
and reset pins are on the west edge on M4, and tuple and scan pins on the
north edge on M5. The range SRAM stands R0 flush with the east edge and the
exact-match SRAM MY 12 um west of it, so both pin edges face one shared
channel that holds their compare logic. The prefix SRAM stands R0 at the
south of the west half with its pins facing west toward the key register. All
three sit on the south edge. The contexts lie under the north edge, and the
key register at the west edge.

6.3 Top
-------

The PHY sits at the spine's south end, centred, with a 4 um keep-out for
cells and no metal of the block over it. The key merge, result path, APB and
broadcast logic fill the spine above it and the corridors beside it. The far
partitions' key, table-write, clock and scan wires cross the near partitions
on M6 and M7, with repeaters in the channels.

Every port that switches has a top-level buffer. The partitions fill the
core's height up to their north pins, so the core extends 12 rows (3.24 um)
above them as a port band. Rows keep a 1.08 um halo from every partition, so
8 rows remain over each partition and 12 over the channels and the spine.
Each tuple and scan port stands on M5 straight above its partition pin, and
its buffer is placed in the band under it. The top's hold repair puts its
pads on the partition inputs in the same rows. The spine's ports are
buffered in the spine's own rows.

The band's supply is a pair of M6 straps across the die, VSS and VDD, 1.0 um
above the partition pins, with the top's M5 straps cut back to them. The
router reaches a partition's north pin on M5 from above or by a via from M6,
and an M6 strap closer to the pins than that blocks this access.

7 Clock tree
============

The top-level tree enters at the spine's north edge. It drives each
partition's clock pin ahead of the spine's registers by that partition's own
insertion, so that partition and spine registers share one mean arrival. The
PHY's 140 ps internal insertion is balanced by the tree. Its input paths then
have about 650 ps of setup slack, while hold on the 83 result bits and
``key_credit`` is near zero at both corners, so those 84 paths get hold
buffers. SRAM clock pins join the register tree. Port registers of each level
are held within 30 ps of that level's mean arrival.

8 Power grid
============

Partitions have M1 and M2 rails and M5 straps, and their supply pins are the
M5 straps. The top adds M6 and M7 straps over everything except the PHY, and
M8 and M9 for bump landings. Supply enters from bumps on a 50 um pitch for
each rail, none over the PHY, and each bump is modelled as feed points along
the straps under its 16 um pad.

The PHY draws 45 mW, about 64 mA per rail at 0.7 V, through its M6 edge pins.
One feed point per edge would drop 60 to 90 mV along 60 um of M7, against a
limit of 14 to 17 mV. So a VDD and a VSS landing strap on M8 and M9 run the
length of each PHY supply edge, fed every 10 um or closer and dropped by via
stacks to an M6 stub on every PHY pin stripe, with at most 0.44 ohm from feed
to pins per rail and edge.

The static drop limit of 3% per rail is shared as 0.5% inside a partition and
2.5% at the top, since the drops of the two levels add. The analysis assumes
3 mW per SRAM and 45 mW in the PHY.

9 Budgets
=========

9.1 Latency and throughput
--------------------------

The latency from tuple acceptance to the edge at which the PHY samples the
key is 10 cycles without contention, against 14, as broken down below.

============================================== ======== ============
Step                                           Edge     Cycles
============================================== ======== ============
tuple accepted                                 0
key register in the partition                  7        7
skid buffer in the spine                       8        1
PHY key register                               9        1
PHY samples the key                            10       1
============================================== ======== ============

A result takes 2 cycles from the PHY's pins to the north port (capture
register, pipeline result register), against 3. The four spare key cycles
allow one register stage across the near partitions if placed timing needs
it. A write delays acceptance, never an accepted key.

Each partition accepts one tuple every four cycles, 250 Mkeys/s at 1.0 GHz,
against 148.8 Mpps of minimum-size frames at 100 Gb/s. The credit loop (key
register, PHY queue, ``key_credit`` two cycles after acceptance, its register,
the counter) is 6 cycles, inside the 8 credits, so four partitions at one key
per four cycles fill the PHY's one key per cycle.

9.2 Port budgets
----------------

The top-level port budgets are the requirements': tuple inputs 450 ps,
outputs 500 ps, APB 5 ns, all after the mean clock arrival. The first
partition budgets were inputs of 500 ps on tuple pins and 400 ps on
table-write pins, and 600 ps on key outputs.

The partition budgets are now set from the budget check, which times both
levels flat and measures each partition port against a mean register clock
arrival. One hardened partition serves four copies, whose clocks reach their
registers up to 11.1 ps apart at SS and 7.8 ps at FF in release 1.1. Every
port of every copy is therefore taken against the copy whose clock is worst
for that check. An input's latest arrival is taken against the earliest of
the four mean late clock arrivals, and its earliest arrival against the
latest of the mean early ones. An output is taken the other way round. Each
budget keeps about 50 ps or more above what the top uses, because every
change of the partition moves the top's repair. The budgets were set on the
layouts of commit 16a063d (run 22 in the runs table). The figures that the
check measured on the layouts of release 1.2 (run 36) are given below in
ps, functional mode first, maximum at SS and minimum at FF.

=============================== ========== ========== ========== ==========
Partition ports                 Max budget Max used   Min budget Min used
=============================== ========== ========== ========== ==========
``tuple_valid``, ``tuple_data`` 600        499.8      0          8.1
``scan_in``                     600        488.6      0          6.0
table-write inputs              700        562.5      0          56.8
``key_ready``, ``rst_n``        550        305.6      0          57.0
``tuple_ready``, ``scan_out``   650        532.9      0          58.5
``key_valid``, ``key_data``     650        482.6      0          9.2
``twr_done``                    650        405.5      0          78.5
=============================== ========== ========== ========== ==========

In shift mode the top's ports have 3 ns, and its ``scan_en`` tree reaches the
partition pins at up to 3,681.3 ps. So ``scan_en`` and ``scan_in`` have
5,000 ps in the partition, the other inputs 4,500 ps, and every output
3,500 ps, against at most 3,049.3 ps used by the others.

With the spread charged, the tightest minimum is the scan and tuple inputs
of ``u_part0`` at FF, ``scan_in[4]`` at 6.1 ps in shift mode and 6.0 ps in
the functional mode and ``tuple_data[32]`` at 8.1 ps, which the top pads in
the port band with its hold repair, followed by the key outputs at 9.2 ps.
Release 1.1's layouts gave 6.2, 6.7 and 8.9 ps; release 1.2's change in the
spine took up to 0.8 ps of them, by a cause not traced. Flat timing judges
the same paths with each copy's own clock (run 36 in the runs table:
+5.4 ps at FF).

9.3 Longest paths
-----------------

The root compare and the level 1 compare to the next SRAM address are the
longest one-cycle paths. Each is a 16-bit magnitude compare against seven
boundaries, a count of the results and a 2:1 address select, with 50 ps of
SRAM setup after it.

10 RTL freeze
=============

The RTL is frozen at commit a9207b7, after both levels reached GDS and their
sign-off runs had been run whole. From then on an RTL change needs a reason
from a report, a review or a failing test, and coverage runs in CI. The
outline was frozen with it at commit 8b0c224, as given below.

========================== =================================================
Item                       Frozen value
========================== =================================================
Die                        436.00 x 97.20 um (4.49:1)
Partition die              82.458 x 96.120 um
Partition core             81.270 x 95.040 um
Partition utilization      53.0% at the start (1,917.0 of 3,616.4 um2)
Channels                   8 um
========================== =================================================

The partition's budgets were revised after the freeze (section 9.2), and its
netlist came out 0.4% smaller. The partition keeps the frozen core, so its
starting utilization is 52.8%, inside the 1% margin.

Release 1.2 changes the RTL of the APB register block after the freeze. Its
reason is the change request of section 12: a driver behind an APB bridge
that drops PSLVERR cannot see a write refused while busy.

The frozen top outline had no row above the partitions, so the ports that
stand over them met the partition pins with no buffer, and the sign-off
electrical check failed on 1,392 unbuffered ports. The outline was revised at
commit ffc9602 to add the north port band of section 6.3. The partitions
keep their frozen outline and place, and the die grows north by the band.

========================== =================================================
Item                       Revised value
========================== =================================================
Die                        436.00 x 100.44 um (4.34:1), 43,792 um2
Port band                  12 rows, 3.24 um, above the partitions
Partition die              82.458 x 96.120 um, unchanged
Channels                   8 um, unchanged
========================== =================================================

11 Spare cells
==============

Both levels carry clusters of unused cells, so that a late logic fix can be
made by changing metal and vias alone, with the base layers unchanged. The
clusters are placed where each level's own logic lies, in regions with free
routing tracks, and every standard cell has a complete cluster within a
stated distance.

11.1 Mix
--------

The kinds of cell come from the final netlists of release 1.0.1 (commit
cfde9e4). The table counts the uses of each kind at every drive strength
among the level's own standard cells, partition first and top level second,
and gives the count of each kind in one cluster. Each kind takes the drive
strength that the design uses most for it, and the RVT flavour of 92% of the
partition's cells.

========= ========================= ============== ================ ===== =====
Kind      Cell                      In use         Reason           Part. Top
========= ========================= ============== ================ ===== =====
``nand2`` ``NAND2x1_ASAP7_75t_R``   87 / 56        gating, decode   2     2
``nor2``  ``NOR2xp33_ASAP7_75t_R``  345 / 42       compare terms    2     1
``inv``   ``INVx1_ASAP7_75t_R``     1,396 / 2,605  polarity         2     1
``buf``   ``BUFx2_ASAP7_75t_R``     1,213 / 15,332 delay and drive  2     1
``ao21``  ``AO21x1_ASAP7_75t_R``    171 / 1        AND-OR enables   1     1
``oai22`` ``OAI22xp33_ASAP7_75t_R`` 1,645 / 1,603  OR-AND, the mux  2     2
``xnor2`` ``XNOR2xp5_ASAP7_75t_R``  160 / 113      hashes, folds    2     2
``xor2``  ``XOR2xp5_ASAP7_75t_R``   5 / 11         hashes, folds    1     1
``flop``  ``SDFHx1_ASAP7_75t_R``    4,022 / 3,595  a register       2     2
``icg``   ``ICGx1_ASAP7_75t_R``     300 / 15       a gated register 1     1
========= ========================= ============== ================ ===== =====

XNOR2 serves most XOR terms of the hashes and folds, and one XOR2 per
cluster saves an inverter where the polarity is the other one. The flop is
the design's only register cell, so a fix register can be put on a scan
chain by metal too. ``ICGx1`` is the cell behind the clock gate wrapper,
which the flow resizes where it drives many registers. The top's logic lies
along the port band and in the channels as well as in the spine, so it needs
more clusters for the distance bound than for its area, and each of its
clusters holds one NOR2, one inverter and one buffer fewer, as its logic
uses NOR2 least.

11.2 Amount
-----------

The spares of each level take between 1.5% and 3% of that level's own
placed standard-cell area in release 1.0.1, which is 2,217.9 um2 in the
partition (12,559 cells) and 3,171.2 um2 at the top (24,187 cells besides
the partitions and the PHY). The tie cells of section 11.4 are counted
once with the spares and once without, and both figures lie in that range.
The table gives the plan, from the site lists of section 11.3.

========================= ================ ================
Item                      Partition        Top
========================= ================ ================
Clusters                  16               26
Spares in a cluster       17, 2.17 um2     14, 2.00 um2
Ties in a cluster         38, 1.66 um2     34, 1.49 um2
Spares                    34.8 um2, 1.57%  51.9 um2, 1.64%
Spares and ties           61.4 um2, 2.77%  90.6 um2, 2.86%
========================= ================ ================

11.3 Spread
-----------

Every own standard cell of the partition lies within 25 um of every cell of
at least one complete cluster, and every own standard cell of the top within
30 um, both measured centre to centre and Manhattan. At the top this covers
the spine, the port band and the channels. No spare lies in the PHY's 4 um
keep-out, in a macro halo or in a hard blockage.

The sites are chosen by ``flow/spares/plan_sites.py`` from the final
placement of release 1.0.1 and from the route guides of its global route,
which give the share of routing tracks in use around each site. A site must
lie in rows, near the level's own cells, and is taken only where no other
serves if more than 75% of its tracks are used. The bound is reduced by
5 um for the cluster's own size and for legalization, and the sites are
chosen in this order:

1. The fewest sites that bring every cell within the reduced bound, found
   greedily, at the shortest reach at which their count still fits the
   amount, so that the clusters spread evenly over the logic. A site less
   than 10 um from one chosen before is taken only where no other serves.
2. Further sites, until the amount is reached, where they most shorten the
   distance from cells to their nearest cluster, weighted by free tracks and
   at least 10 um from every other cluster.

The partition needs 16 clusters for the amount, which also cover it at the
full reduced bound. The top needs 26 to cover the port band, the channels
and the spine, one more than its amount asks for.

The result is kept in ``flow/spares/sites_kgen_partition.tcl`` and
``flow/spares/sites_kgen_top.tcl``, so that the layout gives the same spares
in the same places from the same inputs. The sites are written again only if
the plan itself changes.

11.4 Connections
----------------

Every spare input has a ``TIELOx1_ASAP7_75t_R`` of its own. That is the
fanout that the flow's tie repair allows, which gives every tied load its
own tie cell. Low inputs hold every spare in a defined state, and a fix cuts
the tie net where it connects the input. Spare outputs are left open.

A spare flop's clock pin is on the register tree of ``clk``, so that a fix
that uses the flop adds no sink to the tree and changes neither its cells
nor its balance. Its D, SE and SI pins are tied low. Each such flop costs the
tree one sink and the clock power of one register pin, which section 11.6
gives from the layouts. A fix that needs a ``pclk`` register moves the clock
pin to a ``pclk`` leaf net. The spare clock gate's clock pin is tied low with
its enables, because a clock gate on the tree would have to be kept from
repair, and that would stop the tree builder.

Spare flops are not on the scan chains, because a scan path through them
would change when a fix takes one. The scan check names them by their
prefix, with that reason, and checks that their SE and SI pins are tied.

11.5 Names
----------

Every spare is named ``spare_cNN_KIND_N``, with the cluster ``NN`` of the
site list, the kind of section 11.1 and a count from 1, such as
``spare_c07_xnor2_1``. Each tie cell adds the name of the pin that it holds,
such as ``spare_c07_xnor2_1_tie_B``, and drives the net
``spare_c07_xnor2_1_low_B``. No other instance name begins with
``spare_``. The skid buffers' registers named ``spare_data`` are
functional: they hold the second entry of each buffer.

11.6 Insertion
--------------

The spares go in as the flow stage ``5_spare_cells``, after the scan chains
are stitched on the global placement. Each cluster's cells are set side by
side into the four rows nearest its site, a spare followed by its ties, and
into more rows where the free stretch of a row is too short. They stay
where they are put (FIRM), and detailed placement moves the other cells
aside, so that a cluster stays about 4 x 1 um. Spare gates, the spare clock
gate, the ties and the tie nets are kept from repair (dont_touch). Spare
flops are left free, because the tree builder must move their clock pins
onto its leaf buffers, and it stops on a flop that it may not change.

12 Metal-only change of release 1.2
===================================

Release 1.2 added the refused bit to TWR_STATUS and set the layout revision
in KGEN_ID to 0x01 (interface description, sections 4.2 and 4.3). Behind
some APB bridges PSLVERR does not reach software, and a driver there could
not tell that a staged or command write was dropped while busy. Both parts
lie in the spine's APB register block. The change was made at the top level
alone, in metal and vias, from the top's spares on release 1.1's routed
database, and the partition did not change. This section records how.

The refused bit is part of the RTL, and since the table-write reset change
of section 4.3, which reaches cells of both levels, the 1.0 GHz top is laid
out from its own stages like the other variants. The change's patch, stages
and mapping stay in the tree outside the build (``eco/refused_bit.patch``,
``flow/release_1_2.mk``, ``tools/release_1_2.mk`` and the ``spare_eco``
files of ``flow/kgen_top``), as do the sums checks of releases 1.2 and 2.0
(``flow/releases.mk``). They run at commit ac84391, where the Makefile
includes them, and the paths and targets below are those of that commit.

12.1 Base
---------

``rtl/`` holds the design with the change, which the testbench, the
synthesized netlist that sign-off compares with and the sign-off rtl check
read. The change itself stands as a patch against release 1.1's RTL in
``eco/refused_bit.patch``. The flow takes the patch out of a copy of
``rtl/`` (``make base-rtl``), synthesizes that copy into
``build/synth/kgen_top_base`` and builds the top's stages from it in
``build/kgen_top_base`` (``make base-top``). Before the change stage runs, it
checks that the base's final DEF has the SHA-256 of release 1.1's top DEF
in that release's hand-off manifest,
3515bc9fbbe18df9872c440284f04b2335b60921f11e32eb197cb7c0474a2a74, and stops
on any other.

A patch was chosen over a second copy of the released RTL because it is the
change itself: it is what the review reads, and it stops applying if
``rtl/`` moves under it, where a copy would drift unseen. The base is
rebuilt rather than kept as a file, because the repository holds no layout,
and because the rebuild shows that release 1.1 still builds from this tree.
The base netlist comes out byte-identical to release 1.1's.

The partition is not rebuilt differently: its flow, netlist and views are
release 1.1's, and its final database, DEF, netlist, LEF and Liberty views
come out byte-identical to release 1.1's. Its GDS differs only in the
creation and modification times that the GDS writer puts in the file's
header, so a rebuilt GDS has release 1.1's SHA-256 only once its time
stamps are set back to release 1.1's time of writing.
``scripts/gds_restamp.py`` does that in memory and gives the sum; the
release record gives the time and the sum found.

12.2 Logic
----------

The new register ``refused`` is set by a write that ends with PSLVERR on a
writable address and cleared by an accepted TWR_CMD write. In terms of the
APB block's signals its next state is

    refused' = reset_n & (refused_write | refused & ~command_write)

    refused_write = apb_psel & apb_penable & pready & apb_pwrite & pslverr
                    & (select_command | select_data)

On a writable address ``pslverr`` can only come from busy, and the two terms
never meet, because an accepted write has no PSLVERR. ``apb_pready`` is
``pready`` masked by ``reset_n``, so the set term carries the reset with
it. Read data bit 1 takes ``refused`` when TWR_STATUS is read, and bit 0
takes 1 when KGEN_ID is read.

The gates are built on nets of release 1.1's netlist. Each read bit adds its
term to an existing one through an exclusive OR: the new term is nonzero
only for its own address, where every existing term of that bit is zero by
its address decode, so XOR gives the same function as OR with one gate. The
equivalence check proves the result against the changed RTL.

12.3 Mapping
------------

The change takes 8 spares of cluster c19 and 3 of cluster c18, the two
clusters beside the APB registers (c19 at 215 x 84 um, c18 at 212 x 99 um,
next to the APB port buffers). The table lists each function, its spare and
the nets of its pins. Nets named ``eco_*`` are new, the others are release
1.1's.

==================== ===================== ========================================= ======================
Function             Spare                 Inputs                                    Output
==================== ===================== ========================================= ======================
refused register     ``spare_c19_flop_1``  D ``eco_refused_next``, CLK               ``eco_refused_n``
                                           ``clknet_leaf_7_pclk``, SE ``net2023``,   (QN)
                                           SI ``_00113_``
pslverr and          ``spare_c19_oai22_1`` ``_03573_`` (pslverr, QN) twice,          ``eco_refused_error``
writable address                           ``_05522_`` (not TWR_CMD), ``net5110``
                                           (not TWR_DATA)
psel and penable     ``spare_c18_nand2_1`` ``net14``, ``net13``                      ``eco_refused_access_n``
ready and pwrite     ``spare_c18_nand2_2`` ``net1398`` (apb_pready), ``net47``       ``eco_refused_write_n``
end of a write       ``spare_c18_nor2_1``  ``eco_refused_access_n``,                 ``eco_refused_end``
                                           ``eco_refused_write_n``
refused write        ``spare_c19_nand2_1`` ``eco_refused_end``,                      ``eco_refused_set_n``
                                           ``eco_refused_error``
next state           ``spare_c19_oai22_2`` ``eco_refused_n``, ``net7283`` (reset or  ``eco_refused_next``
                                           command write), ``eco_refused_set_n``
                                           twice
status read          ``spare_c19_nor2_1``  ``net7296`` (TWR_STATUS read, low),       ``eco_refused_read``
                                           ``eco_refused_n``
read data bit 1      ``spare_c19_xor2_1``  ``net7310`` (release 1.1's bit 1),        ``eco_prdata1_next``
                                           ``eco_refused_read``
KGEN_ID bit 0        ``spare_c19_xnor2_1`` ``_05539_`` (release 1.1's term),         ``eco_id_select``
                                           ``_05601_`` (KGEN_ID read, low)
scan polarity        ``spare_c19_inv_1``   ``eco_refused_n``                         ``eco_refused_scan``
==================== ===================== ========================================= ======================

Three pins of the base move to the new nets.

============================================== ===== =============== ======================
Pin                                            Pin   Was on          Now on
============================================== ===== =============== ======================
``u_spine.u_apb.apb_prdata[1]$_SDFF_PP0_``     D     ``net7310``     ``eco_prdata1_next``
``_10923_`` (AO32, read data bit 0)            A2    ``_05539_``     ``eco_id_select``
``u_spine.u_apb.data_words[50]$_DFFE_PP_``     SI    ``_00113_``     ``eco_refused_scan``
============================================== ===== =============== ======================

Each used input leaves its tie net; the tie cell stays in place with its
output open. The spare flop's clock pin moves from ``clknet_leaf_26_clk`` to
``clknet_leaf_7_pclk``, the leaf of the busy, pready and data registers
around it. The ``pclk`` domain's reset is synchronous, so the register's
reset is the ``reset_n`` term of its next-state logic, through
``net7283`` and ``net1398``. No cell is added, removed, moved or resized,
fill and ties included, and no hold fix was needed.

The routed lengths that result, from the change stage's wire report, are
below in um, for the new nets and for the base's nets that gained a pin
(base, then changed). The longest, ``net47`` (``apb_pwrite``) at 33.42 um,
is driven by its port buffer and meets timing without a spare buffer.

=========================== ======= ======== =========================== ======= ========
Net                         Base    Changed  Net                         Base    Changed
=========================== ======= ======== =========================== ======= ========
``net14`` (``apb_psel``)    12.83   30.86    ``eco_refused_end``         --      17.86
``net47`` (``apb_pwrite``)  17.55   33.42    ``eco_prdata1_next``        --      12.32
``net13`` (``apb_penable``) 6.71    22.31    ``eco_id_select``           --      11.93
``net1398`` (pready)        6.84    22.28    ``eco_refused_scan``        --      4.39
``_03573_`` (pslverr)       4.43    20.08    ``eco_refused_n``           --      4.28
``net7283``                 7.74    21.61    ``eco_refused_read``        --      2.29
``net7296``                 14.45   22.48    ``eco_refused_next``        --      1.46
``_05601_``                 1.15    13.37    ``eco_refused_set_n``       --      0.90
``net5110``                 4.56    15.04    ``eco_refused_write_n``     --      0.59
``_05522_``                 2.91    13.24    ``eco_refused_error``       --      0.43
``_05539_``                 0.38    11.32    ``eco_refused_access_n``    --      0.36
``net2023``                 6.79    8.86     ``_00113_``                 4.91    3.64
=========================== ======= ======== =========================== ======= ========

12.4 Scan
---------

The register goes onto the ``pclk`` chain 39 between
``u_spine.u_apb.data_words[48]$_DFFE_PP_`` and
``u_spine.u_apb.data_words[50]$_DFFE_PP_``, about 3 um and 1 um away. Its SI
takes the first flop's QN, and its QN reaches the second flop's SI through
the spare inverter, so that the chain, now 279 flops long, still shifts from
port to port without inversion. Its SE joins ``net2023``, the scan enable
branch of the second flop. The change stage writes the chain description
with the new register in its place, and the scan shift and capture
simulations read it.

12.5 Flow and judges
--------------------

The change is the flow stage ``11_spare_eco`` on the base's final database.
It makes the connections of section 12.3 between ``global_route
-start_incremental`` and ``-end_incremental``, with the wires of every net
that lost or gained a pin destroyed first, and then runs detailed routing.
It stops if a pin is not on the net that the mapping expects, if a cell
moved, changed or went, or if the router leaves a violation. It writes the
final database, DEF and netlist, the chain description and the list of
used spares, which must equal the committed one that the spare check reads.
Stage ``12_eco_timing`` extracts the parasitics and times the result at SS,
TT and FF in both modes, with the paths that the change touched. The GDS is
streamed from the final DEF as before.

The top's sign-off judges the change with ``[frozen]`` against the rebuilt
base DEF, keeping the base layers, placement, pins, pin order, outline and
clock tree (the moved spare flop excepted), and with equiv against the
changed RTL, synthesized. The spare check holds each used pin to its listed
net and every unused spare to the rules of section 11.4. It also gives the
amount and the distance figure of the unused spares alone; the distance
rule of section 11.3 is not judged there, because the cells around the used
clusters fall back to the next whole cluster.

13 The 1.25 GHz grade
=====================

The 1.25 GHz grade serves packet processors whose pipelines run at
1.25 GHz. It has the function, ports, registers, memories, PHY, modes and
scan of the 1.0 GHz grade, and it fits the same integration. Its RTL differs in the
slot sequencer, the range search, the prefix and exact-match lookups, the
context store and the 256x128 SRAM wrapper, where each compare that selects
a range SRAM address is registered ahead of the read.

The grade is selected by the define ``KGEN_GRADE_1G25``, which the grade's
design files ``designs/kgen_partition_1g25.json`` and
``designs/kgen_top_1g25.json`` set for synthesis and simulation. A define is
used because a hardened partition is instantiated without a parameter
override. The modules keep their names, ``kgen_partition`` and ``kgen_top``,
since the testbench instantiates ``kgen_top``, and the grade is signed off as
the levels ``kgen_partition_1g25`` and ``kgen_top_1g25``. Without the define
the same tree builds the 1.0 GHz grade.

13.1 Targets
------------

The targets that differ from the 1.0 GHz grade are listed below.

================================ ================= =================
Target                           1.0 GHz grade     1.25 GHz grade
================================ ================= =================
``clk`` in ``func``              1.0 ns            0.8 ns
Throughput per partition         250 Mkeys/s       312.5 Mkeys/s
Tuple input budget               450 ps            360 ps
Tuple output budget              500 ps            400 ps
Result output budget             500 ps            400 ps
Power assumed per SRAM           3 mW              3.75 mW
Power assumed in the PHY         45 mW             56.25 mW
================================ ================= =================

A partition still accepts one key per four cycles. The port budgets keep
their share of the period, because the pipelines run on the same clock, and
the assumed power scales with the clock. The other targets are those of the
1.0 GHz grade: ``pclk`` and scan shift at 10 ns, APB budgets of 5 ns, a key
latency of at most 14 cycles and a result latency of at most 3, and a static
drop of 0.5% in a partition, 2.5% at the top and 3% for the two together.
The grade keeps the outlines, macro places, pins and port band of release
1.2. The outline governs over the 53% starting utilization, and the
starting utilization that results on it is reported beside that figure.

The PHY is assumed to take one key per cycle at 1.25 GHz, with the credit
behaviour of section 4.1 in cycles and the absolute timing of its views, and
to draw 56.25 mW. The testbench's PHY model counts cycles, so no run here
can confirm this, and the throughput figure rests on it. It stands as an
open assumption of the grade.

13.2 Slot schedule
------------------

A key still takes a slot of four cycles and four range SRAM reads. At
0.8 ns a compare, the count of the boundaries that it passes and the SRAM
address that the count selects no longer fit in one cycle. The level 1 and
leaf compares therefore take the row as it leaves the range SRAM, on the
wrapper's ``direct_data`` output, and register the boundaries passed
together with the child block (``node_passed``). The count is taken in the
next cycle, in front of the SRAM address. The root compares take the stage
registers and are registered in the same way. A read that depends on another
thus comes two edges after it, as in the 1.0 GHz grade. The schedule of one
slot is given below, with edge 0 as the slot start and acceptance edge.

====== ========================== ================= =========================
Edge   Range SRAM                 Prefix and        Other
                                  exact-match SRAMs
====== ========================== ================= =========================
0                                                   tuple captured in a free
                                                    context and the stage
                                                    registers
1      source root compare                          next-header code
       registered
2      source level 1 read,       source reads
       destination root compare
       registered
3      destination level 1 read,  destination reads
       source level 1 compare
       registered
4      source leaf read,                            source prefix and
       destination level 1                          exact-match codes,
       compare registered                           destination port held
                                                    for its leaf
5      destination leaf read,                       destination prefix and
       source leaf compare                          exact-match codes
       registered
6      destination leaf compare                     source range code
       registered
7                                                   destination range code
8                                                   key register,
                                                    ``key_valid``
====== ========================== ================= =========================

The four range reads fall on the consecutive edges 2 to 5, which are four
different edges modulo 4. The range SRAM's output is still captured in its
wrapper, and each leaf's range code is selected from that capture register
in the cycle after the leaf's compare. The prefix and exact-match rows are
compared behind their capture registers, as in the 1.0 GHz grade.

The read selects of each SRAM are registered beside it, a cycle after the
sequencer phase that they follow, because one phase net that ran to two
SRAMs 40 um apart kept a slew of 534 ps after placed repair (run 41 in the
runs table). The prefix and exact-match reads therefore come at edges 2 and
3, a cycle later than in the 1.0 GHz grade. These select registers have no
reset, so a key accepted at edge E and dropped by a core reset from E+1 on
still makes its source reads at E+2. The reads return nothing that is used,
and the schedule proofs of section 13.7 show that no write can fall on them.

Outside test mode ``direct_data`` is the macro's output. In test mode it is
the fold of the macro's inputs in the same cycle, which is the value that
the capture register takes at the next edge. The range compares then see
what the 1.0 GHz grade's compares see behind the capture register, and the
key built in test mode is the same function of the tuple in both grades.

13.3 Slot grid
--------------

Every slot, key or write, starts at an edge of a free-running grid of four
edges, the ``grid`` count of the slot sequencer, which reset clears. The
grid keeps the reads and the write of every slot on fixed edges modulo 4.
A write that a reset finds waiting for its slot is the one exception. It is
carried out at R+3, R being the edge that first samples ``rst_n`` low,
whatever the grid (section 13.4). Counted from the slot edges, a key reads the range SRAM at edges 2, 3, 0 and
1 modulo 4, and a write slot writes at edge 2. The schedule proofs of
section 13.7 rely on no other spacing rule.

Note that with reads on four consecutive edges, slots that start at least
four edges apart would not share a read edge even without the grid. It was
the plan's first schedule, with reads at edges 2, 4, 5 and 7, that needed
the grid. Under it a key accepted at edge 0 and a key accepted at edge 5
after a pause would both have read the range SRAM at edge 7.

The first slot edge after a reset is that of the 1.0 GHz grade. With E the
first edge that samples ``rst_n`` high, ``tuple_ready`` is first 1 in the
cycle after edge E+1, and the slot edges are E+2 and every fourth edge after
it. ``tuple_ready`` is 1 only in a cycle that ends at a slot edge, so it is
1 at most one cycle in four, also while the partition is idle.

13.4 Table writes
-----------------

A write slot that starts at slot edge W writes its table, in an SRAM or in
flops, at edge W+2, which is its own edge 2. A key slot uses that edge for
its source level 1 read and its source prefix and exact-match reads, and the
write slot carries no key, so no read meets the write. ``twr_done`` is 1 in
the cycle after edge W+2 when the partition is out of reset, at the earliest
three cycles after ``twr_valid``. The 1.0 GHz grade writes at W+1 and gives
``twr_done`` two cycles after ``twr_valid`` at the earliest.

A reset does not drop a write that the partition has taken. A write slot
that has started by the reset edge R writes at its own edge W+2. A write
still waiting for its slot at R is carried out in reset at R+3, in the table
that ``twr_table`` named. That is an edge after the source reads that a key
accepted at R still makes at R+2, and before the first key after the reset,
which sees the new table. ``twr_done`` is 0 while the partition is in reset.
The 1.0 GHz grade carries out such a write at R+2.

The latest key accepted before the write slot starts at W-4, and the
earliest one after it at W+4. For every table, the write must land after the
last read of the first key and before the first read of the second. The
table below gives these edges. An SRAM read is the edge at which the SRAM
samples its address, and a flop table is read in the cycle named.

===================== ======================= ======================= =======
Table                 Last read of key W-4    First read of key W+4   Write
===================== ======================= ======================= =======
Prefix SRAM           edge W-1                edge W+6                W+2
Exact-match SRAM      edge W-1                edge W+6                W+2
Range SRAM            edge W+1                edge W+6                W+2
Source root           cycle after W-4         cycle after W+4         W+2
Destination root      cycle after W-3         cycle after W+5         W+2
Next-header map       cycle after W-4         cycle after W+4         W+2
===================== ======================= ======================= =======

The SRAMs are read at their edges and written at W+2, between the two keys'
reads. A flop table written at edge W+2 is seen by every read in a cycle
that starts at or after W+2. The next-header map and the source root are
read in the cycle after slot edge 0, and the destination root in the cycle
after slot edge 1. Key W-4 reads all three in cycles that start before W+2
and sees the old values, and key W+4 reads them in cycles that start after
it and sees the new ones. Every key accepted before a write slot therefore
sees the old table, and every key accepted after it sees the new one.

A write one edge after the slot start, as in the 1.0 GHz grade, would break
this order. Written at W+1, the range SRAM would take the write on the edge
of the destination leaf read of key W-4, so the two would collide and the
write would land before that read.

13.5 Contexts and stage registers
---------------------------------

The stage registers of the slot sequencer, and the payload of the context at
the write pointer, are loaded at every edge at which ``tuple_ready`` is 1,
whether a tuple comes or not. ``tuple_valid`` therefore reaches no clock gate
enable. In the 1.0 GHz grade it enabled the payload clock gates, which made a
long path at the top. A slot reads the stage registers up to its edge 4, the
next slot edge, so a load without a tuple overwrites nothing in use. Every
operand that a slot compares after edge 4 is held in a register that is
loaded at or before that edge: the port of each range compare (the walk
port, with the destination port held at edge 4 for its leaf), and the tag
and port of the prefix and exact-match compares, which are loaded at edges 3
and 4. The context at the write pointer is free whenever ``tuple_ready`` is
1, and a load without a tuple leaves it free.

``KEY_CONTEXTS`` stays 6. A context is claimed at edge 1 and freed when the
spine takes its key, at edge 9 at the earliest, so two contexts are busy
without back-pressure, as in the 1.0 GHz grade, and the other four absorb it
before ``tuple_ready`` falls. The slot's context is passed along the same
two one-hot registers as in the 1.0 GHz grade. The first selects the context
for the prefix and exact-match codes (edges 4 and 5), and the second for the
range codes (edges 6 and 7).

13.6 Latency and throughput
---------------------------

The latency from tuple acceptance to the edge at which the PHY samples the
key is 11 cycles without contention, against 14, as broken down below.

============================================== ======== ============
Step                                           Edge     Cycles
============================================== ======== ============
tuple accepted                                 0
key register in the partition                  8        8
skid buffer in the spine                       9        1
PHY key register                               10       1
PHY samples the key                            11       1
============================================== ======== ============

A result still takes 2 cycles from the PHY's pins to the north port, against
3. Without contention three key cycles are left. With all four pipelines
saturated, the grids of the four partitions are aligned by the common reset
and their keys reach the spine together, so the PHY's merge of one key per
cycle holds the last of them up to three cycles: the bench's latency run
reports 14 cycles with four saturating sources (13 in the 1.0 GHz grade),
which is the bound. The grade therefore has no register stage on the far
key buses, and none may be added (design review, section 5, G5 and G9).
Each partition accepts one tuple every four cycles, 312.5 Mkeys/s at
1.25 GHz. The credit loop is 6 cycles, as in the 1.0 GHz grade, inside the 8
credits.

The testbench's ``test=test_boundary`` run reads the PHY's test-mode fold 12
edges after acceptance, so it needs the key at the PHY pins by edge 11,
which the grade's latency of 11 cycles meets.

13.7 Schedule proofs
--------------------

The testbench is locked and rarely makes a write follow a key in an idle
partition, so the slot schedule is proved in the formal suite (``make
formal``, target ``formal-schedule``). Two properties are proved on the
partition:

- No two accesses of the range SRAM, reads or a write, fall on one edge.
- For every table (the prefix, exact-match and range SRAMs, both roots and
  the next-header map), the write of a write slot lands after the last read
  of every key accepted before the slot starts and before the first read of
  every key accepted after it.
- A write that a reset finds waiting for its slot lands at R+3 in its own
  table only, and no SRAM write falls on a read that a key dropped by the
  reset still makes.

Each property is also run as a control on a wrong schedule, where it must
fail. The write order is run with the write one edge after the slot start
(W+1), which keeps the write in reset at R+3 so that only a slot's write
edge is wrong, and the single access with a grid of three edges in place of four. A
schedule without the grid would still pass the first property, because a
key's reads fall on consecutive edges, and for this reason its control
narrows the grid instead of removing it. The results and run times are given
in the formal suite's README.

13.8 Paths that set the period
------------------------------

The partition alone is held to its port budgets, and its tightest setup
paths are the tuple inputs into the payload of the context at the write
pointer, 11.0 ps inside their 480 ps budget at SS (run 47 in the runs
table). Timed flat across both levels (run 48), with each port at its real
arrival, the paths that set the period are the following, at SS in the
functional mode.

=============================================== ============ ============
Path                                            Level        Slack, ps
=============================================== ============ ============
skid buffer, spare valid flag to the head       top (spine)  +71.3
register's data select
range SRAM row through the compare into         partition    +87.3
``node_passed``
stage next-header byte through the 256-entry    partition    +87.8
map into the context
=============================================== ============ ============

The range SRAM's path rests on the SRAM's typical-only timing view. With the
SRAM's delay taken 1.5 times it kept +30.4 ps (run 44). The far key buses
close without a register stage: the partitions' key outputs needed at most
431.7 ps of their 520 ps budget at SS (run 48), and no far-bus path is among
the fifty worst of flat timing. The shift mode's worst setup is +352.1 ps.

13.9 RTL freeze
---------------

The grade's RTL was frozen at commit c87be0f, whose RTL is that of commit
c622b8b with two comments corrected. Placed at SS with scan flops, clock
gates, OCV and uncertainty, before the clock tree, the partition stood at
-29.0 ps (3.6% of the period) and the top at +41.3 ps (run 47). Flat timing
was run on the routed levels, not on placed ones (+71.3 ps, run 48). Later
RTL changes need a reason from a report, a review or a failing test, as for
the 1.0 GHz grade (section 10). The outline is release 1.2's.

14 The near-square outline
==========================

The level ``kgen_top_2x2`` is the block laid out for a chip whose floorplan
leaves it a near-square slot, at most 250 um wide and 215 um tall, with the
ingress pipelines to the north and the packet buffer to the south as for the
strip. It places the strip top's synthesized netlist
(``build/synth/kgen_top/netlist.v``, module ``kgen_top``) and the 1.0 GHz
``kgen_partition`` hard block, unchanged, in two rows of two. The function,
ports, registers (KGEN_ID 0x4B470101 and the refused bit included), modes,
scan, clocks, port budgets and PHY are the strip's, and the RTL is the
same. Only the top is laid out differently.

The level's stages read ``flow/kgen_top/settings_2x2.tcl`` after the
strip's settings. The floorplan, grid, global placement and spare stages
have scripts of their own (``flow/kgen_top/floorplan_2x2.tcl``,
``flow/kgen_top/power_grid_2x2.tcl``, ``flow/kgen_top/global_place_2x2.tcl``
and ``flow/kgen_top/spare_cells_2x2.tcl``), and the other stages are the
strip's. ``make flow-2x2`` builds the layout in ``build/kgen_top_2x2``. The
figures below come from the level's final layout, built at commit ee49230
(run 60), and from its floorplan, grid and global placement logs in
``build/kgen_top_2x2/logs``. Its floorplan and grid are those of the first
layout (run 58, commit cb63d03), because no later change moved a macro, pin
or supply strap. The partition's pin places come from its abstract,
``build/views/kgen_partition.lef``, and the PHY's from
``macros/lookaside_phy/lookaside_phy.lef``. Figures marked as estimates rest
on the kit's published resistance and capacitance of each layer, and the
extracted parasitics of the routed top decide them. The integration notes
(section 16) give the figures of the routed layout.

14.1 Outline
------------

The outline follows from the partition's abstract, the PHY with its
keep-out, the channels and the port band, as derived below. A site is
0.054 um wide and a row 0.27 um tall.

================== ====================================================== =========================
Item               Derivation                                             Value
================== ====================================================== =========================
Partition          its abstract, 356 rows                                 82.458 x 96.120 um
PHY                its abstract                                           30.000 x 60.000 um
PHY and keep-out   4 um on the west, east and north sides of the PHY      38.000 x 64.000 um
Spine              the PHY and keep-out, and a 6 um corridor on each side 50.000 um wide
Channels           the strip's, at most 12 um                             8.000 um
Core width         2 x 82.458 + 50 + 2 x 8 = 230.916, rounded up to sites 230.958 um, 4,277 sites
Die width          the core and an edge margin of 1.08 um on each side    233.118 um
Between the rows   a channel of 30 rows                                   8.100 um
Port band          the strip band's density, 3.24 um x 436.00 / 233.118   5.940 um
                   = 6.06 um, taken as 22 rows
Core height        2 x 356 + 30 + 22 = 764 rows, from the south edge      206.280 um
Die height         the core and a north margin of 1.08 um for the pins    207.360 um
Die                233.118 x 207.360 um                                   1.12:1, 48,339 um2
================== ====================================================== =========================

The die lies inside the slot and the level's area goal of 50,000 um2. The
core reaches the south edge, as in the strip, so that no wire can pass
between the south row and the die's edge, and the north margin holds the
pins.

Placing a macro snaps it to the routing tracks, so the floorplan measures
the channels again and stops on one wider than 12 um. The built widths are
given below in um, from the floorplan log.

======================================= ========== ==========
Item                                    Derived    Built
======================================= ========== ==========
Channel, west column to spine           8.000      7.994
Channel, spine to east column           8.000      8.030
Channel between the rows, both columns  8.100      8.136
Band above the north row                5.940      5.904
======================================= ========== ==========

Rows keep the strip's 1.08 um halo from every partition. Of the band's 22
rows, 17 therefore run over the north row, and all 22 over the spine and its
channels.

14.2 Macro places
-----------------

The macros are placed as given below, by the lower left corner, from the
floorplan log.

=========== ============= ========== ========== ===========
Instance    Place         x (um)     y (um)     Orientation
=========== ============= ========== ========== ===========
``u_part0`` south-west    1.086      0          MY
``u_part1`` north-west    1.086      104.256    MY
``u_part2`` north-east    149.568    104.256    R0
``u_part3`` south-east    149.568    0          R0
``u_phy``   spine, south  101.568    0          R0
=========== ============= ========== ========== ===========

The west column is mirrored, as in the strip, so that every partition's key,
table-write, clock and reset pins face the spine and its tuple and scan pins
lie on its north edge. The spine runs from x 91.538 to 141.538 um, and the
PHY stands centred at its south end, at 91.538 + (50 - 30) / 2 = 101.538 um,
which the snap moves to 101.568 um. Its keep-out covers x 97.568 to
135.568 um and y 0 to 64 um. The PHY's halo cuts the rows there, so that no
cell or tap lands in it, and no metal of the block, the grid included,
crosses the PHY.

14.3 Rows of the pipelines
--------------------------

The inner pipelines' partitions, ``u_part1`` and ``u_part2``, take the north
row, and the outer ones the south row. The ports of each partition form one
group in the pipelines' order (section 14.5), so the two groups over each
column belong to that column's two partitions. A partition's tuple pins lie
in two runs along its north edge: 290 pins (``tuple_valid``,
``tuple_ready`` and 288 data bits) and the 32 pins of ``tuple_data[63:32]``,
beside its 16 scan pins. The table gives, in um, how far each run's pins lie
along x from their ports, from the pin plan and the partition's abstract.

====================== ====== ================ ================
Pins                   Count  North row        South row
====================== ====== ================ ================
Tuple, main run        290    0 to 9.0         34.7 to 44.5
Tuple, short run       32     24.1 to 25.1     18.7 to 19.7
Scan                   16     32.0 to 41.6     2.3 to 11.9
====================== ====== ================ ================

The north row's tuple ports therefore stand nearly over their pins. Its
wires run sideways in the band, where at most 70 lie side by side (at
x 79.5 um), against about 120 M4 and 90 M6 tracks across the band's
5.9 um, less its M6 supply pair. With the outer partitions in the north
row, the north row would take the south row's offsets, and 290 tuple wires
would run side by side through the band at x 45.1 um. The south row's wires
move sideways instead on M6 over the north partition, which routes to M5
and leaves M6 to the top. Over the partition's height of 96.12 um M6 has
about 1,500 tracks, about 1,300 of them clear of the grid's straps (an
estimate from the track pitch).

The routed top bears this out (run 60). ``scripts/band_demand.py`` counts
the global route's guides across the band, and its worst column holds 92 on
M4 and 46 on M6, against 131 and 98 tracks. The crossings put 7,725 um of M6
and 32,688 um of M7 over ``u_part1``, 6.2% and 26.4% of the tracks over it,
and about the same over ``u_part2`` (``make crossing-report-top-2x2``).

14.4 Key pins and the corridors beside the PHY
----------------------------------------------

Each partition's key, clock, reset and table-write pins are M4 rectangles on
its spine-facing edge, at x 83.544 um in the west column and 149.568 um in
the east column. Their heights above the die's south edge are given below
in um, from the partition's abstract.

=========================================== ================== ==================
Pins                                        South row          North row
=========================================== ================== ==================
``key_data``, ``key_valid``, ``key_ready``  43.728 to 73.032   147.984 to 177.288
``rst_n``                                   75.024 to 75.048   179.280 to 179.304
``clk``                                     75.120 to 75.144   179.376 to 179.400
``twr_*``, ``twr_done``                     79.824 to 93.288   184.080 to 197.544
=========================================== ================== ==================

The key merge (skid buffers, arbiter and PHY key register) lies above the
PHY, between the two rows' key pins. At global placement most of its skid
buffers lie between y 54 and 101 um. The result return, APB registers and
table-write broadcast fill the spine's north part up to the band.

Of the 306 key pins of each south partition, 211 lie below 64 um, beside the
PHY's keep-out, and their wires run north through the corridor between the
partition and the keep-out. The corridor is 14.024 um wide on the west
(x 83.544 to 97.568 um) and 14.000 um on the east (x 135.568 to
149.568 um), the channel and about 6 um of spine. Each corridor has about
390 M3, 290 M5 and 220 M7 tracks running north to south, of which the
grid's five M5 and three M7 straps take about 50, so that about 850 remain
(an estimate from the track pitches).

14.5 Pins and port band
-----------------------

Every signal port stands on the north edge in the strip's west-to-east
order, which the strip's pin list ``flow/pins/kgen_top.tcl`` gives. The
ports of each partition form one group of 338 (``tupleN_valid``,
``tupleN_data``, ``tupleN_ready`` and the partition's eight ``scan_in`` and
``scan_out``), and the spine's 427 ports another. The floorplan stops unless
the strip's order gives one run for each group, in the order ``u_part0``,
``u_part1``, spine, ``u_part2``, ``u_part3``, and unless the placed pins read
back in that order.

The 1,779 ports are spread at an even pitch from x 1.280 to 231.838 um,
0.1297 um or 7.71 a um, against 4.1 a um in the strip. They alternate
between M5 and M7, each on the nearest free track of its layer, so that 890
stand on M5 and 889 on M7. Pins of one layer then lie 5 or 6 M5 tracks
apart (0.240 or 0.288 um) and 4 or 5 M7 tracks apart (0.256 or 0.320 um).
The integration notes (section 16.3) list the groups and their places.

Every port that switches has a buffer of its own, as in the strip. Global
placement buffers 1,365 inputs and 394 outputs with ``BUFx2_ASAP7_75t_R``
and gives ``scan_en`` and ``test_mode`` one each, and the scan stitch adds
one under each of the spine's 16 scan ports, which drive nothing until the
chains are stitched. Only ``clk`` and ``pclk`` have none. Of these 1,777
buffers, 1,352 serve partition ports. The north row's 676 stand in the band
near their ports, and the south row's 676 become the crossing drivers of
section 14.6, 658 of them in the band. The band's 17 rows over the
partitions offer about 767 um2, of which these buffers take about 145 um2
at global placement (676 BUFx2 of 0.073 um2 and 658 BUFx6f of 0.146 um2),
about 19%. Repair later resized the crossing drivers, and in the final
layout the 658 in the band take 110.0 um2 (run 60).

14.6 Crossings of the north row
-------------------------------

The south row's tuple, ``tuple_ready`` and scan wires, 338 for each
partition, cross the north row to the south row's M5 pins on its north edge
(y 96.036 to 96.120 um). No cell can stand over a partition, so each
crossing is one wire without a repeater. It runs north to south on M7, which
has 1,288 tracks over a partition's 82.458 um and about 1,100 clear of the
17 M7 straps there (an estimate), and sideways on M6 over the north
partition (section 14.3). The south row's ``scan_en`` and ``test_mode``
pins take the spine's nets, which have no crossing driver.

Global placement takes each port buffer whose other side reaches a pin of a
south-row partition alone, 676 in all, and changes it to
``BUFx6f_ASAP7_75t_R``. It puts an input's driver under its port in the
band's middle row, at y 203.31 um, and an output's driver (``tuple_ready``
and ``scan_out``, 18 in all) in the channel between the rows over its
partition pin, so that it drives the crossing toward the port. The later
stages legalize and resize them, and in the final layout they stand in the
band at y 201.69 to 204.12 um and in the channel at y 99.63 to 102.87 um.
The drivers and their nets are kept
from repair while timing-driven placement runs. The drivers are released
once they stand in their places, so that repair may resize them, but the
nets stay kept from repair buffers for the rest of the flow
(``flow/kgen_top/global_place_2x2.tcl``), because a repair buffer could
stand only in the band or the channel and would split the crossing. In the
layout of run 60, 490 of the 676 drivers were still ``BUFx6f``, all of
them changed to SLVT, and the other 186 were ``BUFx10`` to ``BUFx16f``, 89
of them in SLVT.

The worst input crossing runs from the band's middle row to the pin, about
107 um of M7, and up to 44.5 um sideways on M6. With the kit's figures of
12.5 ohm and 0.147 fF per um on M7 and 11.9 ohm and 0.176 fF per um on M6,
the wire has about 1.9 kohm and 24 fF, and its delay into the pin (0.5 fF on
a data pin, 2.9 fF on ``tuple_valid``) is about 25 ps (estimate). A BUFx2
port buffer would add about 66 ps into that load (estimate), and the BUFx6f
adds about 42 ps. The arrival at the partition pin is then about 520 ps at
SS with the 5% derate (estimate), against the partition's fixed 600 ps and
the strip's 499.8 ps (run 36 in the runs table). Placed timing takes every
net as the kit's average signal wire, 32.3 ohm and 0.173 fF per um, about
2.6 times the resistance of M7. At global placement it gives 553.1 ps at
``u_part3/tuple_valid``, with 42.2 ps in its driver, 57.1 ps in the wire and
a slew of 178 ps at the pin, and +68.6 ps of slack against the partition's
timing view (run 60). On the routed top, with extracted parasitics and the
clock spread of the four copies charged, the budget check gives 523.0 ps at
SS at ``u_part0/tuple_data[213]``, 77.0 ps within the budget, on the final layout
(run 77).

The south row's ``tuple_ready`` and ``scan_out`` cross back the same way to
their ports. Hold on every crossing gains the wire's delay.

14.7 Power grid
---------------

The grid is the strip's (section 8), written by query for the new outline.
It has M1 and M2 rails, the top's M5 straps, M6 and M8 straps at the step of
the PHY's supply bundles (36 stripes in 12 bundles, 4.998 um) continued north
over both rows, and M7 and M9 pairs at a pitch of 9.350 um, whose M9 straps
are the supply pins. The PHY's landing pairs stand at x 96.368 and
133.768 um, as the grid log gives them, and no strap crosses the PHY.

The strip's rule for the partitions' north pins (section 6.3) holds at the
north edge of every partition. The router reaches a partition's north pin on
M5 or by a via from M6, and an M6 strap over the pin or close above it
blocks that access. The M6 straps therefore stop at least 1.0 um below each
partition's north edge, and a VDD and VSS pair, 0.544 um wide, runs 1.0 um
above its pins, as given below in um from the grid's DEF. The top's M5
straps are cut back from each partition's north edge to 1.0 um above it,
and a strap that crosses a partition's edge is cut back whole.

=========== ================== ========================== =======================
Row         North pins         Nearest M6 strap below     M6 pair above, centres
=========== ================== ========================== =======================
South row   96.036 to 96.120   VDD, 90.537 to 91.081      VDD 97.392, VSS 98.208
North row   200.292 to 200.376 VSS, 195.491 to 196.035    VDD 201.648, VSS 202.464
=========== ================== ========================== =======================

The south row's pair runs inside the channel between the rows. In two rows
the strip's rule, which stops the M6 straps only below the highest partition
top, would have kept a VSS strap at 95.535 to 96.079 um, over the south
row's pins, the 676 pins on which the crossings land. In the strip's first
band an M6 strap over the partitions' pins left 131 M6 violations (run 10 in
the runs table).

The level's floorplan check (``make check-floorplan-top-2x2``,
``scripts/check_floorplan_top.tcl``) finds by query every supply shape over
a partition pin, or within spacing of it on the pin's layer or the one
above, on the grid and placed stages. On those of the final layout it finds
none of the 789 pin shapes of each partition under or near a supply shape.
With the strip's rule planted
(``tests/cases/faults/grid_strip_rule_2x2.patch``) it fails on 340 of them
in each south partition (run 60).

The drop limits stay 2.5% at the top and 3% together with the partition's
0.5%, with 3 mW for each SRAM and 45 mW in the PHY. The bumps are placed by
the strip's rule, 50 um apart for each rail and none over the PHY.

14.8 Clock tree
---------------

The clock tree is the strip's (section 7). It enters at the ``clk`` port on
the north edge (M7, x 110.096 um) and runs down the spine to each
partition's clock pin, at y 75.13 um in the south row and 179.39 um in the
north row, and to the spine's registers. Each partition's clock pin is
driven ahead of the spine's registers by that partition's own insertion, so
that partition and spine registers share one mean arrival, and the tree
balances the PHY's 140 ps internal insertion as in the strip. The skew and
slew targets are the strip's, and the port registers are held within 30 ps
of the mean arrival.

In the final layout (run 77) the tree reaches the four copies' clock pins
within 1.2 ps of each other at SS, so the budget check charges a spread of
1.2 ps early and 1.2 ps late at SS and 0.3 and 0.4 ps at FF. The layout of
run 60 had the east column's pins about 17 ps after the west column's, a
spread of 20.0 ps late. The spine's port registers lie at most 14.3 ps
from the mean at SS (run 77).

14.9 Budgets and latency
------------------------

The partition is the strip's, so its budgets are those of section 9.2 and cannot move: tuple and scan inputs 600 ps, ``key_ready``
and ``rst_n`` 550 ps, table-write inputs 700 ps, every output 650 ps, and 0
for hold, each after the copy's mean clock arrival. The budget check holds
every copy to them with the spread of the top's insertion charged, as for
the strip. A budget that the near-square top cannot meet stays open with its
figure. On the final layout every port of every copy meets its budgets in
both modes (run 77). The top's port budgets and constraints are the strip's
(``constraints/kgen_top_func.sdc`` and ``constraints/kgen_top_shift.sdc``).

The RTL is the strip's, so the key and result latencies are 10 and 2
cycles (section 9.1), as the level's sign-off run measured them (run 77),
and no register stage is added. The level's limits
(``signoff/kgen_top_2x2.limits.toml``) are the strip top's, except for the
area goal of 50,000 um2 in place of 45,500 um2.

14.10 Status of the outline
---------------------------

The outline is frozen. Its own outline and pin lists
(``flow/pins/kgen_top_2x2_outline.tcl`` and ``flow/pins/kgen_top_2x2.tcl``)
are written from the final DEF at commit ee49230 and committed, and ``make
check-outline-top-2x2`` holds the level to them. The floorplan check of
section 14.7 holds the grid and placed stages to sections 14.1 to 14.7: the
outline within 250 x 215 um and 50,000 um2, the channels, the
pins in the strip's order on M5 and M7, the PHY's keep-out and clear metal,
and no supply shape on a partition pin.

The level has 27 spare sites of its own, planned from its own placement
built without spares (run 58, commit cb63d03) as section 11.3 describes for
the strip (``flow/spares/sites_kgen_top_2x2.tcl``). It needs 27 clusters
for the 30 um bound, against the strip top's 26, over 2,242.3 um2 of own
cells against 3,171.2 um2, so the strip top's cluster of 14 spares and 34
ties put spares and ties at 4.20% (run 58), beyond the 3% of section 11.2.
The level therefore has a mix of its own
(``flow/spares/mix_kgen_top_2x2.tcl``), with 9 spares and 22 ties in a
cluster. It leaves out the kinds that its logic uses least: the AO21, the
XOR2, the clock gate, one NAND2 and one XNOR2. The planner keeps every site
at least 4 um from a row end for this level (``--row-margin 4`` in
``flow/spares/plan.mk``), because the smaller cluster left its second flop
group no room past the end cap at a site 1.46 um from its row's end
(run 59). On the final layout the spares take 1.56% of the own cell area
and 2.72% with the ties, and every own cell lies within 27.94 um of a
complete cluster, against the 30 um bound (run 61).
