.. ===========================================================================
.. integration.rst: notes for chip integration of Falster-KGEN
.. ===========================================================================

##############################
Falster-KGEN integration notes
##############################

Falster-KGEN is delivered as one top-level block, ``kgen_top``, with four
copies of one hardened partition, ``kgen_partition``, and the SerDes team's
PHY macro ``lookaside_phy`` inside it. These notes list what the chip needs
to place, clock, power and time the block. The ports and registers are
defined in the interface description.

1 Hand-off views
================

The views below are built by ``make flow`` from a clean checkout. None of
them is committed; they are rebuilt from the committed RTL, constraints and
scripts. The top level's own abstract and timing views are not written yet,
so a chip that instantiates ``kgen_top`` as a block has its GDS, netlist and
parasitics but no LEF or Liberty of it; this is an open item.

================= ================================================ ===============================
View              ``kgen_partition``                               ``kgen_top``
================= ================================================ ===============================
GDS               ``build/kgen_partition/final.gds``               ``build/kgen_top/final.gds``
LEF abstract      ``build/views/kgen_partition.lef``               not written yet
Liberty           ``build/views/kgen_partition_{ss,tt,ff}.lib``    not written yet
Netlist           ``build/kgen_partition/final.v``                 ``build/kgen_top/final.v``
SPEF              ``build/views/kgen_partition_{ss,tt,ff}.spef``   ``build/kgen_top/final.spef``
SDC               ``constraints/kgen_partition_*.sdc``             ``constraints/kgen_top_*.sdc``
================= ================================================ ===============================

The PHY's views (LEF, Liberty at SS, TT and FF, behavioral model) are
written by the project from the SerDes team's figures and stand in
``macros/lookaside_phy``.

2 Clocks and resets
===================

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous to each other.
``rst_n`` and ``presetn`` may be asserted and released at any time, each
alone or both together; the block synchronizes them. The core-clock tree of
the top enters at the spine's north edge.

3 Test
======

Scan shifts at 100 MHz with ``test_mode`` and ``scan_en`` at 1. The block
has 40 chains, from ``scan_in[i]`` to ``scan_out[i]``, and every chain
inverts its data, since the scan flops have only an inverted output. Chains
8N to 8N+7 lie in partition N, 32 to 38 in the spine's ``clk`` domain and 39
in its ``pclk`` domain.

4 Power
=======

The block takes one supply pair, VDD and VSS, from bumps on a 50 um pitch per
rail over its M8 and M9 landing straps. No bump may sit over the PHY, whose
lanes reach bumps directly above it.
