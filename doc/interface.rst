.. ===========================================================================
.. interface.rst: ports, registers and ordering rules of Falster-KGEN
.. ===========================================================================

##################################
Falster-KGEN interface description
##################################

Falster-KGEN turns IPv6 flow tuples from four ingress pipelines into 288-bit
TCAM search keys, sends them through the lookaside PHY macro and returns the
TCAM answers to the pipelines. This document gives what is seen at the ports
and registers of the two sign-off levels, ``kgen_top`` and
``kgen_partition``, and at the pins of the PHY macro ``lookaside_phy``. It is
written to be verified from. It holds for both speed grades, the 1.0 GHz
grade of release 1.2 and the 1.25 GHz grade, and states both where they
differ. Cycle numbers count rising edges of ``clk``; "edge E" is the rising
edge at which a transfer or a sample happens.

1 Top-level ports
=================

1.1 Port list
-------------

The top-level ports are listed below. Pipeline N (0 to 3, west to east) is
served by partition ``u_partN``.

=====================  =====  =====  ======  =================================
Port                   Dir    Width  Clock   Function
=====================  =====  =====  ======  =================================
``clk``                in     1              core clock, 1.0 or 1.25 GHz
``rst_n``              in     1      async   core reset, active low
``pclk``               in     1              APB clock, 100 MHz
``presetn``            in     1      async   APB reset, active low
``tupleN_valid``       in     1      clk     tuple offered by pipeline N
``tupleN_ready``       out    1      clk     partition N accepts a tuple
``tupleN_data``        in     320    clk     tuple, packed as in 2.1
``resultN_valid``      out    1      clk     result for pipeline N
``resultN_data``       out    80     clk     tag [79:64], TCAM answer [63:0]
``apb_psel``           in     1      pclk    APB select
``apb_penable``        in     1      pclk    APB enable
``apb_pwrite``         in     1      pclk    APB write
``apb_paddr``          in     12     pclk    APB byte address
``apb_pwdata``         in     32     pclk    APB write data
``apb_prdata``         out    32     pclk    APB read data
``apb_pready``         out    1      pclk    APB ready
``apb_pslverr``        out    1      pclk    APB error
``scan_en``            in     1              scan shift enable
``test_mode``          in     1              test mode
``scan_in``            in     40             scan chain inputs
``scan_out``           out    40             scan chain outputs
=====================  =====  =====  ======  =================================

Scan chains 8N to 8N+7 run through ``u_partN``. Chains 32 to 38 run through
the spine's ``clk`` registers and chain 39 through its ``pclk`` registers.
In functional mode ``scan_en`` and ``test_mode`` are 0.

1.2 Tuple port
--------------

A tuple is transferred at every edge at which ``tupleN_valid`` and
``tupleN_ready`` are both 1. The partition places no rule on
``tupleN_valid``, which may rise and fall at any edge. ``tupleN_ready`` comes
from a register and never depends on ``tupleN_valid`` in the same cycle.
Under a source that offers a tuple in every cycle, ``tupleN_ready`` is 1 in
exactly one cycle of every four, so a partition accepts one tuple every four
cycles (250 Mtuples/s at 1.0 GHz, 312.5 Mtuples/s at 1.25 GHz). In the
1.25 GHz grade ``tupleN_ready`` is 1 only in cycles that end at a slot edge
of a four-edge grid (section 7.2), so it is 1 at most one cycle in four also
while no tuple is offered.

1.3 Result port
---------------

``resultN_valid`` is 1 for one cycle for each result. It comes from a
register masked by the core domain's synchronized reset, and
``resultN_data`` from a register. There is no ready
signal; the pipeline always takes the result. Results for one pipeline come
in the order in which that pipeline's tuples were accepted.

1.4 APB port
------------

The APB port follows the AMBA APB protocol with ``apb_pready`` and
``apb_pslverr`` and without strobes or protection signals. A transfer ends at
the edge of ``pclk`` at which ``apb_psel``, ``apb_penable`` and
``apb_pready`` are all 1. ``apb_prdata`` and ``apb_pslverr`` come
from registers, and ``apb_pready`` from a register masked by the domain's
synchronized reset. A spine register answers with no wait state, so
``apb_pready`` is 1 in the first cycle of the access phase. A PHY register
answers after exactly four wait states: the spine runs a fixed register-port
access of one setup cycle and two access cycles, and ends the transfer with
PSLVERR and read data 0 if the PHY gives ``reg_error`` or has not given
``reg_ready`` by then. An address outside the spine and PHY ranges also
answers with no wait state. ``apb_prdata`` and ``apb_pslverr`` are valid
only while ``apb_pready`` is 1. ``apb_paddr[1:0]`` is ignored.

2 Data formats
==============

2.1 Tuple
---------

The tuple is packed as follows.

===============  =====  =========================
Bits             Width  Field
===============  =====  =========================
[319:192]        128    source address
[191:64]         128    destination address
[63:48]          16     source port
[47:32]          16     destination port
[31:24]          8      next header
[23:16]          8      profile
[15:0]           16     tag
===============  =====  =========================

2.2 Search key
--------------

The key sent to the PHY carries the tuple's tag in bits [303:288] over the
288-bit search key below. A lookup that misses gives a code of zero.

===============  =====  ===========================================
Bits             Width  Field
===============  =====  ===========================================
[287:280]        8      profile
[279:276]        4      next-header code
[275:264]        12     source port code
[263:240]        24     destination port code
[239:232]        8      source prefix code
[231:120]        112    source address bits [111:0]
[119:112]        8      destination prefix code
[111:0]          112    destination address bits [111:0]
===============  =====  ===========================================

The port codes are layered as follows. The high/low bit is 1 for a port of
1024 or more.

===================  ==========================================================
Code                 Layout
===================  ==========================================================
source port, 12      [11] high/low, [10:5] exact-match code, [4:0] range code
destination, 24      [23] high/low, [22:14] exact-match code, [13:0] range code
===================  ==========================================================

2.3 Result
----------

``resultN_data[79:64]`` is the tag of the tuple and ``resultN_data[63:0]``
the TCAM answer that the PHY returned for its key.

3 Tables and lookups
====================

All four partitions hold the same tables, because every table write is
broadcast and reaches all four partitions or none, also across resets
(section 6). SRAM rows and flop tables have no reset value; a ``clk`` or
``pclk`` reset leaves them unchanged. A lookup of a row that was never
written gives an unknown code, so software writes every row and entry that
keys can read before it sends traffic.

3.1 Prefix table
----------------

For an address A (source or destination), the leading word A[127:112] is
compressed to an 8-bit code. The row index is A[119:112] XOR
{A[123:120], A[127:124]} (the low byte XOR the nibble-swapped high byte) and
the tag is A[127:120]. Each row holds four ways; way w occupies row bits
[16w+15:16w] as tag [16w+15:16w+8] over code [16w+7:16w]. A way hits when its
tag equals the address's tag and its code is not zero. A way with code zero
is empty. Where several ways hit, the lowest-numbered way gives the code. No
hit gives code zero.

3.2 Exact-match table
---------------------

For a port P the hash is H = P[6:0] XOR P[13:7] XOR {5'b0, P[15:14]}. The
source port reads row {1'b0, H} and the destination port row {1'b1, H}. Each
row holds five ways; way w occupies bits [25w+24:25w] as port
[25w+24:25w+9] over code [25w+8:25w]. Bits [127:125] are ignored. A way hits
when its port equals P and its 9-bit code is not zero. Where several ways
hit, the lowest-numbered way gives the code. The source exact-match code is
code bits [5:0] of the hit, the destination code all nine bits. No hit gives
code zero.

3.3 Range search
----------------

Each port's range code comes from a three-level search. The root of each
port's tree is held in flops, and its two lower levels in the range SRAM. A
root or level 1 node holds seven 16-bit boundaries b0 to b6 in bits
[16i+15:16i] and a 5-bit child block in bits [116:112]. The child index c is
the number of boundaries for which P >= bi (0 to 7, defined for any
contents), and the child is row {block, c}. A leaf holds boundaries and
interval codes, and its code index j is again the number of boundaries with
P >= bi.

===============  ==============================  ===============================
Leaf             Boundaries                      Codes
===============  ==============================  ===============================
source port      b0 to b4 in [16i+15:16i]        code0 to code5, 5 bits, in
                                                 [80+5j+4:80+5j]
destination      b0 to b2 in [16i+15:16i]        code0 to code3, 14 bits, in
                                                 [48+14j+13:48+14j]
===============  ==============================  ===============================

A tree of 8 level 1 nodes and 64 leaves takes 72 rows, so both trees take
144 of the 256 rows. Software can build a new tree in spare rows and switch
to it with one root write.

3.4 Next-header map
-------------------

The next-header code is entry NH of a 256-entry map of 4-bit codes in flops,
where NH is the tuple's next header.

3.5 Table write
---------------

A table write names a table, an index and up to 128 data bits, as below.

=====  ========================  ==========================  =================
Table  Target                    Index                       Data used
=====  ========================  ==========================  =================
0      prefix SRAM               row                         [63:0]
1      exact-match SRAM          row                         [127:0]
2      range SRAM                row                         [127:0]
3      source port root          ignored                     [116:0]
4      destination port root     ignored                     [116:0]
5      next-header map           entry                       [3:0]
6, 7   none                      ignored                     none
=====  ========================  ==========================  =================

A write to table 6 or 7 changes nothing and completes like any other.

4 Registers
===========

4.1 Address map
---------------

The APB address space is decoded as follows.

=================  =============================================================
Addresses          Target
=================  =============================================================
0x000 to 0x0FF     spine registers (4.2)
0x100 to 0x7FF     none: PSLVERR, read data 0
0x800 to 0xBFF     PHY register port, ``reg_addr`` = ``apb_paddr[9:0]``
0xC00 to 0xFFF     none: PSLVERR, read data 0
=================  =============================================================

4.2 Spine registers
-------------------

The spine registers are 32 bits wide. An address in the spine range that is
not listed gives PSLVERR and read data 0. A write to a read-only register
gives PSLVERR and changes nothing.

=======  ============  ======  ==========  ====================================
Offset   Name          Access  Reset       Fields
=======  ============  ======  ==========  ====================================
0x000    KGEN_ID       RO      0x4B470101  [31:8] design 0x4B4701, [7:0]
                                           layout revision
0x004    TWR_STATUS    RO      0           [0] busy, [1] refused, [31:16]
                                           writes completed
0x008    TWR_CMD       RW      0           [2:0] table, [15:8] index; a write
                                           launches the table write
0x010    TWR_DATA0     RW      0           write data [31:0]
0x014    TWR_DATA1     RW      0           write data [63:32]
0x018    TWR_DATA2     RW      0           write data [95:64]
0x01C    TWR_DATA3     RW      0           write data [127:96]
=======  ============  ======  ==========  ====================================

Bits of TWR_CMD outside its fields read as zero, as do bits [15:2] of
TWR_STATUS. The count in TWR_STATUS wraps at 65536. The layout revision in
KGEN_ID is 0x01 for a part whose TWR_STATUS has the refused bit and 0x00 for
one without it, where bit 1 reads 0.

4.3 Table write sequence
------------------------

Software writes the data registers that the table uses, then TWR_CMD. The
write to TWR_CMD sets busy at the end of its transfer. Busy stays 1 until all
four partitions have written the table and the completion has returned to the
``pclk`` domain; the completed count then rises by one and busy falls in the
same cycle. A write to TWR_CMD or to any TWR_DATA register while busy is 1
gives PSLVERR and changes nothing. Reads are allowed at any time.

Refused is for software behind a bridge that drops PSLVERR. It is set to 1
at the end of a write to TWR_CMD or to a TWR_DATA register that ends with
PSLVERR, which on these registers means that busy was 1 when the spine
answered the transfer. It is cleared to 0 at the end of the next write to
TWR_CMD that is accepted. Other writes that end with PSLVERR (to
KGEN_ID, TWR_STATUS, an address that is not listed or the PHY range) leave it
unchanged, as do reads, accepted TWR_DATA writes and the completion of a
table write. No transfer both sets and clears it, because an accepted
TWR_CMD write is never refused. Its reset value is 0, in the reset of the
``pclk`` domain.

5 Ordering and outcomes
=======================

Where requests meet on one address or resource, the outcome is as follows.

====================================  =========================================
Case                                  Outcome
====================================  =========================================
Key against a table write, at a       A key accepted at or before the edge at
partition                             which its partition starts the write's
                                      slot sees the old contents; one accepted
                                      after it sees the new contents.
Key against a table write, at the     A tuple accepted before the TWR_CMD
top level                             transfer ends sees the old table, and
                                      one accepted after TWR_STATUS has shown
                                      the write completed sees the new one.
                                      Between the two the order is free, and
                                      partitions may differ.
Two table writes                      They are done in the order of their
                                      TWR_CMD transfers; the second can only
                                      be launched after the first completed.
Staged or command write while busy    PSLVERR, no change but refused set to
                                      1.
Tuple and write at one partition in   The tuple offered while ``tuple_ready``
one cycle                             is 1 is accepted, and the write takes
                                      the next slot.
Keys of four partitions at the PHY    Round-robin among the partitions that
                                      have a key, one key per cycle while a
                                      credit is left.
Credits exhausted                     No key is sent to the PHY until a
                                      credit returns. Keys wait in the skid
                                      buffers and contexts; ``tupleN_ready``
                                      falls when partition N has no free
                                      context. No key or result is lost.
Results for four pipelines            Each result goes to the pipeline that
                                      sent its key, in that pipeline's order.
                                      Results of different pipelines come in
                                      the PHY's order.
====================================  =========================================

6 Resets
========

6.1 Core reset
--------------

``rst_n`` is asserted asynchronously and synchronized inside the spine; every
``clk`` register sees it synchronously. A reset of ``clk`` alone empties
every context, skid buffer and result register, resets the PHY's core side
and sets the credit count to 8. It keeps the contents of the SRAMs and the
flop tables. The ``pclk`` domain and the APB port go on working.

Counting the first rising edge of ``clk`` after ``rst_n`` falls as edge 1,
the spine is in reset from edge 2 and the partitions from edge 3, and
``tupleN_ready`` is 0 in every cycle after edge 3. Counting the first edge
that samples ``rst_n`` high as edge 1, the spine leaves reset at edge 4, the
partitions at edge 5, and ``tupleN_ready`` is first 1 in the cycle after
edge 6, in both grades. In the 1.25 GHz grade the slot edges of every
partition are then edge 7 and every fourth edge after it (section 7.2).
``resultN_valid`` is 0 while the spine is in reset. Tuples accepted before
the reset and not yet returned as results are lost. Where ``rst_n`` changes
within a setup window of an edge, every count may be one edge later.

A table write whose handshake was under way when the reset came, or whose
TWR_CMD was written while ``clk`` is in reset, stays busy and is carried out
after the reset. Such a write can reach a partition twice; a repeated write
of one row or entry is harmless.

6.2 APB reset
-------------

``presetn`` is asserted asynchronously and synchronized inside the spine. A
reset of ``pclk`` alone clears the data registers, TWR_CMD, busy, refused,
the completed count and the PHY's register port, while key traffic goes on. A
table write already handed to the ``clk`` domain is either carried out with
its staged data or not at all; which one is free. A write carried out after
the reset is not counted in TWR_STATUS.

Counting the first rising edge of ``pclk`` after ``presetn`` falls as
edge 1, the domain is in reset from edge 2, and ``apb_pready`` is 0 in every
cycle in which the domain is in reset. Counting the first edge that samples
``presetn`` high as edge 1, the domain leaves reset at edge 4. A transfer
whose setup phase falls in the reset, or in the first cycle after it, waits
in its access phase; ``apb_pready`` is first 1 in the cycle after edge 5,
or after edge 9 for a PHY register.
Where ``presetn`` changes within a setup window of an edge, every count may
be one edge later.

6.3 Both resets
---------------

With both domains in reset at once, a table write in flight, one whose
TWR_CMD was written while ``clk`` is in reset among them, is carried out
with its staged data in all four partitions or in none; which one is free.
No other table entry changes. A write carried out after the APB reset is
not counted in TWR_STATUS.

7 Partition ports
=================

7.1 Port list
-------------

``kgen_partition`` has the ports below. Every port is on ``clk``.

=================  =====  =====  ==========================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================
``clk``            in     1      core clock
``rst_n``          in     1      reset, active low, synchronous to ``clk``
``tuple_valid``    in     1      tuple offered
``tuple_ready``    out    1      tuple accepted at this edge if valid
``tuple_data``     in     320    tuple, as in 2.1
``key_valid``      out    1      key offered
``key_ready``      in     1      spine takes the key at this edge
``key_data``       out    304    tag [303:288] over the key [287:0]
``twr_valid``      in     1      table write, one cycle
``twr_table``      in     3      table, as in 3.5
``twr_index``      in     8      row or entry
``twr_data``       in     128    write data
``twr_done``       out    1      table write done, one cycle
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ==========================================

7.2 Behaviour at the partition ports
------------------------------------

The partition samples ``rst_n`` into a register at every edge. It is in
reset in the cycle after an edge that samples ``rst_n`` low, and every
register but the tables is cleared at the next edge. ``tuple_ready`` is 0 in
every cycle that follows an edge sampling ``rst_n`` low, and after the first
edge E that samples it high again, ``tuple_ready`` is first 1 in the cycle
after edge E+1.

A tuple accepted at edge S starts its slot at S in both grades. In the
1.0 GHz grade the next slot, for a tuple or a table write, starts at S+4 at
the earliest. ``tuple_ready`` is 1 in a cycle exactly when the partition is out
of reset, a key context is free, no table write is waiting, and the edge that
ends the cycle is at least four edges after the last slot start. The key of
a tuple accepted at edge S is offered with ``key_valid`` from edge S+7 when
the spine does not stall.

In the 1.25 GHz grade every slot, for a tuple or a table write, starts at a
slot edge of a free-running grid of four edges that a reset clears. The slot
edges are E+2 and every fourth edge after it, with E as above, so the first
slot edge after a reset is that of the 1.0 GHz grade. ``tuple_ready`` is 1
in a cycle exactly when the partition is out of reset, a key context is free,
no table write is waiting, and the edge that ends the cycle is a slot edge.
It is therefore 1 at most one cycle in four, also while no tuple is offered.
The key of a tuple accepted at edge S is offered with ``key_valid`` from
edge S+8 when the spine does not stall.

In both grades ``key_valid`` stays 1 and ``key_data`` stable until the edge
at which ``key_ready`` is 1. Keys leave in acceptance order. After a stall,
the next waiting key is offered from the edge after the one that took the
last key.

``twr_valid`` is 1 for one cycle with the write's table, index and data. The
partition holds one write, and the spine offers the next write only after
``twr_done``. A ``twr_valid`` sampled while the partition is in reset is
dropped; the spine offers a write only when the partitions are out of reset.
A write that the partition has taken is carried out even when a reset comes
before its slot, because the other partitions may have written it already.
If its slot has not started by the edge R that first samples ``rst_n`` low,
the partition writes its table at edge R+2 in the 1.0 GHz grade and at edge
R+3 in the 1.25 GHz grade, once the reads of its last slot have stopped. A
write whose slot has started by edge R writes at its usual edge.
``twr_done`` is 0 from edge R+1 until the partition leaves reset.
In the 1.0 GHz grade the write takes the next slot that can start, which is
the edge that samples ``twr_valid`` if a slot can start there and no tuple is
accepted at it. It writes its table at the first edge after the slot start
(W+1 for a slot at W), and ``twr_done`` is 1 in the cycle after edge W+1, so
at the earliest two cycles after ``twr_valid``. If ``twr_valid`` comes in the
cycle in which ``tuple_ready`` is 1 and a tuple is offered, the tuple takes
that slot and the write the next one.

In the 1.25 GHz grade the write takes the next slot edge of the grid at
which no tuple is accepted. It writes its table at the second edge after the
slot start (W+2 for a slot at W), and ``twr_done`` is 1 in the cycle after
edge W+2, so at the earliest three cycles after ``twr_valid``. In both grades
a key accepted before the write's slot sees the old table and one accepted
after it the new one (section 5).

8 PHY macro pins
================

8.1 Pin list
------------

``lookaside_phy`` has the pins below. Its timing views state that inputs are
set up 50 ps before and held 20 ps after the rising edge at the clock pin,
that outputs are valid 160 ps after that edge, and that the clock has 140 ps
of internal insertion.

====================  =====  =====  ======  =====================================
Pin                   Dir    Width  Clock   Function
====================  =====  =====  ======  =====================================
``clk``               in     1              core clock
``rst_n``             in     1      clk     core-side reset, active low
``key_valid``         in     1      clk     key offered
``key_source``        in     2      clk     partition that sent the key
``key_data``          in     304    clk     tag over key
``key_credit``        out    1      clk     one pulse per key leaving the queue
``result_valid``      out    1      clk     result valid
``result_source``     out    2      clk     partition of the result's key
``result_data``       out    80     clk     tag [79:64], answer [63:0]
``pclk``              in     1              register-port clock
``presetn``           in     1      pclk    register-port reset, active low
``reg_sel``           in     1      pclk    register select
``reg_enable``        in     1      pclk    register enable
``reg_write``         in     1      pclk    register write
``reg_addr``          in     10     pclk    register byte address
``reg_wdata``         in     32     pclk    register write data
``reg_rdata``         out    32     pclk    register read data
``reg_ready``         out    1      pclk    register access done
``reg_error``         out    1      pclk    register access error
====================  =====  =====  ======  =====================================

8.2 Key and result behaviour
----------------------------

The PHY accepts a key at every edge at which ``key_valid`` is 1, into an
8-entry queue; the spine never offers more keys than it holds credits. The
queue forwards at most one key per cycle to the TCAM, oldest first, the
first at the edge after its acceptance at the earliest. For each key that
leaves the queue at edge F, ``key_credit`` is 1 in the cycle after edge F+1,
which is at the earliest two cycles after acceptance. The result of that key
appears with ``result_valid`` in the cycle after edge F+8, with the key's
source and tag. The TCAM answer of a key K (288 bits) is
K[63:0] XOR K[127:64] XOR K[191:128] XOR K[255:192] XOR {32'b0, K[287:256]}.

The behavioral model reads a bench-control variable that stops forwarding, to
test credit exhaustion, and records each accepted key's source, tag and time
for latency measurement.

8.3 Register port
-----------------

The register port works like an APB slave. An access starts with ``reg_sel``
1 and ``reg_enable`` 0 for one cycle, then holds both at 1 until
``reg_ready`` is 1. ``reg_ready`` is 1 for one cycle, in the second cycle of
the access phase. Byte address bits [1:0] are ignored.

=======  ===========  ======  ===========  ==================================
Address  Name         Access  Reset        Function
=======  ===========  ======  ===========  ==================================
0x000    PHY_ID       RO      0x4C504859   identification
0x004    PHY_SCRATCH  RW      0            scratch register
=======  ===========  ======  ===========  ==================================

Any other address, and a write to PHY_ID, gives ``reg_error`` with
``reg_ready`` and read data 0.

9 Test mode
===========

With ``test_mode`` at 1 the PHY's ``key_valid`` and ``reg_sel`` are held at
0, every PHY and SRAM output is replaced at its capture register by a fold of
the inputs of that macro, and every clock gate is forced on while
``scan_en`` is 1. Functional behaviour is defined only with ``scan_en`` and
``test_mode`` at 0.

The folds are XOR folds: input bit i of the list below goes to capture bit
i modulo the capture width. They are given in the table below, each list
with its first item in the highest bits.

======================= ========================================= ==========================================
Capture register        Width and bits, highest first             Folded inputs, highest first
======================= ========================================= ==========================================
PHY result              83: data, source, valid                   307: ``key_data``, ``key_source``,
                                                                  ``key_valid`` at the PHY pins
PHY register port       34: ``reg_error``, ``reg_ready``,         45: ``reg_wdata``, ``reg_addr``,
                        ``reg_rdata``                             ``reg_write``, ``reg_enable``, ``reg_sel``
PHY ``key_credit``      1                                         the PHY key register's ``key_valid``
SRAM output             the SRAM's data width                     write data, address, write enable and
                                                                  chip enable before the test hold
======================= ========================================= ==========================================

In the 1.25 GHz grade the range search compares the range SRAM's output as
it leaves the macro, ahead of the capture register. In test mode it compares
the fold of the macro's inputs in that cycle, which the capture register
takes at the next edge, so a key built in test mode is formed from the
folds as in the 1.0 GHz grade.
