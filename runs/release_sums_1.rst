.. ===========================================================================
.. release_sums_1.rst: sums targets of releases 1.2 and 2.0
.. ===========================================================================

#################################################
Run 57: sums targets that build what they compare
#################################################

A release's sums list holds the SHA-256 of the files that one speed grade
builds: the synthesized netlists, the final DEFs, netlists and GDS of both
levels, the partition's LEF, Liberty and parasitics, the top's parasitics
and the top's LEF and Liberty. A sums target compares a build folder with
such a list. In release 2.0's clean run (run 52), ``make
check-release-1-2-sums`` straight after ``make signoff`` matched 22 of 24
files, because the top's LEF and TT view are written only by ``make
views-top`` or ``make handoff``. The target compared whatever the folder
held, so its verdict depended on what had run before it.

1 Change
========

The sums targets stand in ``flow/releases.mk``, which the Makefile
includes. In the default build folder each target first makes the files
of its list through the grade's own targets, in two steps: the netlists,
layouts and partition views, then the top's views, whose rules wait only
for a missing layout. A stage reruns only when the content of its inputs
changed. When ``SUMS_BUILD`` names another folder, nothing is built and a
missing file fails. The targets and their lists are given below.

============================ ======================================= ===== =========================================
Target                       List                                    Files Targets made first
============================ ======================================= ===== =========================================
``check-release-1-2-sums``   ``tests/cases/release_1_2.sha256``      24    ``synth-partition synth-top
                                                                           synth-top-base final-partition
                                                                           views-partition base-top final-top
                                                                           spare-eco-top``, then ``views-top``
``check-release-2-0-sums``   ``tests/cases/release_2_0_1g25.sha256`` 20    the same with ``GRADE=1g25``, without
                                                                           the base and the metal-only change
============================ ======================================= ===== =========================================

``scripts/release_sums.py --grade 1g25`` lists the 1.25 GHz grade's files,
which are the 1.0 GHz grade's kinds in the grade's folders, without the
top's base layout. It wrote ``tests/cases/release_2_0_1g25.sha256`` from
the build folder of runs 52 to 56 (release 2.0, commit f0eedaa). Its sums
begin with the digits given in the record of release 2.0, section 8. The
GDS of release 2.0 already carry zero time stamps, and the list's header
says so. Run on release 1.2's build folder, the script wrote
``tests/cases/release_1_2.sha256`` again byte for byte.

2 Failure on a changed file
===========================

Copies of only the files that each list names were made under
``/var/cache/kgen/scratch_sums``, one folder for each list. One byte at
offset 4096 was changed in one file of each (``a`` to ``0`` in
``views/kgen_partition_tt.lib``, ``4`` to ``0`` in
``kgen_top_1g25/final.def``):

::

    make check-release-1-2-sums SUMS_BUILD=/var/cache/kgen/scratch_sums/release_1_2
    views/kgen_partition_tt.lib: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    23 of 24 files of /var/cache/kgen/scratch_sums/release_1_2 as in release 1.2
    FAIL release 1.2 sums

    make check-release-2-0-sums SUMS_BUILD=/var/cache/kgen/scratch_sums/release_2_0_1g25
    kgen_top_1g25/final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    19 of 20 files of /var/cache/kgen/scratch_sums/release_2_0_1g25 as in release 2.0 at 1.25 GHz
    FAIL release 2.0 sums at 1.25 GHz

Both ended with exit status 2. With the byte set back, both copies passed
(24 of 24 and 20 of 20). With the top's TT view taken out of the 1.25 GHz
copy, the target built nothing and failed on the missing file:

::

    top_views_1g25/kgen_top_tt.lib: FAILED open or read
    sha256sum: WARNING: 1 listed file could not be read
    19 of 20 files of /var/cache/kgen/scratch_sums/release_2_0_1g25 as in release 2.0 at 1.25 GHz
    FAIL release 2.0 sums at 1.25 GHz

3 The working build
===================

Both targets then ran on the working build, which holds both grades built
in full, in the working checkout at commit 98b2bc7 with this change not
yet committed:

::

    make check-release-1-2-sums
    24 of 24 files of build as in release 1.2
    PASS release 1.2 sums

    make check-release-2-0-sums
    20 of 20 files of build as in release 2.0 at 1.25 GHz
    PASS release 2.0 sums at 1.25 GHz

They took 11 s and 8 s. Every stamp of both grades (38 and 34) was summed
again and left as it was, so no synthesis, layout stage or view session
started, and no file of either grade was rewritten. The 1.25 GHz grade's
files of the working build thus equal release 2.0's byte for byte.

4 Before and after
==================

The results of the runs above are compared below with the targets as
release 2.0 had them.

================================== ================================= ==============================
Case                               Before                            After
================================== ================================= ==============================
1.2 sums straight after            22 of 24, FAIL (run 52)           ``views-top`` runs first; not
``make signoff``                                                     run here (section 5)
1.2 sums, working build            24 of 24, PASS (run 49)           24 of 24, PASS
1.2 sums, one byte changed         not shown                         23 of 24, FAIL
1.25 GHz grade against release 2.0 no target                         20 of 20, PASS
1.25 GHz grade, one byte changed   no target                         19 of 20, FAIL
1.25 GHz grade, top TT view        no target                         19 of 20, FAIL
missing from a copy
================================== ================================= ==============================

5 Not run
=========

The build step was not seen to make a missing file: every file was in
place in the working build, and taking one out there would rewrite files
that other runs read. The first clean build that runs a sums target after
``make signoff`` will show it. ``make signoff`` and the layout flow were
not run.
