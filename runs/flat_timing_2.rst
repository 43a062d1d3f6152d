.. ===========================================================================
.. flat_timing_2.rst: flat timing of both modes after the north port band
.. ===========================================================================

###########################################################
Run 11: flat timing of both modes after the north port band
###########################################################

``make flat-timing`` (``flow/levels.mk`` and ``scripts/flat_timing.tcl`` at
commit c23a8a2) links the top's routed netlist with the partition's for the
four instances, reads the top's SPEF and the partition's SPEF once for each
instance (``read_spef -path``), and times each mode with its own top
constraints: setup and hold at SS, hold at FF and TT, one session for each
mode and corner. The layouts were those that stood in ``build/`` at 21:05:
the top with the north port band and its ECO stage (commit 83daf17), and the
partition routed at bba7954 and passed unchanged through its ECO stage. The
input sums are in ``build/flat/stamps/inputs.sha256``.

============================= ============ ==============================
Input                         SHA-256      File
============================= ============ ==============================
Top netlist                   1677f90f8432 ``build/kgen_top/final.v``
Top parasitics                b3885763fd40 ``build/kgen_top/final.spef``
Partition netlist             dfb72a26797f ``build/kgen_partition/final.v``
Partition parasitics          0f359593bd12 ``build/kgen_partition/10_eco.slow.spef``
============================= ============ ==============================

1 Checks of a session
=====================

A session fails, apart from negative slack, when an input can't be read,
when a net that reaches a load has no parasitics, when a check finds no
paths, and when a register sees no rising clock edge. The last caught a hole
in shift mode: OpenSTA passes no rising edge through an ICG whose enable is
held at 1, so the SRAM capture registers behind the 13 capture gates (three
in each partition, one in the spine) were unclocked, and their paths were
untimed. Each session now sets such an enable pin to don't-care after the
constraints are read, which passes the clock as the cell does::

    Clock gates held open by case analysis: 13
    Hold shift at FF: WNS +6.2 ps, TNS 0.0 ps, 0 failing endpoints

Every session also writes the clock and data times at every partition port
for the budget check (run 12).

2 Results
=========

The table below gives the worst slack in ps. The layouts before the band
were timed from the copies that the sign-off command had exported and
extracted for run 9 (``build/signoff/*/layout/final.v`` and
``parasitics/SS.spef``), with every input given by an environment variable,
as on a hand-off folder.

====== ====== ============== ============== ===================================
Mode   Corner Before band    After band     Worst path after the band
====== ====== ============== ============== ===================================
func   SS     +145.2 / -6.5  +122.1 / +26.1 setup ``tuple3_valid`` to a
                                            ``u_part3`` payload clock gate
func   FF     -10.0 (432)    +6.2           ``u_part3`` context tag scan
                                            shift, inside the partition
func   TT     -6.1 (12)      +16.4
shift  SS     +559.4 / -6.7  +550.2 / +26.1 setup bound on raw ``rst_n``
shift  FF     -11.4 (716)    +6.2           as func FF
shift  TT     -6.6 (15)      +16.4
====== ====== ============== ============== ===================================

SS gives setup and hold, FF and TT hold alone. Failing endpoints are in
parentheses. Before the band, the worst hold misses started at top ports
that drove a partition pin straight (``scan_in``, ``tuple*_data``). After
it every figure is positive::

    Flat func  SS: setup +122.1 ps (0 failing), hold +26.1 ps (0 failing): PASS
    Flat func  FF: hold +6.2 ps (0 failing): PASS
    Flat shift FF: hold +6.2 ps (0 failing): PASS
    PASS flat timing of both levels

The worst setup path was in the spine's key arbiter before the band. It is
now a tuple input, which crosses the band's port buffer and hold pads on its
way to the far partition.

3 Rerun on the rebuilt layouts
==============================

Both levels were rebuilt at commit f48fb97 (partition 21:29, top 21:32), and
the same command was run again on them (top netlist 6c53e58a89bf, top
parasitics ee12c6532ca8, partition netlist b7c9a8039b1c, partition
parasitics a10b7377281d). The figures below are in ps.

====== ====== ============== ===================================================
Mode   Corner Setup / hold   Worst path
====== ====== ============== ===================================================
func   SS     +74.8 / +28.3  setup ``u_part1`` sequencer to its range SRAM
func   FF     +5.5           hold between two skid buffers of the spine
func   TT     +14.3
shift  SS     +556.9 / +28.3
shift  FF     +5.5
shift  TT     +14.3
====== ====== ============== ===================================================

Every session passed (``PASS flat timing of both levels``).

4 Not run or not covered
========================

- The pre-band figures rest on the sign-off command's extraction and export,
  the post-band ones on the flow's. Run 7's script on the flow's own
  pre-band files read -6.7 ps at FF where the sign-off copies read
  -10.0 ps, so the FF margin of +6.2 ps may read smaller once the sign-off
  command extracts the banded top.
- One SPEF of each level serves every corner, since ASAP7 has one set of
  extraction rules.
- In the flat session the top's port budgets count from the mean clock
  arrival of all flat registers, the partitions' and the SRAMs' included,
  not of the top's own registers as in the top's sign-off.
- The partition was being rebuilt after this run; these figures are of the
  files summed above.
