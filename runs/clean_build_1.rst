.. ===========================================================================
.. clean_build_1.rst: first build of both levels from an empty build folder
.. ===========================================================================

###################################################
Clean build: both levels from an empty build folder
###################################################

``make flow`` was run in a fresh clone with an empty build folder at commit
1fdf57b, to find what a clean ``make signoff`` would meet. The partition
was built in under two minutes and its figures equalled those of the
working build. The top's clock tree stage then stopped, with the partition
clock pin's trim loop unable to read an arrival. The tree had a latency of
449.5 to 589.7 ps and 868 ps of slew at a register, against 108 to 447 ps
and 48 ps in the working build.

The partition's views had been written from its placed database
``6_detail_place.odb``. The make rules chose the database for the views, and
the partition GDS for the top's GDS, by what existed when make started. In
an empty folder that was neither, so the views came from the fallback, with
ideal clocks and estimated wires. The top's GDS would also have left the
partition as a black box.

Fix (commit 6065c6a). The views always take ``final.odb`` and the top's GDS
always takes the partition's ``final.gds``, as plain prerequisites. Run
again at that commit, the clean build reproduced every figure of the working
build: top setup +124.2 ps at SS, hold +26.1 at SS and +5.3 at FF after the
ECO stage, and 0 router violations. Stages took 3 min 19 s in all.
