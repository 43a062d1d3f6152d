.. ===========================================================================
.. budget_check_1.rst: partition port budgets against the flat top
.. ===========================================================================

####################################################
Run 12: partition port budgets against the flat top
####################################################

``make budget-check`` (``scripts/check_budgets.tcl`` at 1fdf57b, rules at
c23a8a2) compares the times that the top gives every port of the four
partition instances in the flat sessions of run 11 with the budgets of the
partition's constraints of the same mode. Setup budgets (``-max``) are
judged at SS, hold budgets (``-min``) at SS, FF and TT. Every port beyond
its budget is listed in ``build/budgets/budget_check.rpt`` with its figure
and budget, and the check then exits with 1. An unparsed budget line, a
port without a budget, a budget that names no port or a missing figure file
exits with 2.

1 Figures
=========

A partition's budgets count from its mean clock arrival (``at_mean_arrival``
picks the register nearest it as reference pin). In the flat session the
mean is taken over each instance's register clock pins, the SRAMs left out,
of the rising edge of ``clk``. The early arrivals, with the constraints'
0.95 derate on every clock cell and net from the top's clock port on, give
the early mean, and the late arrivals with 1.05 give the late mean. OpenSTA
counts a ``-max`` input delay from the reference pin's late arrival and a
``-max`` output delay to its early arrival, and the reverse for ``-min``, so
the figures are formed as given below.

====== ====== ==============================================================
Port   Side   Figure, held to the budget
====== ====== ==============================================================
input  max    late arrival less the late mean, at most the budget
input  min    early arrival less the early mean, at least the budget
output max    period less setup uncertainty, plus the early mean, less the
              setup required time, at most the budget
output min    late mean plus hold uncertainty, less the hold required time,
              at least the budget
====== ====== ==============================================================

An input is timed at the cells inside the partition that it drives, and an
output at the cell that drives it, so that each figure carries the
partition's own wire to its pin. The uncertainties are the partition's (30
and 10 ps). Clock reconvergence credit is not taken.

2 Results
=========

Against the budgets in force at c23a8a2, the top of run 11 used 1,551 port
figures beyond their setup budgets and none beyond a hold budget::

    Budgets of func from constraints/kgen_partition_func.sdc
      -max at SS: 227 of 3144 port figures beyond budget
    Budgets of shift from constraints/kgen_partition_shift.sdc
      -max at SS: 1324 of 3148 port figures beyond budget
    FAIL 1551 port figures beyond their budgets

The groups beyond budget are given below in ps, with the budgets of commit
c60c9bb, which were revised from this list.

====== ========================== ====== ======= ======== ==================
Mode   Ports                      Beyond Budget  Worst    Revised budget
====== ========================== ====== ======= ======== ==================
func   ``twr_*`` of ``u_part0``,  220    400     572.3    650
       ``u_part3``
func   tuple inputs, ``u_part3``  5      500     513.3    600
func   ``scan_in`` of ``u_part3`` 2      500     507.6    600
shift  tuple inputs, all four     1,284  3,000   3,063.9  4,500
shift  ``scan_in``, all four      32     3,000   3,058.3  4,500
shift  ``scan_en``, all four      4      3,000   4,011.3  4,500
shift  ``scan_out``, all four     4      3,000   3,022.1  3,500
====== ========================== ====== ======= ======== ==================

The table-write bus leaves the spine's registers and crosses a near
partition to reach a far one. In shift mode the top's own 3 ns budget left
nothing for the port buffers, and the ``scan_en`` tree reaches the
partitions 0.5 to 1.0 ns after the port. Flat setup still passed (run 11),
since the partitions meet their paths with margin inside. With the revised
budgets the same figures pass::

    PASS every partition port within its budgets

The closest hold budget is the tuple input of ``u_part3`` at FF, 9.1 ps
above 0. On the layouts before the port band (the sign-off copies of run 11)
the check found 657 tuple and scan inputs beyond the hold budget at FF,
worst -8.8 ps at SS.

3 Fault planted
===============

A copy of the functional constraints with the tuple input budget cut from
600 to 450 ps, passed as ``BUDGET_FUNC_SDC``, failed with exit status 1::

      -max at SS: 1284 of 3144 port figures beyond budget
        worst on line  70 (input -max 450): u_part3  tuple_valid               513.3 ps
    FAIL 1284 port figures beyond their budgets, report in build/budgets/planted/budget_check.rpt

A copy with ``4OO`` for the ``key_ready`` budget, and one without the
``rst_n`` lines, each failed with exit status 2 (``can't be parsed as a
budget``, ``input rst_n has no -max budget``). The copies were not
committed.

4 Rerun on the rebuilt layouts
==============================

On the layouts of f48fb97 (run 11, section 3) and the revised budgets, three
port figures were beyond budget, all in functional mode at SS::

    func  -max SS  u_part0  tuple_ready            output    569.7 ps against  550.0 ps, +19.7 ps
    func  -max SS  u_part1  tuple_ready            output    572.1 ps against  550.0 ps, +22.1 ps
    func  -max SS  u_part3  rst_n                  input     460.7 ps against  400.0 ps, +60.7 ps
    FAIL 3 port figures beyond their budgets, report in build/budgets/budget_check.rpt

Flat setup passed there too (+74.8 ps), so the partitions absorb the excess.
No hold budget was exceeded; the closest is ``scan_in[6]`` of ``u_part0``,
9.8 ps above 0 at FF. The partition's constraints were not changed here.

5 Not run or not covered
========================

- The first comparison used the flat script of c23a8a2, the rerun that of
  1539c33, which differs only in the default kit path.
- Figures of each input carry the partition's wire from its pin to its first
  cell, a few ps, so the check errs on the safe side there.
- Setup budgets are not judged at FF and TT.
