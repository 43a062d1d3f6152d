.. ===========================================================================
.. release_1_2.rst: release 1.2, a metal-only change from the top's spares
.. ===========================================================================

#####################################################################
Runs 35 to 39: release 1.2, a metal-only change from the top's spares
#####################################################################

Release 1.2 adds the refused bit to TWR_STATUS and sets KGEN_ID to
0x4B470101 (interface description, sections 4.2 and 4.3), in metal and vias
alone, from the top's spare cells, on release 1.1's routed top
(specification, section 12). Run 35 made and judged the change in the
working checkout; release 1.2 is commit 09edc8e, and runs 36 to 39 were made
in a fresh clone at that commit with a new, empty build folder, which was
never brought forward.

1 The change in the working checkout (run 35)
=============================================

Run 35 started from an empty build folder at commit 4e090d5 and went on
while the commits up to 09edc8e landed: ``make flow``, the sign-off command
on the partition and, with ``--record``, on the top, and the project's own
checks. Its layouts have the DEF sums of run 36.

1.1 Base and partition
----------------------

The base's synthesis read a copy of ``rtl/`` with ``eco/refused_bit.patch``
taken out, and its netlist came out byte-identical to release 1.1's
(SHA-256 c2f4e06a...). The base's final DEF had release 1.1's sum,
3515bc9fbbe18df9872c440284f04b2335b60921f11e32eb197cb7c0474a2a74, which
the flow checks before the change stage runs. The partition's files are
listed with their sums in section 6.

The first build from an empty folder stopped before the change stage: no
rule made ``build/kgen_top_base/scan_chains.txt``, which the base's scan
stitch writes beside its database and the change stage reads. Commit
4e090d5 names it as that stage's product. A later top sign-off stopped its
gate-level simulation on a missing ``build/synth/kgen_top/netlist.v``,
since the top's layout no longer reads the changed RTL's netlist; commit
d09479f has ``make signoff-top`` synthesize it first.

1.2 The change stage
--------------------

``11_spare_eco`` took 7 s on 4 threads and ``12_eco_timing`` 25 s for both
modes. The change stage's report (``build/kgen_top/reports/11_spare_eco.rpt``)
lists the 38 pin connections of the 11 spares and the three moved pins of
specification section 12.3, and ends:

::

    nets with wires destroyed      42
    router violations               0
    cells added                     0
    cells moved or changed          0

Its wire report (``11_spare_eco.wires.rpt``) compares the base's DEF with
the changed one: 11 nets added, 53 nets with other pins, 44 with other
wires, of which two kept their pins (``clknet_leaf_1__04954_`` and
``net13961``, rerouted beyond the change), changed wires on M1 to M7 and
V1 to V6, and no change in the supply nets. The stage repeated to the same
DEF sum when run again at the same thread count.

The timing stage's figures are below in ps, by the router's timer, which
takes two inputs on one net as switching together (section 1.4). The base,
timed by the same session, gave the same corner figures within 0.1 ps.

=============== ============ ============ ============
Mode, corner    Setup WNS    Hold WNS     Base setup,
                                          hold
=============== ============ ============ ============
func SS         +120.8       +31.6        +120.8, +31.6
func TT         +235.8       +14.4        +235.7, +14.5
func FF         +298.6       +5.4         +298.6, +5.4
shift SS        +600.2       +31.6        +600.3, +31.6
=============== ============ ============ ============

The paths that the change touched, from the same report (func mode):

================= ============ ============ ============
Path              Setup SS     Hold SS      Hold FF
================= ============ ============ ============
set               +4,409.7     +108.6       +40.5
error             +4,409.7     +108.6       +40.5
clear             +4,258.5     +263.6       +116.8
hold loop         +9,789.2     +93.8        +38.1
status read       +9,697.2     +140.3       +58.6
read data bit 1   +3,921.2     +140.3       +58.6
read data bit 0   +4,223.6     +111.1       +45.3
KGEN_ID bit 0     +4,261.8     +222.5       +95.7
read data out     +4,752.5     +148.0       +66.2
scan in           +9,836.3     +70.5        +24.3
scan out          +9,808.5     +87.0        +33.2
================= ============ ============ ============

1.3 Sign-off of the change
--------------------------

The partition's run gave SIGNOFF PASS with 30 checks. The top's run with
``--record`` passed 31 checks, with ``rebuilt`` failing only because the
PHY's views had not been built (``make phy-views``, which ``make
signoff-top`` runs first); with them, ``rebuilt`` passed 4 of 4 in a run of
its own. Its figures renewed ``runs/signoff.csv`` (commit 58a7d7c): 8,947
synthesized cells from the changed RTL, 23,314 timed endpoints and
264,529 um of wire, with slacks and power as before. ``frozen`` passed 7 of
7 (cells added, removed, resized and moved 0, nets rerouted 55, the spare
flop's clock pin the one change allowed), ``equiv`` proved 362 outputs and
3,600 registers equal to the changed RTL's netlist, and ``gatesim`` passed
all 24 items, the APB error test with the refused bit among them, on the
synthesized and the final netlist. Among the faults, the planted used spare
left on its tie (``used_spare_on_tie``) failed the spare check with three
failures, as it does by hand.

1.4 The top view's check
------------------------

The top view's check first failed at SS: one of 7,094 figures, the falling
hold of ``apb_penable``, stood 12.06 ps from flat timing (60.91 ps flat,
72.97 ps in the view), on the view's pessimistic side; FF passed with the
same port at 7.23 ps. Flat timing in OpenSTA gave the worst hold path from
that port through the change's set logic to the refused register at
+130.80 ps; the router's timer gave +119.32 ps on the same path, 9 ps of it
on ``spare_c19_oai22_2``, whose B1 and B2 carry one net. The router's
delay calculation for that gate shows the cause: it takes two inputs on
one net as switching together, while OpenSTA, which sign-off and flat
timing use, takes each alone. The top's views are now written with each
input timed alone (tool layer, ``PNR_VIEW_TCL``; commits f1cd87a and
81c1e89). The check then passed at both corners with every figure within
1.50 ps, hold within 0.79 ps.

1.5 Margins beside release 1.1
------------------------------

Release 1.1's figures are those of its release (run 31) and, where that run
gave none, of its rebuilt top timed here in the same way: the sign-off
command's slack and clocks checks on the base DEF, the timing stage's
session on the base database, and flat timing and the budget check on the
base netlist and parasitics.

======================================= ======================== ======================== =====================
Figure                                  Release 1.1              Release 1.2              Change
======================================= ======================== ======================== =====================
Top setup, SS / FF                      +122.1 / +320.8 ps       +122.1 / +320.2 ps       0 / -0.6 ps
Top hold, SS / FF                       +29.1 / +3.9 ps          +29.1 / +3.9 ps          0 / 0
Flat func setup SS, hold FF, TT         +88.2, +5.4, +14.5 ps    +88.2, +5.4, +14.4 ps    0, 0, -0.1 ps
Flat shift setup SS, hold FF            +598.5, +5.4 ps          +596.8, +5.4 ps          -1.7, 0 ps
Tightest partition budget, func / shift 6.7 / 6.2 ps             6.0 / 6.1 ps             -0.7 / -0.1 ps
Summed drop, VDD                        1.68%                    1.68%                    0
Clock spread ``clk``, SS / TT / FF      306.4 / 234.2 / 194.0 ps 306.4 / 234.2 / 194.0 ps 0
Clock spread ``pclk``, SS / TT / FF     177.8 / 139.0 / 116.8 ps 178.1 / 139.1 / 116.9 ps +0.3 / +0.1 / +0.1 ps
Sign-off clock skew, port skew          20.1, 12.3 ps            20.1, 12.3 ps            0
======================================= ======================== ======================== =====================

No figure lost more than 5 ps, so none needed a cause. The largest loss is
1.7 ps, of the flat shift setup. The clock spread is
the router's setup skew over each clock's registers; the ``pclk`` figure
grew by the spare flop that joined that clock. The budget figures of
``u_part0`` moved by up to 0.8 ps (inputs earlier, outputs later), which
was not traced.

2 make signoff (run 36)
=======================

Release 1.2 is commit 09edc8e. It was cloned fresh beside the repository's
usual place, with a new, empty build folder. ``make signoff`` started at
13:25:34 UTC and ended with exit status 0 after 85 min 16 s. The flow ran on
8 threads (the ECO stages on 4), and each sign-off run on 8. It synthesized
the partition, release 1.1's top from release 1.1's RTL and the changed
top, laid out the partition and release 1.1's top to their final stages,
checked the base's DEF sum, made the change in ``11_spare_eco`` and
``12_eco_timing``, streamed the GDS, ran the sign-off command on the
partition and then on the top, and ran the project's own checks. The
results are listed below.

============================== ===============================================
Part                           Result
============================== ===============================================
``kgen_partition`` sign-off    SIGNOFF PASS, 30 checks, lock and record (19 of
                               19) included, 5 of 5 faults
``kgen_top`` sign-off          SIGNOFF PASS, 33 checks, lock and record (20 of
                               20), frozen (7 of 7) and equiv (6 of 6)
                               included, 6 of 6 faults
frozen figures                 cells added, removed, resized and moved 0;
                               nets rerouted 55
equiv                          362 of 362 outputs and 3,600 of 3,600
                               registers proved equal to the changed RTL's
                               netlist
gate-level simulation          24 of 24, the APB error test with the refused
                               bit on the synthesized and the final netlist
four-state reset check         1 passed
scan shift and capture         8 and 40 chains shift, 8 and 40 capture; chain
                               39 of 279 flops with the refused register
targets                        5 of 5 at each level
flat timing                    func SS +88.2 / +31.7, FF +5.4, TT +14.4;
                               shift SS +596.8 / +31.7, FF +5.4, TT +14.4
budget check, spread charged   every partition port within its budgets; the
                               tightest is ``scan_in[4]`` of ``u_part0`` at
                               6.0 ps at FF in func, 6.1 ps in shift
summed drop                    partition GDS 59306f9f02e8 in both runs; VDD
                               1.68%, VSS 1.33%
top view against flat timing   7,094 figures within 10 ps at SS and at FF,
                               the worst 1.50 ps
spare check                    9 of 9 in the partition, 13 of 13 at the top
                               with the used spares; worst cells 21.79 and
                               27.73 um from a whole cluster, 38.10 um from a
                               whole unused one at the top (not judged)
============================== ===============================================

The verdict lines of both sign-off runs, and of the release bars of run 37,
are in ``runs/signoff_release_1_2_kgen_partition.txt`` and
``runs/signoff_release_1_2_kgen_top.txt``. The spare-cell maps that this
build wrote are committed as ``runs/spare_map_kgen_partition.tsv`` and
``runs/spare_map_kgen_top.tsv``; the top's marks the 11 used spares.

Both levels' final DEFs have the same SHA-256 as those of run 35 (the top's
e978508c...), and every recorded figure of ``runs/signoff.csv`` came out
equal. The pictures in ``runs/`` were drawn from this build (``make
pictures-spares`` and the routed pictures of the top). The mutant draws
are those of release 1.1: the top catches 30 of 30 and 20 of 20, the
partition 27 of 30 and 19 of 20, with survivors 3, 17, 29 and 99. Coverage
is 100% of lines and branches at both levels. Neither bench check gave a
note of exceeding its 40 s.

.. figure:: kgen_top_spares.png
   :width: 900

   The top's placement in run 36 with its 26 spare clusters outlined in red
   (spares red, their tie cells orange), and the 11 spares that the change
   used in blue.

``runs/kgen_top_spares_used.png`` shows the part of the same picture around
clusters c18 and c19, and ``runs/kgen_partition_spares.png`` the
partition's 16 clusters, both from this build.

3 Release bars (run 37)
=======================

After run 36, ``signoff run signoff/NAME.toml --release --out
build/release/NAME`` ran on both levels side by side in the same clone, on
the layouts of run 36, the partition with 4 jobs and the top with 7, while
the mutant proofs of run 38 ran beside them. Both passed, as listed below.

================== ========================================= ============
Level              Verdict                                   Time
================== ========================================= ============
``kgen_partition`` SIGNOFF PASS, 30 checks; not applicable:  33 min 12 s
                   frozen, antenna, rebuilt, levels
``kgen_top``       SIGNOFF PASS, 33 checks; not applicable:  44 min 41 s
                   antenna
================== ========================================= ============

4 Mutant proofs (run 38)
========================

``make -j 4 formal formal-controls`` in the same clone proved the four
surviving partition mutants (3, 17, 29 and 99) unobservable at the
partition's ports under the interface's rules, and each control, which
frees one assumption, failed as it must, with a trace that differs at the
pins. The reach check found its covers. It took 21 min 39 s; the longest
proof, mutant 29, took 21 min 38 s. The partition's RTL is release 1.1's,
so the proofs are those of release 1.1 run again.

5 Hand-off and exit run (run 39)
================================

``make handoff exit-run`` in the same clone took 10 min 8 s. The hand-off
wrote the top's views, checked them against flat timing (7,094 figures
within 10 ps at SS and at FF, the worst 1.50 ps), and wrote
``build/handoff`` with 35 files from the released layouts; its manifest
names commit 09edc8e with a clean tree and finds every layout stamp's
committed inputs as committed, the base's stages and release 1.1's RTL copy
among them. The top's files are those of the change: GDS, DEF, netlist,
SPEF, LEF, Liberty at SS, TT and FF, and the spare-cell map with the 11 used
spares named by their function. The exit run checked the folder against its
sums and timed both levels flat from it alone: func setup +88.2 ps at SS,
hold +31.7 ps at SS, +5.4 ps at FF and +14.4 ps at TT, and shift setup
+596.8 ps, every session passing.

6 The partition against release 1.1
===================================

The partition's flow, netlist and constraints are release 1.1's. The sums
below are those of run 36's files. Each equals the sum of the same file of
release 1.1, rebuilt from commit 9e06751 in another fresh clone with an
empty build folder (``make flow-partition``, 1 min 55 s), and so do the TT
and FF parasitics; the exception is the GDS: the GDS writer puts its time of
writing into the library and every structure header, so the rebuilt GDS
has its own sum. Set back to 2026-12-21 09:06:08, the time at which run 31
wrote release 1.1's, by ``scripts/gds_restamp.py``, its sum starts with
fac8f17b1a69, the sum of release 1.1's partition GDS that run 31's summed
drop printed, and so does the GDS of the rebuild of 9e06751; the script's
search from 09:00:00 reached that time first.

================================ ================================================================
File                             SHA-256 in run 36
================================ ================================================================
``kgen_partition/final.def``     db0cab025f500e0f99223ef9dc2bfe90b902e60c4b5311bf4f91aed8621c6aa6
``kgen_partition/final.odb``     e21617ab457fd7bc0a5ff44744f966beda5c9673a84659d590bbdeebc470609b
``kgen_partition/final.v``       984b7685a9973b5590ef51be15b953c7f5dac1925a14a1789c069080587e1df0
``views/kgen_partition.lef``     3f862356950a2e377dd96d43294cbee8c4771ad3876bea2a8ebac65b824b6609
``views/kgen_partition_ss.lib``  2cab56542469b7163976e47e5128ea20ad1be4ae063edab1b77521da9aeb30b4
``views/kgen_partition_tt.lib``  8a6da9b37bc9b9067f393def377d05cae8dea512f0178677b1149e85daf3ca98
``views/kgen_partition_ff.lib``  bf9224c2f0e561dd0df78920ab9152edbf965fd79f11ea5cfde2ebdd07e72c51
``views/kgen_partition_ss.spef`` 9c0578c5b1963fa155065b4c1497da162ee519a162614c184d96c11f9c2cc0d1
``kgen_partition/final.gds``     59306f9f02e83439fbc51bdc6080eefaee348ff308794210914361346159f2e8
restamped to 09:06:08            fac8f17b1a69d8910f2511413311c2b78cefc7e60144bca01a1511528b350772
================================ ================================================================

The base's files: the top's synthesized netlist from release 1.1's RTL,
c2f4e06aa442c8d827de22196db6fb1210e66f7bb9c082c53f546b8c9f5ea050, and its
final DEF, 3515bc9fbbe18df9872c440284f04b2335b60921f11e32eb197cb7c0474a2a74,
both as in release 1.1.

7 Continuous integration
========================

``.ci/run`` ran in another fresh clone at commit 09edc8e with an empty home
folder and only the tool paths in its environment, beside run 36's own
checks: 9 passed, 0 failed, in 9 min 18 s. It ran again in a fresh clone
at commit e2dae32, after the record and documents and the spare check's
shared reader had landed: 9 passed, 0 failed, in 8 min 39 s.
