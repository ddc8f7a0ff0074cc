.. ==========================================================================
.. interface.rst  Arbroath-EVL ports, packets, registers and status
.. ==========================================================================

=========================================
Arbroath-EVL interface
=========================================

1 Overview
==========

Arbroath-EVL receives the literals and sequences of one Zstandard block at a
time, encodes them into a Zstandard compressed block, decodes that block
again and releases it on the output stream only when the decoded figures
equal the encoder's. Every block gets exactly one status word, unless a core
reset drops it. This document gives everything that is seen at the ports and
registers. Behaviour inside the block is in the Arbroath-EVL plan.

Bit and byte numbering is little-endian throughout. Byte ``i`` of a bus is
bits ``8i+7`` to ``8i``. All stream ports follow AXI4-Stream: a beat
transfers on a rising edge of ``clk`` where ``tvalid`` and ``tready`` are
both high, a source never withdraws ``tvalid`` or changes a beat while it
waits, and ``tready`` may depend on ``tvalid``.

2 Ports
=======

The top level is ``arbroath_evl`` with one parameter, ``LANES`` (2 to 4,
default 2). The table below lists every port.

=========================  =====  =====  ============  =================================
Port                       Dir    Width  Clock         Function
=========================  =====  =====  ============  =================================
``clk``                    in     1                    Core clock, 850 MHz
``rst_n``                  in     1      async         Core reset, active low
``s_axis_lit_tdata``       in     32     ``clk``       Four literals
``s_axis_lit_tkeep``       in     4      ``clk``       Valid literal bytes
``s_axis_lit_tlast``       in     1      ``clk``       Last beat of a literal packet
``s_axis_lit_tvalid``      in     1      ``clk``
``s_axis_lit_tready``      out    1      ``clk``
``s_axis_seq_tdata``       in     64     ``clk``       Descriptor, tables, sequences, configuration
``s_axis_seq_tlast``       in     1      ``clk``       Last beat of a packet
``s_axis_seq_tvalid``      in     1      ``clk``
``s_axis_seq_tready``      out    1      ``clk``
``m_axis_out_tdata``       out    256    ``clk``       Compressed block bytes
``m_axis_out_tkeep``       out    32     ``clk``       Valid output bytes
``m_axis_out_tlast``       out    1      ``clk``       Last beat of a block
``m_axis_out_tvalid``      out    1      ``clk``
``m_axis_out_tready``      in     1      ``clk``
``m_axis_sts_tdata``       out    32     ``clk``       Status word
``m_axis_sts_tlast``       out    1      ``clk``       High on every status word
``m_axis_sts_tvalid``      out    1      ``clk``
``m_axis_sts_tready``      in     1      ``clk``
``scan_in``                in     24     ``clk``       Scan chain inputs
``scan_out``               out    24     ``clk``       Scan chain outputs
``scan_en``                in     1      ``clk``       Scan shift enable
``scan_mode``              in     1      static        Test mode, clock gates transparent
``jtag_tck``               in     1                    Test clock, 25 MHz
``jtag_tms``               in     1      ``jtag_tck``  Test mode select
``jtag_tdi``               in     1      ``jtag_tck``  Test data in
``jtag_tdo``               out    1      ``jtag_tck``  Test data out, falling edge
``jtag_trst_n``            in     1      async         TAP reset, active low
=========================  =====  =====  ============  =================================

``scan_en`` and ``scan_mode`` must be low in functional operation and in
memory BIST. ``scan_out`` is low while ``scan_en`` is low in the RTL. The
chains are added by the flow and described in the hand-off chain file.

3 Block data
============

3.1 Supported blocks
--------------------

A block holds 16 to 8,191 literals and 0 to 4,095 sequences. The Huffman
code has at most 11 bits, the literal-length and match-length tables have
accuracy 5 or 6, the offset table has accuracy 5 and the Huffman weight
table accuracy 5 or 6. The upstream delivers each block last first: the
literals from the last to the first, the sequences from the last to the
first.

3.2 Literal packet
------------------

A block's literals form one packet on the literal stream. Byte lane ``k``
of beat ``j`` holds literal ``n - 1 - (4j + k)``, where ``n`` is the block's
literal count. Every beat but the last has ``tkeep`` equal to ``4'b1111``.
The last beat has ``tlast`` high and ``tkeep`` equal to ``4'b0001``,
``4'b0011``, ``4'b0111`` or ``4'b1111``, so the packet holds exactly ``n``
literals. A block whose literal count is 0 has no literal packet.

3.3 Block packet
----------------

A block packet on the sequence stream is, in order: one descriptor beat,
the weight beats, the normalized-count beats and one beat for each
sequence. ``tlast`` is high on the last beat of the packet and on no other.
The descriptor beat is given in the table below.

=========  ========================================================
Bits       Field
=========  ========================================================
63:60      Packet type, ``4'hB``
59:52      Tag, returned in the block's status word
51         Last block of the frame
50         Repeat-offset flag: the sequences use repeat offsets
           inherited from the previous block
49         Tree form: 0 direct, 1 FSE-compressed weights
48         Literal-length table accuracy: 0 is 5, 1 is 6
47         Match-length table accuracy: 0 is 5, 1 is 6
46         Weight table accuracy: 0 is 5, 1 is 6
45:38      Highest literal symbol ``h`` (1 to 255)
37:25      Literal count ``n``
24:13      Sequence count ``s``
12:0       Reserved, 0
=========  ========================================================

The weight beats carry the Huffman weight of every symbol from 0 to ``h``.
There are ``h / 16 + 1`` of them (integer division). Beat ``j`` holds the
weight of symbol ``16j + k`` in bits ``4k + 3`` to ``4k``. Weights above
``h`` in the last beat are 0. A symbol's code length is
``L + 1 - w`` for weight ``w`` greater than 0, where ``2^L`` is the sum of
``2^(w-1)`` over all weights.

A weight table must never give one symbol the whole table, because the
weight stream could then not end. Where every listed weight is equal, the
upstream gives a second weight value a count of 1 (31 and 1 at accuracy 5).

The normalized-count beats follow, always 16 of them, or 18 when the tree
form is FSE-compressed. Each count is an 8-bit two's complement number from
-1 to 64, eight to a beat, symbol ``8j + k`` of a table in bits ``8k + 7``
to ``8k`` of that table's beat ``j``. Unused slots are 0. The tables are,
in order, given below.

=================  =======  =====  ==================================
Table              Symbols  Beats  Present
=================  =======  =====  ==================================
Literal lengths    0 to 35  5      Always
Match lengths      0 to 52  7      Always
Offsets            0 to 31  4      Always
Huffman weights    0 to 11  2      Tree form 1 only
=================  =======  =====  ==================================

When the sequence count is 0 the literal-length, match-length and offset
beats are still sent and are not used.

Each sequence beat holds the literal length in bits 63:47, the match length
in bits 46:30 and the Zstandard offset value (the offset plus 3, or a repeat
code 1 to 3) in bits 29:0.

3.4 Configuration packet
------------------------

A configuration packet is one beat with ``tlast`` high, sent between block
packets. It is answered by one status word.

=========  ========================================================
Bits       Field
=========  ========================================================
63:60      Packet type, ``4'hC``
59         1 write, 0 read
58:51      Reserved, 0
50:48      Register address
47:16      Reserved, 0
15:0       Write data
=========  ========================================================

A beat on the sequence stream whose type is neither ``4'hB`` nor ``4'hC``
at a packet start is discarded up to its ``tlast`` and answered by a reject
status word with reason 1 and tag 0.

3.5 Stream order
----------------

The two input streams are independent. The upstream must send a block's
descriptor, weights and counts without waiting for any literal beat of that
block to be accepted, because the literal lanes wait for the code tables,
which are ready up to ``700 + h`` cycles after the last weight beat is
accepted. Literal beats of a block may be presented before its block packet,
and wait: the core takes no literal beat of a block before it has accepted
that block's descriptor.

A rejected block's packets are discarded up to their ``tlast``, and an early
``tlast`` ends a packet. A block of literal count 0 has no literal packet,
so its rejection discards only its sequence packet.

4 Output
========

Each block that passes verification is sent as one packet on the output
stream. The packet is the Zstandard block: its 3-byte block header, the
literals section and the sequences section. Byte ``i`` of the packet is in
byte lane ``i mod 32`` of beat ``i / 32``. Every beat but the last has
``tkeep`` all ones, and the last beat's ``tkeep`` is low-packed.

The block header has Block_Type Compressed and the descriptor's last-block
flag. The literals section is always Compressed_Literals_Block with
Size_Format 10 (four streams, 14-bit sizes, a 4-byte header), a Huffman tree
description in the descriptor's form and a 6-byte jump table. The sequences
section uses FSE_Compressed_Mode for all three tables. A block with no
sequences has the one-byte sequences section ``0x00``. The consumer appends
the packets to a frame whose header and checksum it writes itself.

5 Status words
==============

5.1 Format
----------

Every status word has ``tlast`` high. The kind is in bits 31:28, as
the table below gives. Bits that the table does not name read 0.

=====  ====================  ======================================================
Kind   Word                  Other bits
=====  ====================  ======================================================
1      Block report          27:24 outcome, 23:16 tag, 15:0 length or reason
2      Configuration answer  27 write, 26:24 address, 15:0 register value
3      Reset report          all 0
=====  ====================  ======================================================

Bits 15:0 of a block report hold the output packet's length in bytes for a
passing block, the reject reason for a rejected block and 0 otherwise. The
outcomes are given below.

=======  =============  ===================================================
Outcome  Name           Meaning
=======  =============  ===================================================
0        PASS           Verified and sent on the output stream
1        FAIL           Decoded figures differ from the encoder's
2        OVERFLOW       The compressed block does not fit its region
3        REJECT         The packets break a rule of section 3, reason below
4        OFFSET_FAIL    Flagged block after a failure in the same frame
=======  =============  ===================================================

A block that breaks a rule is reported REJECT even when it would also
overflow. The reject reasons are given below. Where a block breaks several
rules, the lowest reason number found is reported. Checks 3, 4 and 9 use
only tables that were received in full. Check 3 as a whole, its rules on
``h`` included, applies only to a weight table received in full, so a
weight table cut by ``tlast`` gives reason 5. Checks 7 to 9 use at most the
descriptor's number of sequence beats, and literals beyond the literal
count are not examined. Count slots beyond a table's symbols and weights
above ``h`` are not checked, and with a sequence count of 0 the literal-length,
match-length and offset counts are not checked.

======  ===========================================================
Reason  Rule broken
======  ===========================================================
1       Packet type unknown
2       Literal count below 16
3       Huffman weights: a weight above 11, a sum of ``2^(w-1)`` that
        is not a power of two, a code longer than 11 bits, fewer than
        two symbols of weight 1, a weight of 0 for symbol ``h``, direct
        form with ``h`` above 128, or FSE-compressed form with ``h``
        below 2
4       Normalized counts: a count below -1 or above 64, a table
        whose counts do not sum to ``2^accuracy`` (a count of -1 takes
        one cell), or a weight table in which one symbol fills the
        table
5       Sequence stream ``tlast`` not on the packet's last beat
6       Literal stream ``tlast`` or ``tkeep`` not at the literal count
7       Literal lengths add to more than the literal count, or the
        literal count plus the match-length total exceeds 131,072
        bytes (the Zstandard block maximum)
8       A match length below 3, or an offset value of 0
9       A literal whose weight is 0 (a literal above ``h`` included),
        a sequence code whose normalized count is 0, or, in
        FSE-compressed form, a weight of symbols 0 to ``h - 1`` whose
        weight-table count is 0
10      The FSE-compressed tree description exceeds 127 bytes
======  ===========================================================

5.2 Order
---------

Block reports are sent in block order, one for each descriptor received,
including rejected blocks, and one for each packet of unknown type, in the
order of the packets. A passing block's report is sent only after its
output packet's ``tlast`` beat has been accepted. The consumer must treat
an output packet as committed only when its PASS word transfers, and must
discard an uncommitted packet after a core reset.

A configuration answer is sent once its packet has been parsed, and
answers keep the order of their packets. A packet is parsed only once the
packets before it on the sequence stream have been taken, so an answer has
no bound of its own and can wait behind a block packet. The order between a
configuration answer and the block reports around it is free. Where a block report and a configuration answer are ready in the same
cycle, the block report goes first. The reset report goes before every
other word after a core reset.

5.3 Repeat offsets
------------------

Repeat offsets carry from block to block within a frame, and a block stored
raw leaves them unchanged. Once a block of a frame is reported FAIL,
OVERFLOW or REJECT, every later block of that frame with the repeat-offset
flag set is reported OFFSET_FAIL instead of being sent, whatever its own
outcome (REJECT and OVERFLOW included), with bits 15:0 of the report 0,
and counts as failed for the blocks after it. A block
reported REJECT for reason 1 belongs to no frame. The block with the
last-block flag ends the frame, and its own outcome follows the same rule.

The upstream restarts its offset history from the last block that passed.
After a core reset, the upstream must rebuild from the restarted history,
or store raw, every flagged block that it built before the failure, because
the reset clears the record of the failure.

5.4 Report timing
-----------------

Each block report is given within a bound after the block's start point.
The start point is the later of two cycles: the one in which the last beat
of the block's packets is accepted, on either input stream, and the one in
which the block report before it transfers. After a core reset, the cycle
in which the reset is released, the second rising edge of ``clk`` after
``rst_n`` rises, stands for the report before. Cycles in which the output
or status stream holds a beat that the consumer does not take are not
counted, nor are the three cycles after each such output beat in which the
output stream stays empty while the drain reads again, nor is the cycle in
which a configuration answer transfers. Because the start point is an
accepted beat, the bounds hold whatever the upstream's pace, and a block
held by ENABLE at 0 or by BIST starts only once its beats are taken.

The bounds are given in the table below, where ``n``, ``s`` and ``h`` are
the descriptor's literal count, sequence count and highest literal symbol,
``b`` is the number of beats of the block's output packet, and ``t`` is 0
for a direct tree and ``4h`` for an FSE-compressed tree.

=================================================  ============================
Report                                             Bound, cycles
=================================================  ============================
REJECT, OVERFLOW                                   1,000
PASS                                               1,600 + 3s + n/2 + b + t
FAIL with the region as written, OFFSET_FAIL       1,600 + 3s + n/2 + t
FAIL, malformed weight table description           1,100
FAIL, other region content that differs            No bound
=================================================  ============================

REJECT and OVERFLOW are decided when fill ends, once every fill unit has
finished. A block with short packets can deliver its last beat before the
Huffman code pass, the four FSE table builds, the weight encoding and the
tree rows are done, up to about 900 cycles with ``h = 255`` and
FSE-compressed weights. Their bound, counted from the start point like the
others, covers that and the report. A malformed weight table description
is found in verify, which starts only when fill ends, and its bound adds
100 cycles to theirs for the header reads and the parse up to the fault.

The bound of a verified block is the sum of the stage budgets in section 3
of the *Arbroath-EVL plan* at ``LANES = 2``, with the two sides of verify
added instead of overlapped: about 1,000 cycles of header, tree and table
parses, table builds, symbol lists and CRC combine with a direct tree,
three cycles a sequence, one literal a cycle in each of two lanes and one
cycle a drained beat. The other 600 cycles cover the end of fill after the
last beat, the report and contention at the region's read port. An
FSE-compressed tree costs about 6.5 cycles for each symbol up to ``h`` (the
code pass and weight encoding in fill, the weight decode and symbol lists
in verify) and about 400 for its weight table on both sides, and ``t``
covers what this adds to the direct tree's share. More lanes only shorten
the literal side.

A FAIL with the region as written comes from the figure compare, as after
INJECT. A block whose region holds content other than what the encoder
wrote is reported FAIL once decoding meets the difference, so its report
time depends on where the difference lies, and it is bounded in one case.
When the Huffman tree description is FSE-compressed and its FSE table
description is malformed (an accuracy above 6, counts for symbols beyond weight 11, or
counts that run past the end of the tree description), the block is
reported within the bound of the table above. The description is parsed
first, ahead of any table built from it, and the parse stops at the fault.

6 Configuration registers
=========================

The registers are 16 bits wide, and bits that the table does not name
read 0. A read answers with the value, a write answers with the value after
the write. A counter read returns a value between the count when its packet
was accepted and the count when its answer transfers. Writes to read-only registers are
ignored. The register map is given below.

=======  =============  ======  =====================================================
Address  Name           Access  Function
=======  =============  ======  =====================================================
0        ID             RO      ``16'hE71A``
1        CONTROL        RW      Bit 0 ENABLE (reset 1): accept new blocks
2        INJECT         RW      Bit 0: fail the next block to be verified (self-clearing)
3        PASSED         RO      Blocks reported PASS, wraps at 65,536
4        FAILED         RO      Blocks reported FAIL or OFFSET_FAIL
5        OVERFLOWED     RO      Blocks reported OVERFLOW
6        REJECTED       RO      Blocks reported REJECT
7        STATE          RO      Bit 0 all regions empty, bit 1 BIST active, bits 4:2 region 0 to 2 in use
=======  =============  ======  =====================================================

While ENABLE is 0 the sequence stream answers configuration packets and
holds any other packet start with ``tready`` low (a block descriptor or a
packet of unknown type), and the literal stream holds the literal packet of
the block whose descriptor is held. A block whose descriptor was taken
before completes. A write of ENABLE 0 holds the packet starts presented
from the second cycle after its beat is accepted. A start presented in the
first cycle after it may still be taken, so an upstream that must hold the
next block presents it no earlier than the second cycle. ENABLE never
holds the stream for good. The block counts the consecutive cycles in which
ENABLE is 0 and a packet start other than a configuration packet waits,
including those in which a full input buffer holds it as well. A cycle in
which BIST holds the stream, or in which a configuration packet taken
before the start has not yet been parsed, restarts the count from zero.
The 4,096th cycle of the count sets ENABLE to 1, and the start is taken
two cycles later, so a start presented with ENABLE already 0 is taken in
the 4,098th cycle that it is presented. A configuration packet is parsed
once fewer than two answers wait for the status stream, so a consumer that
holds ``m_axis_sts_tready`` low can hold the count at zero. A region is in
use from the start of its fill until its block report has
been taken. INJECT inverts bit 0 of the decoded literal CRC of the next
block that starts verification (the next block whose fill completed
without overflow or rejection), which makes that block FAIL. A read of
INJECT returns its value at some cycle between the acceptance of the packet
and its answer, as a counter read does. Counters count reports at the cycle
they transfer.

7 Reset
=======

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released synchronously to ``clk``
after two cycles. Power-up counts as a core reset. While the core is in reset every ``tready`` and ``tvalid``
of the four streams is low. ``rst_n`` is also the AXI4-Stream reset of the
upstream and of the consumer, so a core reset ends every open packet on all
four streams. A core reset drops every block in flight and aborts a running
BIST, and leaves the TAP and its registers as they are. The first status
word after a core reset is the reset report. The upstream resends from its
oldest block without a report. Registers return to their reset values,
including the counters and the frame's failure record. A beat presented in
the first cycle after the release may be accepted and starts a new packet.

7.2 TAP reset
-------------

``jtag_trst_n`` resets the TAP and both sides of the BIST status
crossing, and clears ABORTED. It must be pulsed at power-up, because
nothing else initializes them. Five ``tck`` cycles with ``jtag_tms`` high
reset the TAP controller, the instruction and MBIST_CTRL, and leave
MBIST_STATUS, ABORTED included, as it is. Either reset clears MBIST_CTRL,
so a running BIST stops and functional operation resumes. Functional
traffic is otherwise unaffected.

8 Test access port
==================

8.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``4'b0101``. TDO changes on the falling edge of ``jtag_tck``. The
instructions are given below. Any other code selects BYPASS.

=========  ==============  ======  ===================================
Code       Instruction     Length  Register
=========  ==============  ======  ===================================
``0001``   IDCODE          32      ``32'h1EB7_1001``, selected after reset
``1000``   MBIST_CTRL      2       Bit 0 RUN, bit 1 CHECKERBOARD
``1001``   MBIST_STATUS    17      See below, read only
``1111``   BYPASS          1       Captures 0
=========  ==============  ======  ===================================

8.2 Memory BIST
---------------

Setting RUN asks for BIST. The block then stops accepting new blocks, lets
every region empty, and runs March C- on all 14 macros (at ``LANES = 4``)
in parallel, with a solid background or, with CHECKERBOARD set, a
checkerboard. BIST takes the macros only when every region is empty, and
gives them back when RUN is cleared. From RUN being set until it is
cleared, the sequence stream holds the first packet start that is not a
configuration packet, a packet of unknown type included, and the literal
stream holds the literal packet of the block whose descriptor is held.
Configuration packets ahead of the held start are answered, and those
behind it only once RUN is cleared. Only the TAP releases this hold, which
has no time limit. RUN is set on the rising edge of ``jtag_tck`` that
leaves Update-DR, half a period after its falling edge there. A packet
start can still be taken up to the sixth rising edge of ``clk`` after that
edge, and is held from then on. The bound allows one ``clk`` period for
RUN to reach its synchronizer, the limit that the SDC sets, and one cycle
for the first stage to resolve to the old value.

MBIST_STATUS is given below. It is captured in Capture-DR.

=======  =====================================================
Bits     Field
=======  =====================================================
0        DONE: the run has finished
1        PASS: DONE with no failing macro
2        ABORTED: a core reset stopped the run
16:3     FAIL, one bit per macro (order below)
=======  =====================================================

The fail bits are, from bit 3 upward: regions 0 to 2, code tables 0 to 3,
symbol lists 0 to 3 and FSE tables 0 to 2 (literal lengths, offsets, match
lengths). At ``LANES`` below 4 the bits of absent macros read 0.

After a core reset RUN is ignored until the TAP has written it 0 and then
1, so a run is never restarted by a reset alone. The core orders each
MBIST_CTRL write against a core reset at the third rising edge of ``clk``
after ``rst_n`` rises, one cycle after the release, since it takes a write
only when it sees the write begin after its synchronizers have settled. A
write begins on the rising edge of ``jtag_tck`` that leaves Update-DR. One
that begins after that ``clk`` edge comes after the reset, and one that
begins by that edge counts as written before it, while ``rst_n`` is low
included. A write that begins within the setup and hold window of that edge
may fall on either side. A TAP reset counts as the write of 0 only if it
begins after that edge. Test-Logic-Reset holds the write, so a TAP reset in
progress at that edge does not count, as at power-up whichever reset is
released first. After power-up the first run therefore needs RUN written 0
and then 1.

A run starts when a write changes RUN from 0 to 1 after RUN was written 0
after the last core reset, and lasts until DONE, the wait for the regions
included. A core reset during a run, a run started by a write that the core
orders before the reset included, sets ABORTED and clears DONE, PASS and
FAIL, so MBIST_STATUS then reads ``17'h00004``, also when no status word
has shown the run yet. A core reset with no run in progress clears DONE,
PASS and FAIL and leaves ABORTED as it was. A new run clears ABORTED.
