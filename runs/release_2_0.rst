.. ===========================================================================
.. release_2_0.rst: release 2.0, the 1.25 GHz grade beside release 1.2
.. ===========================================================================

####################################################################
Runs 52 to 56: release 2.0, the 1.25 GHz grade beside release 1.2
####################################################################

Release 2.0 is commit f0eedaa. It holds both speed grades: the 1.0 GHz
grade, which builds release 1.2 (commit 09edc8e), and the 1.25 GHz grade
``1g25`` (specification, section 13). All runs below were made at that
commit in one fresh clone, beside the repository's usual place so that the
sign-off command's lock check finds the locked files, with a new, empty
build folder. The clone was never brought forward. The continuous
integration ran in another fresh clone at the same commit.

1 Both grades' make targets (runs 52 and 53)
============================================

``make phy-views``, which both grades read, ran first, in under a second.
``make signoff`` (the 1.0 GHz grade, run 52) then started at 22:14:45 UTC
and ``make signoff-1g25`` (run 53) 20 s later, side by side, each with the
flow on 8 threads and each sign-off run with 8 jobs. Both ended with exit
status 0: ``make signoff`` after 85 min 59 s, ``make signoff-1g25`` after
88 min 3 s. Each synthesized its levels, laid them out to their final
stages, streamed the GDS, ran the sign-off command on the partition and
then on the top, and ran the project's own checks. Run 52 also rebuilt
release 1.1's top from release 1.1's RTL, checked its DEF sum, and made
release 1.2's metal-only change on it.

=============================== ============================= =============================
Part                            1.0 GHz grade (run 52)        1.25 GHz grade (run 53)
=============================== ============================= =============================
partition sign-off              SIGNOFF PASS, 30 checks,      SIGNOFF PASS, 30 checks,
                                lock 3 of 3, record 19 of 19, lock 3 of 3, record 19 of 19,
                                faults 5 of 5                 faults 5 of 5
top sign-off                    SIGNOFF PASS, 33 checks,      SIGNOFF PASS, 32 checks,
                                lock 3 of 3, record 20 of 20, lock 3 of 3, record 20 of 20,
                                frozen 7 of 7, equiv 6 of 6,  equiv 6 of 6, levels 1 of 1,
                                levels 1 of 1, faults 6 of 6  faults 5 of 5
partition setup, hold at FF     +20.3 ps, +7.0 ps             +11.0 ps, +6.6 ps
top setup, hold at FF           +122.1 ps, +3.9 ps            +75.9 ps, +6.6 ps
key latency, throughput         10 cycles, 250 Mkeys/s        11 cycles, 312.5 Mkeys/s
power at TT, top and partition  128.32 mW, 20.01 mW           159.32 mW, 24.82 mW
four-state reset check          1 passed                      1 passed, at 0.8 ns
scan shift and capture          8 and 40 chains, each way     8 and 40 chains, each way
targets                         5 of 5 at each level          5 of 5 at each level
flat func SS setup, hold        +88.2 ps, +31.7 ps            +71.3 ps, +27.5 ps
flat hold FF, TT                +5.4 ps, +14.4 ps             +5.4 ps, +16.1 ps
flat shift SS setup             +596.8 ps                     +352.1 ps
budget check, spread charged    0 of 3,144 and 3,148 port     0 of 3,144 and 3,148 port
                                figures beyond budget         figures beyond budget,
                                                              tightest 2.9 ps at FF
summed drop, VDD                1.68%                         2.09%
top view against flat timing    within 1.50 ps at SS, 1.01 ps within 1.95 ps at SS, 1.23 ps
                                at FF (7,094 figures)         at FF (7,094 figures)
spare check                     9 of 9 and 13 of 13, with the 9 of 9 and 10 of 10; 21.46 um
                                used spares; 21.79 um and     and 27.59 um
                                27.73 um
outline and pins                not run for this grade        11 of 11 against release 1.2
=============================== ============================= =============================

Every figure of both grades equals the working build's (run 36's for the
1.0 GHz grade, runs 48 and 50 for the other). The verdict lines and figures
are in ``runs/signoff_release_2_0_kgen_*.txt``. The 1.0 GHz grade's bench
checks gave no note of exceeding their 40 s; in run 53 the grade's
partition bench check noted 44 s, and its top's none.

2 Release 1.2's sums (run 52)
=============================

``make check-release-1-2-sums`` first ran straight after ``make signoff``
and failed: 22 of 24 files matched, and the top's LEF and TT view were
missing, since only the hand-off (``make views-top``) writes them. After
``make handoff`` (section 5) it passed:

::

    24 of 24 files of build as in release 1.2
    PASS release 1.2 sums

The 1.0 GHz grade's synthesized netlists, final DEFs and netlists, views,
parasitics and both GDS (time stamps set to zero) are thus release 1.2's,
built from this commit.

3 Release bars (run 54)
=======================

After runs 52 and 53, ``signoff run signoff/NAME.toml --release --out
build/release/NAME`` ran on each level in the same clone, on the layouts of
runs 52 and 53, beside the proofs and hand-offs: the partitions with 4 jobs,
``kgen_top`` with 7 and ``kgen_top_1g25`` with 6. All four passed, as
listed below (report ``release`` flag set in each).

========================= ========================================= ============
Level                     Verdict                                   Time
========================= ========================================= ============
``kgen_partition``        SIGNOFF PASS, 30 checks; not applicable:  29 min 43 s
                          frozen, antenna, rebuilt, levels
``kgen_partition_1g25``   SIGNOFF PASS, 30 checks; not applicable:  30 min 52 s
                          frozen, antenna, rebuilt, levels
``kgen_top``              SIGNOFF PASS, 33 checks; not applicable:  41 min 22 s
                          antenna
``kgen_top_1g25``         SIGNOFF PASS, 32 checks; not applicable:  44 min 50 s
                          frozen, antenna
========================= ========================================= ============

The slacks equal those of runs 52 and 53. The mutant draws gave the same
survivors as the working build: 3, 17, 29 and 99 in ``kgen_partition``
(90% caught), 3 and 28 in ``kgen_partition_1g25`` (93.3%), 14 in
``kgen_top_1g25`` (96.7%) and none in ``kgen_top``. The top of the 1.25 GHz
grade noted that its bench runs took 44 s against 40 s.

4 Proofs (run 55)
=================

``make -k -j 4 formal formal-controls formal-control-3-1g25
formal-schedule-controls formal-observe-1g25`` ran in the same clone from
23:53:23 to 00:13:58 UTC (20 min 36 s), beside the release bars, and every
step passed:

- the four surviving partition mutants of the 1.0 GHz grade (3, 17, 29 and
  99) proved unobservable by k-induction, the longest (17) in 18 min 47 s,
  and the reach check's covers reached at steps 3 and 7;
- each control, which frees one assumption, failing as it must with a trace
  that differs at the pins (mutants 3, 17 and 99);
- the grade's slot schedule: the single range access and the write order of
  all six tables proved, both covers reached at step 17, and both controls
  (a three-edge grid and a write at the slot's first edge) failing at
  step 15;
- the grade's mutant 3 proved unobservable (5 min 32 s), its control
  failing at step 1;
- the grade's mutants 28 and 14 shown observable: each bounded run from
  reset fails first at ``output_key_data``, at step 21.

5 Hand-off and exit runs (run 56)
=================================

``make handoff exit-run`` (the 1.0 GHz grade) took 11 min 8 s and ``make
handoff-1g25 exit-run-1g25`` 10 min 0 s, one after the other, in the same
clone. Each wrote the top's views, checked them against flat timing
(7,094 figures within 10 ps at SS and FF), and wrote its folder,
``build/handoff`` and ``build/handoff_1g25``, with 35 files: GDS, DEF,
database, netlist, SPEF, LEF, Liberty at SS, TT and FF, SDC of both modes
and the spare-cell map of each level, the PHY's views and the budget
report. Each manifest names commit f0eedaa with a clean tree. Each exit
run checked its folder against its sums and timed both levels flat from it
alone, with the figures of section 1 in every session.

6 Pictures and excerpts
=======================

``make pictures-partition pictures-top pictures-spares`` and the same
targets with ``-1g25`` drew each level from the release build. The top's
routed picture, the port band and every spare picture came out
byte-identical to those committed in ``runs/`` from the builds of release
1.2 (run 36) and of the grade's working build (run 47), so none was
replaced; the partitions' layout pictures in ``runs/`` are drawn at another
size from the same final DEFs, whose sums equal (section 8). The verdict
lines and figures of each level's run, and the verdict of its release
bars, are in ``runs/signoff_release_2_0_kgen_partition.txt``,
``runs/signoff_release_2_0_kgen_top.txt``,
``runs/signoff_release_2_0_kgen_partition_1g25.txt`` and
``runs/signoff_release_2_0_kgen_top_1g25.txt``.

7 Continuous integration
========================

``.ci/run`` ran in another fresh clone at commit f0eedaa with an empty home
folder and only the tool paths in its environment, from 00:25:49 UTC,
beside the release bars: 10 passed, 0 failed, in 9 min 40 s, the grade's
bench at 0.8 ns among them (``top_1g25_function``, 73 s). It ran again in
a fresh clone at commit 12de28a, after this record and the documents had
landed: 10 passed, 0 failed, in 10 min 7 s.

8 The grade's files against the working build
==============================================

The 1.25 GHz grade's files of run 53 equal those of the working build in
which runs 47 to 50 were made, byte for byte. Their SHA-256 sums begin as
below; the GDS are written with zero time stamps.

======================================== ================
File                                     SHA-256
======================================== ================
``synth/kgen_partition_1g25/netlist.v``  f02f200749711628
``synth/kgen_top_1g25/netlist.v``        021424dd04bd8aa8
``kgen_partition_1g25/final.def``        0edd75f5d83faab6
``kgen_partition_1g25/final.gds``        b98e9f1fdbca5fed
``kgen_top_1g25/final.def``              0ae3fdc21d59e515
``kgen_top_1g25/final.gds``              a1f927c037925ef0
``views_1g25/kgen_partition_ss.lib``     09429527f21e685a
``top_views_1g25/kgen_top_ff.lib``       5e02c582073d47b2
======================================== ================
