.. ===========================================================================
.. budget_check_3.rst: budget check with the clock spread charged
.. ===========================================================================

#######################################################
Run 22: budget check with the clock spread charged
#######################################################

The budget check took each copy's ports against that copy's own mean
register clock arrival. One hardened partition serves all four copies, and
the top delivers their clocks at arrivals that spread by 9.3 ps (early) and
10.7 ps (late) at SS and by 8.2 ps and 9.4 ps at FF. A budget met by each
copy on its own clock could therefore still fail for the hardened block as
a whole, and the closest hold figure (9.7 ps at FF) was of the same size as
the spread.

From commit f3ba6da the check takes every port of every copy against the
copy whose clock is worst for that check. Input hold and output setup use
the latest of the four mean early arrivals, input setup and output hold the
earliest of the four mean late arrivals. Setup is judged at FF as well as at
SS. The check was run at f3ba6da on the flat figures of run 20, which are
those of the layouts of commit 16a063d.

The worst figures of the functional mode before and after are given below
in ps. Maximum figures are at SS and minimum figures at FF.

=============================== ============ ============ ============ ============
Partition ports                 Max, own     Max, spread  Min, own     Min, spread
=============================== ============ ============ ============ ============
``tuple_valid``, ``tuple_data`` 499.3        499.3        9.7          9.7
``scan_in``                     490.9        491.2        9.7          9.7
table-write inputs              558.8        567.8        65.5         59.3
``key_ready``, ``rst_n``        356.0        366.7        68.2         60.0
``tuple_ready``, ``scan_out``   563.8        573.0        44.5         44.4
``key_valid``, ``key_data``     487.7        489.1        14.1         4.7
``twr_done``                    489.5        489.5        74.7         74.7
=============================== ============ ============ ============ ============

Every port stays within its budgets in both modes at SS, FF and TT. The
tightest figure is now ``key_data[233]`` of ``u_part3`` at 4.7 ps at FF,
where ``u_part3`` launches 9.4 ps later than ``u_part1``. The check's report
opens each corner with a line such as this one::

    -min at FF: 0 of 3144 port figures beyond budget, 0 of them by the clock
    spread alone (spread 8.2 ps early, 9.4 ps late)

A planted fault (``tests/cases/faults/key_hold_budget_spread.patch``)
loosens the hold budget of the key outputs from 0 to 10 ps. Every copy meets
it on its own clock, so the previous form of the check passed it. The new
form fails it::

    func  -min FF  u_part3  key_data[172]  output  7.5 ps against 10.0 ps,
        +2.5 ps, within on its own clock (16.9 ps)
    func  -min FF  u_part3  key_data[233]  output  4.7 ps against 10.0 ps,
        +5.3 ps, within on its own clock (14.1 ps)
    FAIL 2 port figures beyond their budgets

The fault stands in the top's sign-off configuration, so every sign-off run
of the top plants it again.
