.. ===========================================================================
.. budget_check_2.rst: partition budgets revised from the budget check
.. ===========================================================================

########################################################
Runs 14 to 17: partition budgets revised and both closed
########################################################

The first budget check of the banded top (run 12) found the top using more
than the partition's setup budgets at 227 port figures in functional mode
and 1,324 in shift mode. Flat timing still passed, since the partition's
internal paths from those pins had slack to spare. The worst cases are
listed below in ps.

=========================== ============ ======== ====================================
Port                        Budget       Used     Cause
=========================== ============ ======== ====================================
``u_part0/twr_data[45]``    400          572.3    table-write bus from the spine,
                                                  through the near partition's band
``u_part3/tuple_valid``     500          513.3    port buffer and hold pads
``u_part3/scan_in[5]``      500          507.6    port buffer and hold pads
``scan_en`` (shift)         3,000        4,011.3  the top's ``scan_en`` tree
``scan_out`` (shift)        3,000        3,022.1  the top's port buffer
=========================== ============ ======== ====================================

First revision (commit c60c9bb). Tuple and scan inputs 600 ps, table-write
inputs 650 ps, shift inputs 4.5 ns and shift outputs 3.5 ns. The partition
was synthesized again against them. Its netlist came out 0.4% smaller, and
the floorplan, which derived the outline from 53% starting utilization,
shrank the die to 82.350 um. Global routing then left an overflow of one
on M2 at the east mouth of the wiring band (115% of capacity at x 53.6 to
55.9, y 82.1 to 84.4 um).

Fixes (commit f48fb97). The outline frozen at RTL freeze stands and the
netlist's own figure is only reported. The start is 52.8%, inside the 1%
margin. The east mouth is held to 40% density instead of 50%. The partition
then routed with no violation. In the top rebuilt on its views the check
found three ports beyond the revised budgets. ``rst_n`` of ``u_part3``
arrived at 460.7 ps against 400, and ``tuple_ready`` of ``u_part0`` and
``u_part1`` left at 569.7 and 572.1 ps against 550. The table-write inputs
came within 0.2 ps of 650.

Second revision (commit 16a063d). Every budget keeps about 50 ps or more
above what the top used. Table-write inputs are 700 ps, ``key_ready`` and
``rst_n`` 550 ps, every output 650 ps, and shift ``scan_en`` and
``scan_in`` 5 ns. Both levels were rebuilt (``make flow-partition
flow-top``), then timed flat and checked (``make flat-timing budget-check``
into output folders of their own). The results are given below
in ps. Setup is at SS, and the layout figures are the flow's own extraction.

============================== ========= ========= ========= ====================
Run                            Setup SS  Hold SS   Hold FF   Other
============================== ========= ========= ========= ====================
14 partition, routed           +22.8     +33.3     +7.1      0 router violations
15 top, routed                 +107.4    +34.5     +5.2      0 router violations
16 flat, func                  +83.1     +33.3     +6.9      TT hold +18.1
16 flat, shift                 +592.0    +33.3     +6.9      TT hold +18.1
17 budget check                0 beyond  0 beyond  0 beyond  both modes
============================== ========= ========= ========= ====================

The partition's own setup slack fell from +111 to +22.8 ps, because its
input budgets now leave less of the cycle inside it. In flat timing the
same paths have +83.1 ps, since the top delivers the inputs 100 ps or more
inside their budgets. The closest figures of the check are the tuple and
scan inputs at FF, 9.7 ps above the partition's mean early clock arrival,
and ``key_data[233]`` at 14.1 ps.

Not judged by the check: the spread of the top's insertion at each
partition's clock pin (about 8 ps at FF), which flat timing covers, and
setup at corners other than SS.
