.. ===========================================================================
.. grade_layout_1.rst: runs 45 to 51, the 1.25 GHz grade's layouts
.. ===========================================================================

#####################################################
Runs 45 to 51: the 1.25 GHz grade's layouts at 0.8 ns
#####################################################

These runs took the grade's RTL of commit c87be0f through its own settings,
constraints, pin lists and spare sites to both levels' final layouts, their
sign-off and the project's own checks, and checked that the 1.0 GHz grade
still builds to release 1.2. Setup is at SS and hold at FF, with 5% OCV and
30 ps setup and 10 ps hold uncertainty.

1 First build and the partition budgets (run 45)
================================================

Run 45 built both levels of the grade in a clone at commit 28217b0, with
every partition budget at 80% of the 1.0 GHz grade's. The partition routed
with no router violation at -18.3 ps setup, on the table-write inputs into
the write register at their 560 ps budget (``twr_table[2]``), and +5.9 ps
hold. The top routed at +29.4 ps setup and +5.1 ps hold. Flat timing passed
in both modes at +72.6 ps setup (func, SS), +5.8 ps hold (FF) and +13.6 ps
hold (TT). The budget check measured what the top uses at each partition
port, at SS:

=============================== ========== ==========
Ports                           Budget     Used, ps
=============================== ========== ==========
``tuple_valid``, ``tuple_data`` 480        432.7
``scan_in``                     480        400.1
table-write inputs              560        435.0
``key_ready``, ``rst_n``        440        299.2
``tuple_ready``, ``scan_out``   520        492.2
``key_valid``, ``key_data``     520        468.7
``twr_done``                    520        304.9
=============================== ========== ==========

Commit 6ff6c26 set the table-write inputs to 500 ps, and ``tuple_ready`` and
``scan_out`` to 560 ps, each about 45 ps or more above the top's use. The
partition then routed at +6.7 ps setup and +7.2 ps hold.

2 First sign-off of the partition (run 46)
==========================================

The sign-off command on the partition of commit 6ff6c26 passed 28 checks
and failed two:

::

    FAIL  electrical   12 of 13 items passed, 86 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    ERROR record       0 of 1 items passed, 0 s

The scan stitch leaves the clock gates' test enables on the ``scan_en``
port, and timing repair had buffered them in every layout of the 1.0 GHz
grade. In this one it left the test enables of the two root clock gates of
the range search on the port. Commit 44b7d90 gives the stitch a setting
that puts those loads behind a buffer of their own, which the grade sets.
The record had no rows for the grade yet.

The top's spare check failed its distance bound in the same build:
``rebuffer2437`` lay 38.18 um from the nearest cluster, against 30 um. The
sites had been planned from a top built on the 80% budgets. Commit c0343aa
planned them again from the grade's top built without spares on the
partition of commit 44b7d90 (27 clusters, every cell within 24.9 um of a
site at planning).

3 Sign-off of the rebuilt layouts (run 47)
==========================================

The partition was rebuilt with the stitch setting, and the top with the new
sites. The partition placed at -29.0 ps before the clock tree and routed at
+11.1 ps setup and +7.0 ps hold after its ECO stage. The top placed at
+41.3 ps and routed at +31.4 ps setup and +5.4 ps hold by the flow's own
figures. Both sign-offs ran with ``--record``.

- ``kgen_partition_1g25``: 28 checks passed, electrical among them. The
  faults check failed on one fault whose list of needed files lacked the
  placed DEF, which the floorplan check's outline comparison reads, so that
  the command failed on the clean copy. Commit 54b265a adds the DEF, and the
  faults check alone then passed 5 of 5.
- ``kgen_top_1g25``: 30 checks passed, faults 5 of 5 among them. The levels
  check failed because the partition's report said FAIL.

The figures of the record are below.

=============================== =================== ===================
Figure                          Partition           Top
=============================== =================== ===================
Setup slack, ps                 +11.0               +75.9
Hold slack, ps                  +6.6                +6.6
Cells after synthesis           8,962               8,955
Cell area, um2                  2,319.3             3,297.2
Wire length, um                 124,390             266,843
Power at TT, mW                 24.8                159.3
Key latency, cycles             11                  11
Throughput per partition        312.5 Mkeys/s       312.5 Mkeys/s
=============================== =================== ===================

The top's power is with the workload's activity at TT, against 128.3 mW in
the 1.0 GHz grade (run 36).

The routed levels of run 47 are drawn below. Release 2.0's build (run 53)
draws the same top picture byte for byte, and the partition from the same
final DEF at another size (``runs/release_2_0.rst``, section 6).

.. figure:: kgen_top_1g25_layout.png
   :width: 900

   The routed top of the 1.25 GHz grade on release 1.2's outline.

.. figure:: kgen_partition_1g25_layout.png
   :width: 300

   The routed partition of the 1.25 GHz grade, 82.46 x 96.12 um, with the
   prefix, exact-match and range SRAMs along its south edge.

4 Own checks (run 48)
=====================

On run 47's layouts, every own check of the grade that does not read a
sign-off report passed:

- the four-state reset check at 0.8 ns;
- scan shift and capture of the partition's 8 chains and the top's 40;
- flat timing of both levels in both modes: func +71.3 ps setup at SS,
  +27.5 ps hold at SS, +5.4 ps at FF and +16.1 ps at TT; shift +352.1 ps
  setup at SS;
- the partition budget check, 0 of 3,144 port figures beyond budget in the
  functional mode and 0 of 3,148 in shift, the tightest the hold of
  ``tuple_data[240]`` of ``u_part3`` at 2.9 ps at FF;
- the top view's check against flat timing, within 1.95 ps at SS and
  1.23 ps at FF over 7,094 figures;
- the spare check of both levels, the partition's farthest cell at
  21.46 um of 25 and the top's at 27.59 um of 30;
- the top's outline and pins against release 1.2, 11 of 11.

The targets check and the summed drop read the sign-off reports and ran
with run 50.

5 The 1.0 GHz grade (run 49)
============================

The grade's changes to the layout scripts changed their sums, so the 1.0
GHz grade's stages ran again in the working build, then its top views.
``make check-release-1-2-sums`` then compared 24 files with release 1.2's
sums: the three synthesized netlists, the final DEFs and netlists, the
partition's LEF, Liberty and parasitics, the top's views and both GDS, the
latter with the writer's time stamps set to zero on both sides.

::

    24 of 24 files of build as in release 1.2
    PASS release 1.2 sums

6 Sign-off of both levels (run 50)
==================================

Both sign-offs ran again, without ``--record``, on run 47's layouts: the
partition's at commit 54b265a, then the top's at commit aadd7bf. The
partition gave SIGNOFF PASS with 30 checks, faults 5 of 5 and record 19 of
19 among them, and the top gave SIGNOFF PASS with 32, levels, faults 5 of 5
and record 20 of 20 among them (``runs/signoff_kgen_partition_1g25.txt``,
``runs/signoff_kgen_top_1g25.txt``). The own checks that read the reports
then passed:

- the targets of both levels: key latency 11 cycles, result latency 2,
  312.5 Mkeys/s, SLVT 4.3% of the partition's cells, 3.6% of the top's and
  4.1% flat, starting utilization 52.7%;
- the summed drop of both levels, below in mV at the worst pins of each
  rail.

====== ========== ========= ======== ======== ======
Rail   Pins       Partition Top      Sum      Sum %
====== ========== ========= ======== ======== ======
VDD    partitions 1.60      13.06    14.66    2.09
VDD    PHY        0.00      9.22     9.22     1.32
VSS    partitions 1.46      10.24    11.70    1.67
VSS    PHY        0.00      8.91     8.91     1.27
====== ========== ========= ======== ======== ======

The grade's hand-off (``make handoff-1g25``) wrote 35 files with a clean
manifest at commit aadd7bf, and its exit run timed the folder flat with the
figures of run 48. The draws of the sign-off command's mutant check left
survivors 3 and 28 in the partition and 14 at the top. Survivor 3 is proved
unobservable at the partition's ports; 28 and 14 change a root compare and
are shown observable by a bounded run that finds the difference at the key
port, so they stay listed (``formal/README.rst``, section 9). CI passed in a
fresh clone at commit 930b13e with an empty home folder, 10 steps of 10 in
10 min 25 s, among them the grade's bench at 0.8 ns, and again at commit
392a703 in 8 min 34 s and at commit 9dcf85e in 8 min 24 s.

7 The grade's make target from an empty build (run 51)
======================================================

Run 51 ran ``make signoff-1g25`` in a fresh clone at commit e8861fc with a
new, empty build folder, as release 2.0 will. The partition's synthesized
netlist, final DEF, GDS and timing views came out byte-identical to those of
the working build (run 47). Its sign-off passed 28 checks and failed
``faults`` on all five, each on the clean copy:

::

    error spare_dropped: the command fails without the fault: make[2]: *** No rule to
    make target 'check-spares-partition-1g25'.  Stop.

The faults' commands name grade targets such as
``check-spares-partition-1g25``, and their make inherited ``GRADE=1g25`` from
``make signoff-1g25``, where the grade's pattern rules were not defined. The
runs of run 50 had started the sign-off command from a shell, so they did
not meet it. Commit 45e798f defines the rules inside a grade's make too.
The clone lay outside the folder that holds the locked files, so its
``lock`` check had nothing to compare (N/A); release 2.0's clone must stand
beside the project, where ``signoff lock`` finds them. The run stopped after
15 min 48 s, before the top.

After the fix, ``make signoff-partition-1g25`` ran the partition's sign-off
in the working build, with the grade in make's flags as release 2.0 will,
and gave SIGNOFF PASS with 30 checks, faults 5 of 5 and record 19 of 19
among them. The top's sign-off then ran with the grade in make's flags as
well, into a folder of its own, and gave SIGNOFF PASS with 32 checks, faults
5 of 5, levels and record 20 of 20 among them.
