.. ===========================================================================
.. eco_stage_1.rst: first runs of the ECO stage on both levels
.. ===========================================================================

#############################################
ECO stage: first runs on both routed levels
#############################################

The ECO stage (``make eco-partition``, ``make eco-top``; commits d62e529,
7f05527 and 1d4ab85) takes a level's ``9_detail_route.odb`` to
``10_eco.odb`` and ``10_eco.def``. It extracts the routed wires, reads one
SPEF for each corner with ``read_spef -corner``, and runs each repair only
where its check fails: ``repair_design`` on slew, load or fanout
violations, setup and hold repair against the level's margins (10 ps setup
at both levels, 6 ps hold at the partition and 5 ps at the top). Unchanged
cells are locked while the new and resized ones are legalized, the wires
of every net whose pins changed are destroyed, and the router routes
incrementally. Each run writes ``reports/10_eco.rpt`` with the figures
below. The runs used copies of the routed databases in ``build/eco_dev``
and 4 threads.

Results at the levels' own settings
===================================

The partition came from run 5. The top came from the build with the north
port band (commit ffc9602). Slack is given in ps on extracted wires.
"Option" is the router's own hold repair option that pads only the ends
under the margin, given through ``PNR_OPTIONS_10_eco``.

============================ ============ ============ ============
Figure                       Partition    Top          Top, option
============================ ============ ============ ============
SS setup WNS, before/after   111.0/111.0  124.2/123.1  124.2/124.2
SS hold WNS, before/after    31.7/31.7    26.1/33.4    26.1/26.1
FF hold WNS, before/after    6.3/6.3      5.0/7.3      5.0/5.3
Failing ends, after          0            0            0
Slew, load, fanout, after    0, 0, 0      0, 0, 0      0, 0, 0
Router violations, after     0            0            0
Cells added                  0            1,540        1
Cells resized                0            219          0
Wires destroyed              0            4,587        4
Run time in the script       5 s          25 s         13 s
============================ ============ ============ ============

The partition met every margin, so no repair ran. Its ``10_eco.def`` is
identical to ``9_detail_route.def``, fill included, since the fill is
removed and placed again the same way.

The top's worst FF hold end stood just under its 5 ps margin (printed as
5.0). By default the router's hold repair then also pads every end that
meets the margin narrowly, and it added 1,540 cells for that one end. With
the option it added one buffer. On the top built before the port band, 236
of the 237 ends under the margin were port inputs wired straight to
partition pins, which hold repair cannot reach. There the default repair
added 1,080 cells, and a second run on that output 120 more, with FF hold
at -6.0 ps throughout. With the option it added one.

A second run on its own output changed nothing at either level: no repair
ran, and the DEF was identical to its input, for the partition and for
both top runs.

Raised hold margin
==================

To exercise the repair path on the partition, it was run with a 15 ps hold
margin in place of its 6 ps. Extracted wires come out a little slower than
repair estimates them, so one round stops 1 to 2 ps short of the margin
and a second round goes on.

========================= ============ ============ ============ ============
Figure                    Default      Second run   Option       Second run
========================= ============ ============ ============ ============
FF hold WNS, after        13.9         14.6         12.9         14.1
SS setup WNS, after       109.4        108.8        62.3         57.0
Cells added               1,157        616          566          28
Cells moved by repair     104          1            56           7
Router violations         0            0            0            0
Run time in the script    27 s         27 s         33 s         13 s
========================= ============ ============ ============ ============

With the option, hold repair swapped the input buffer of ``tuple_valid``
(BUFx6f) for a delay cell (HB1xp67), which took 49 ps of SS setup on its
path to a context's clock gate enable. Setup still met.

The router's pin-access stop (DRT-1231) was provoked by making the first
router calls fail with a DRT-1231 line naming an untouched register pin.
After one such stop, the round destroyed that net's wire and the second
call routed clean. After two, it destroyed every signal wire, kept the
guides, and the third call routed clean in 568 s in all.

Not checked
===========

- Sign-off timing on the ECO databases: the sign-off configuration reads
  ``final.def``, which still comes from ``9_detail_route``.
- Equivalence of the partition's ``10_eco.v`` with the RTL, and the final
  stages and GDS built from ``10_eco``.
- A real DRT-1231 from the router. Its message was not seen, so the stage
  looks for the number or the words "access point" and takes the nets from
  the instance pins or net names in those lines.
- Runs at the levels' own thread counts of 8.
