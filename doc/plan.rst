.. ==========================================================================
.. plan.rst  Arbroath-EVL specification, floorplan and clocking
.. ==========================================================================

=========================================
Arbroath-EVL plan
=========================================

1 Design
========

Arbroath-EVL is the entropy-coder verify loop of one Zstandard compression
engine. It takes the literals and sequences of one block, delivered last
first, and encodes them into a Zstandard compressed block with four Huffman
literal streams and FSE-coded sequences. A decoder then parses that block
again from the bit buffer and compares its figures with the encoder's. Only a
block that passes is sent on the 256-bit output stream. A block that fails,
overflows its buffer region or breaks an input rule is reported on the status
stream, and the upstream stores it raw. The compression accelerator has four
engines, each with one instance of the block.

The block is one flat level, ``arbroath_evl``, in ASAP7 at 850 MHz, with no
hardened partitions. It was planned at about 52,000 placed cells (est.), and
its planned size is now about 91,400 placed cells and 95,200 in the final
database (section 4.10). Production test uses full scan, a memory BIST
controller written in RTL and a TAP compatible with IEEE 1149.1. The
parameter ``LANES`` (2 to 4) sets the number of Huffman encoder lanes,
Huffman decoder lanes, code tables and symbol lists. The trial synthesis gave
95,222 cells at ``LANES = 2`` and 102,016 at ``LANES = 4`` (run R03), so the
block is built with two lanes, the count nearest the planned size. It then
holds 10 macros, and every figure below that counts macros is given for both
lane counts where they differ.

The bit buffer has three regions, and each region passes through fill, verify
and drain in turn, so three blocks are in flight in steady state. The units
that do this work, and their groups, are given in section 4.

At ``LANES = 4`` the block holds the 14 single-port SRAM macros given in the
table below, and at ``LANES = 2`` it holds 10 (two code tables and two
symbol lists). None has a write mask, and each has all its signal pins on one
vertical edge, on M4.

====================  ===========  =============  =====  ===================================
Macro                 Words, bits  Outline, um    Count  Use
====================  ===========  =============  =====  ===================================
``fakeram7_256x256``  256 x 256    33.25 x 84.0   3      Buffer regions 0 to 2
``fakeram7_256x32``   256 x 32     8.36 x 42.0    4      Huffman code tables, one a lane
``fakeram7_256x32``   256 x 32     8.36 x 42.0    4      Decoder symbol lists, one a lane
``fakeram7_64x21``    64 x 21      5.51 x 11.2    3      Decoder FSE tables (LL, OF, ML)
====================  ===========  =============  =====  ===================================

2 Function
==========

2.1 Encoding
------------

The Huffman encoder takes one beat of four literals per cycle. Each lane
looks up one literal slot of the beat in its own copy of the code table,
because the macros have a single port. The merged codes, up to 44 bits a
cycle, go to the literal packer, which fills 256-bit rows. Zstandard writes
each Huffman stream from its last literal to its first, so the last-first
delivery feeds the encoder directly. The streams arrive as stream 4, 3, 2 and
1, and a stream boundary can fall inside a beat. At ``LANES = 2`` each lane
takes two slots of a beat in two cycles.

The sequence encoder takes one sequence per cycle in delivery order, which is
the order that the Zstandard encoder uses. Its FSE tables are flip-flops,
built from the normalized counts at the start of each block. Each table keeps
a 6-bit running sum and a mark bit per symbol rather than the counts, and the
encoders read the state tables through their own ports. The sequences
section always uses FSE_Compressed_Mode for its three tables, and a block with
no sequences has the one-byte sequences section 0x00.

The Huffman tree description is written in direct form when the descriptor
asks for it, and otherwise as FSE-compressed weights. The weights are held in
bits 19:16 of the code-table entries of lanes 0 and 1 rather than in a store
of their own, and while an FSE-compressed tree is encoded, rows 0 to 63 of
the odd code tables hold the weight table's states. The tree and the literal
streams share one packer, so the lanes start once the tree is written. The literals header
always uses Size_Format 10 (four streams, 14-bit sizes, 4 bytes), which covers
every supported block, so the tree description always starts at byte 7 of the
block. The formats are those of RFC 8878, sections 3.1.1.3 and 4.2.1.

2.2 Buffer regions and pieces
-----------------------------

A region is one 256x256 macro of 8 KB. Because the macro has no write mask,
each piece of the compressed block has one writer and starts on a row of its
own. The tree description is written at the start of fill, the Huffman streams
grow upward from row 6, the sequences section grows downward from row 255, and
the block header, literals header and jump table are written when fill ends.
A block overflows when the two pointers meet. Section 4.3 gives the rows and
the overflow rule.

When fill ends, the region descriptor (section 4.4) stores the length of each
piece together with the encoder's four figures. The start rows of the Huffman
streams follow from their lengths and are not stored, because each stream
starts on the row after the last row of the stream written before it. Verify
compares against the descriptor of the region that it reads, because the
encoder's running registers already belong to the next block. The drain reads
the pieces in Zstandard order and realigns them into one byte stream.

2.3 Decode and verify
---------------------

The decoder reads pieces 0 to 2 first and checks the sizes that they state
against the descriptor. It then parses the tree description and the FSE table
descriptions and reads each stream from its end. These are the checkpoints
that a stream decoder passes in *Formal Verification of Stream Decoders*
(slide "Hypothesis based Property Verification"), applied here to one block.

Each Huffman decoder lane peeks 11 bits, finds the code length from the
per-length limits and advances its bit position in the same cycle. The
symbol-list read is pipelined after that loop. The sequence decoder takes
three cycles per sequence (the FSE macro read, the bit-count sum, and field
extraction with the baseline add). Neither loop can be pipelined further.

The sequence decoder builds its three decode tables in turn (LL, OF, then ML)
with one builder and one bank of 53 counts. The builder takes the symbols of
a table in ascending order and passes over those with a zero count. It
gathers the spread positions of each symbol in a 64-bit vector and then
writes them in ascending order, with next states counting up from the
symbol's count. Every position of the table macro is thus written once, and
none is read during the build. Each count is cleared as the builder reads
it, so that a symbol which the next description skips with a repeat flag
reads as zero. Because the bank is shared, the description parser writes a
count of the next table only once the builder has read that symbol, and it
is held while a parsed table waits for the builder.

A block passes when its decoded literal count, literal CRC-32, sequence count
and match-length total equal the descriptor's and every stream and the
sequence bitstream are consumed to their last bit. Section 4.6 gives the full
rule.

2.4 Literal CRC
---------------

The literal CRC-32 is the CRC of IEEE 802.3 over the literals in block order
(section 4.4), the value that zlib's ``crc32`` gives. Neither side sees the
literals in that order. The encoder sees them last first, and each decoder
lane sees one stream from its first literal to its last.

Both sides therefore build the remainder as a sum of terms weighted by
position, since the CRC is linear over GF(2). The encoder multiplies each
literal by x^(8k) modulo the polynomial, where k literals of the block follow
it, and advances that power by x^32 for each beat. Each decoder lane runs an
ordinary CRC over its stream, and verify multiplies each lane's result by
x^(8m), where m literals follow the stream, and adds the four. The initial
value and the final inversion add a term that depends only on the literal
count. The combine multiplies one bit a cycle, three 32-bit products in
turn, and takes 98 cycles.

2.5 Ingress checks
------------------

Some faults of the input leave the four figures equal, so ingress checks for
them as the block arrives. The literal lengths of a block must add to at
most its literal count, every match length must be at least 3, the decoded
block must fit the Zstandard block maximum, and ``tlast`` and ``tkeep`` must
fall at the descriptor's counts on both streams. The weights and normalized
counts are checked while the tables are built.

A block that breaks a rule is reported REJECT with the reason given in
*Arbroath-EVL interface*, section 5.1, and each of its packets is discarded up
to its ``tlast``. A block of literal count 0 has no literal packet, so its
rejection discards only its sequence packet. Rejected blocks still take a
region and end fill, so that reports stay in block order.

2.6 Repeat offsets
------------------

Repeat offsets carry from block to block within a frame, and a block stored
raw leaves them unchanged. A block that uses offsets inherited from a block
that was later stored raw decodes to wrong data even though its four figures
match. The descriptor therefore carries a flag that the upstream sets on such
blocks.

Once a block of a frame is reported FAIL, OVERFLOW or REJECT, every later
flagged block of that frame is reported OFFSET_FAIL and counts as failed for
the blocks after it. The drain applies the rule in block order (section 4.7).
The upstream restarts its offset history from the last block that passed. The
block with the last-block flag ends the frame, and a core reset clears the
record (section 5.3).

3 Throughput
============

Each region passes through fill, verify and drain while the other two regions
hold other blocks, so the steady-state interval is that of the slowest stage.
The budget below is for the workload block of 2,048 literals (512 beats) and
1,024 sequences at ``LANES = 4``, against the limit of 3,600 cycles.

======================  ==========================================================  =============
Stage                   Work, cycles                                                Total (est.)
======================  ==========================================================  =============
Fill                    Table builds 300, then 1,024 sequences with the 512                 1,400
                        literal beats alongside, then the header rows
Verify, sequence side   Header parse 20, FSE description parse 130, table build             3,372
                        130, sequences 1,024 x 3, end checks 20
Verify, literal side    Tree parse 50, weight table build 190, weight decode                1,360
                        2 a weight (about 250), symbol lists 260,
                        symbols 512 a lane, CRC combine 98
Drain                   At most 256 rows at one a cycle, then the report                      270
======================  ==========================================================  =============

The sequence side of verify sets the interval at 3,372 cycles (3.97 us), which
leaves 228 cycles (6.3%) for contention on the verifying region's single read
port. Each decoder unit holds only one quarter row (8 bytes) of its piece,
so a row is read up to four times. The workload block takes about 370 reads,
which keeps the port busy on about 11% of the verify cycles, and the sequence
decoder has the highest priority at the port. The header decoder reads
through the row reader of Huffman lane 0, so the port has ``LANES + 1``
clients. The two users of that reader never read at the same time. The
header decoder hands the reader to the lanes when its symbol lists are
ready, by which time its last range (the weight stream, or the direct tree)
is used up, and it takes the reader back only at the next block's start.
Every verification ends with the halt, which returns the header decoder to
idle before the next ``ver_start``, so a block never starts with the reader
still held by the lanes. No unit may add a stall per
sequence, because one cycle per sequence costs 1,024 cycles. Overlapping the
header and FSE description parses with the table builds adds to the margin.

At 3,372 cycles an engine takes 8 KB of source data every 3.97 us, about
2.07 GB/s (est.), against 1.93 GB/s at the limit. At ``LANES = 2`` the literal
side grows to 490 + 260 + 1,024 + 98 = 1,872 cycles, and fill takes about
1,790 cycles because the lanes start once the tree is written (about cycle
710) and take two cycles a beat. The lane count therefore changes the area
and not the interval. The workload run
measures the interval (section 8.3).

The sequence decoder builds its three tables one after another with one
builder (section 2.3). In the workload the tables are ready 289 cycles after
the sequence decoder starts, against 280 with a builder for each table, and
the measured interval grows from 3,366 to 3,368 cycles.

4 Units and internal interfaces
===============================

4.1 Groups
----------

The design is one flat level, ``arbroath_evl``. Its units are grouped by
the clock branch that feeds them, as the table below gives. Each gated
group has its own ``evl_clock_gate`` at the top level.

================  ============================  ==========================================
Group             Clock branch                  Units
================  ============================  ==========================================
Free running      ``clk``                       ingress, config, buffer, TAP core side,
                                                reset synchronizers
Fill              fill gate                     huf_build, huf_enc, fse_build, seq_enc,
                                                hdr_write (``evl_fill_group``)
Verify            verify gate                   dec_hdr, huf_dec, seq_dec, verify
                                                (``evl_verify_group``)
Drain             drain gate                    drain
BIST              BIST gate                     mbist
================  ============================  ==========================================

The buffer drives the enables of the fill, verify and drain gates from its
region states, and the BIST gate is enabled while BIST is requested. Every
gate is also enabled while the synchronized reset is asserted, so that the
gated registers see the reset, and every gate is transparent while
``scan_mode`` is high. A gated group needs its clock only while its enable
is high: the fill enable is high from the moment ingress accepts a
descriptor (``fill_wake``) until ``fill_done``, the verify enable while a
region is in verify, the drain enable while a region is in drain, and every
group's enable is also high while BIST owns the macros, because each group
holds some of the macros.

4.2 Region states
-----------------

Each of the three regions is FREE, FILL, VERIFY or DRAIN, and regions pass
through the states in that order. The fill group takes the regions in
turn, region 0 first after a core reset and then regions 1 and 2, which is
always the oldest free region, and verify and drain take regions in fill
order. A region becomes FREE when the drain's block report has been
accepted by the status arbiter. A block whose descriptor outcome is not PASS (overflow or reject)
passes from FILL to DRAIN without verification. The buffer keeps each
region's descriptor in flip-flops from ``fill_done`` until the region is
freed.

4.3 Region pieces
-----------------

A region is one 256x256 macro: 256 rows of 32 bytes. Byte ``i`` of a row
is bits ``8i+7`` to ``8i``. Every piece starts on a row of its own, so that
every row has one writer. The pieces are given in the table below.

=====  ==============================  ==========================================
Piece  Content                         Rows
=====  ==============================  ==========================================
0      Block header (bytes 0 to 2),    Row 0, written by hdr_write at fill end
       literals header (bytes 3 to 6)
1      Huffman tree description        Rows 1 to 4 (at most 128 bytes), huf_build
2      Jump table (bytes 0 to 5)       Row 5, hdr_write at fill end
3-6    Huffman streams 4, 3, 2, 1      From row 6 upward in arrival order, each
                                       starting on a new row, huf_enc
7      Sequences section               Byte ``i`` in byte ``i mod 32`` of row
                                       ``255 - i / 32``, seq_enc
=====  ==============================  ==========================================

Each Huffman stream is stored as its bytes in forward order, the byte that
holds the end mark last. The sequences section is the number of sequences,
the modes byte, the three FSE table descriptions and the bitstream, or the
single byte 0x00 for a block with no sequences. A block overflows when

    6 + rows(stream 4) + rows(stream 3) + rows(stream 2) + rows(stream 1)
    + rows(sequences section) > 256

where ``rows(x)`` is the byte length of ``x`` divided by 32, rounded up.
An overflowing block writes no row beyond its share, consumes both of its
packets and is reported OVERFLOW.

4.4 Region descriptor
---------------------

``evl_desc_t`` in ``evl_pkg`` holds the descriptor. Its fields are given in
the table below.

================  =====  ==================================================
Field             Bits   Content
================  =====  ==================================================
``tag``           8      Descriptor tag
``last_block``    1      Last block of the frame
``repeat_flag``   1      Repeat-offset flag
``outcome``       4      PASS (fill completed), OVERFLOW or REJECT
``reason``        4      Reject reason, else 0
``tree_bytes``    8      Length of piece 1
``stream_bytes``  4x14   Length of streams 1 to 4 (index 0 is stream 1)
``seq_bytes``     13     Length of piece 7
``lit_count``     13     Encoder's literal count
``lit_crc``       32     Encoder's CRC-32 of the literals in block order
``seq_count``     12     Encoder's sequence count
``ml_total``      29     Encoder's sum of match lengths
================  =====  ==================================================

The start rows of the streams are not stored. Stream 4 starts at row 6, and
stream ``k``, from 3 down to 1, starts ``rows(stream k+1)`` rows after the
start of stream ``k+1``, with ``rows(x)`` as in section 4.3. The drain and
the verify group compute the rows from ``stream_bytes`` with ``stream_rows``
in ``evl_pkg`` where they take the descriptor.

The literal CRC is the CRC-32 of IEEE 802.3 (reflected polynomial
0xEDB88320, initial value all ones, final inversion), taken over the
literals in block order, literal 0 first.

4.5 Fill group
--------------

The fill group contains every unit from the region request to
``fill_done``. Its ports towards the buffer are given below.

=================  ===  =====  ===============================================
Signal             Dir  Width  Function
=================  ===  =====  ===============================================
``fill_req``       out  1      A block is ready to start fill
``fill_grant``     in   1      One-cycle pulse: a region is given
``fill_region``    in   2      The region given, valid with ``fill_grant``
``fill_wr_en``     out  1      Row write into the fill region
``fill_wr_row``    out  8      Row address
``fill_wr_data``   out  256    Row data
``fill_done``      out  1      One-cycle pulse: fill has ended
``fill_desc``      out  86+    ``evl_desc_t``, valid with ``fill_done``
=================  ===  =====  ===============================================

Every block, rejected ones included, requests a region and ends with
``fill_done``, so that reports keep block order. A write is always
accepted.

Ingress drives ``fill_wake`` (a block has been accepted and has not yet
reached ``fill_done``) and ``ingress_idle`` (no packet is open on either
stream and no block is in ingress or fill). It takes ``bist_hold``, which
makes both streams hold ``tready`` low at their next packet start.

4.6 Verify group
----------------

The verify group decodes one region and compares its figures. Its ports
towards the buffer are given below.

=================  ===  =====  ===============================================
Signal             Dir  Width  Function
=================  ===  =====  ===============================================
``ver_start``      in   1      One-cycle pulse: start on the region below
``ver_desc``       in   86+    ``evl_desc_t`` of the verifying region
``ver_rd_en``      out  1      Row read request
``ver_rd_row``     out  8      Row address
``ver_rd_part``    out  2      Part of the row (8 bytes), with ``ver_rd_row``
``ver_rd_valid``   in   1      Read data valid, two cycles after the request
``ver_rd_data``    in   64     The requested part, registered in the buffer
``ver_done``       out  1      One-cycle pulse: verification has ended
``ver_pass``       out  1      Valid with ``ver_done``
``inject_req``     in   1      INJECT bit 0 of the configuration registers
``inject_ack``     out  1      One-cycle pulse: the injection was applied
=================  ===  =====  ===============================================

A read request is always granted. Every client of the read port takes one
64-bit part of a row. The port's arbiter registers the winner's part beside
its row, and the buffer selects that part of the macro output ahead of its
read register, so the arbiter keeps only the owner of each read in flight.

A block passes when the decoded literal count, literal CRC, sequence count
and match-length total equal the descriptor's, the sizes in the headers and
jump table equal the descriptor's piece lengths, every Huffman stream and the
sequence bitstream are consumed exactly, and no table description is
malformed.

4.7 Drain and status
--------------------

The drain takes regions in order. For a block that passed it reads the
pieces, realigns them into one byte stream and sends the output packet,
then offers the PASS report. Otherwise it offers the block's report at
once.

The output stage holds the port register alone, with no skid register.
While the port register holds a beat that is not taken, the realigner
refuses a row that would complete the next beat. The drain then drops the
reads behind that row and reads again from it, so no beat is lost or
repeated. The read again costs three cycles in which the port stays empty,
once for each refused beat. The report bounds of the interface leave these
cycles out, and the testbench counts them, so the backpressure run holds
each report to its bound with the cost included. ``m_axis_out_tready``
therefore reaches the realigner and the piece walker in the same cycle, and
its path is timed against the port budget of section 9.2.

The repeat-offset rule of the interface is applied in the drain, in block
order. The drain offers a report word with ``report_valid`` and
``report_word`` and holds it until ``report_ready``. The status arbiter in
config adds the reset report and the configuration answers, and counts the
reports.

4.8 Memory BIST
---------------

Every SRAM wrapper takes ``evl_bist_cmd_t`` from the mbist unit and keeps
its own sticky fail bit. While ``active`` is high the command drives the
macro in place of the functional port. Write data bit ``i`` is
``data ^ (checkerboard & (addr[0] ^ i[0]))``, and a read with ``compare`` set is
checked against the same value in the cycle after the read. A wrapper
ignores an address at or above its depth. ``clear`` resets the fail bit.

4.9 Encoder choices
-------------------

The format leaves the encoder some freedom. The choices below fix the
output bytes, so that the testbench can compare them with the model's.

- The four Huffman streams hold ``(n + 3) / 4`` literals each for streams 1
  to 3 and the rest for stream 4. Each stream is written from its last
  literal to its first, then the end mark and zero bits up to the byte.
- Every FSE encoder, for the sequences and for the Huffman weights, starts
  in the lowest table position of the first symbol that it codes, which is
  the last in block order. The FSE-compressed weights use two interleaved
  states in the order of the format's decoder, so each state starts on the
  first weight that it codes.
- FSE table descriptions take the short form of a value wherever it
  applies, code runs of zero counts with the repeat flags, and end at the
  count that completes the table.

4.10 Size by unit
-----------------

The plan was sized on unit estimates that add to 53,600 cells at
``LANES = 4``, or 48,200 with two lanes, and took the block as about 52,000
placed cells. The table below sets each estimate against the cells of the
unit when the RTL of run R13 is mapped one module instance at a time with the
flow's cells (``make units``), which keeps the unit boundaries exact. The
flow maps the flattened design at 850 MHz instead, which gives 87,597 cells
without the 8,531 buffers that its floorplan removes, 4% more than the
modules mapped alone.

===========  ======================================  ==========  ===========  =====
Unit         Instances                               Plan, est.  Synthesized  Ratio
===========  ======================================  ==========  ===========  =====
ingress      ``u_ingress``                                2,500        3,979   1.6
config       ``u_config``                                 1,500          554   0.4
huf_build    ``u_huf_build``                              2,500        5,272   2.1
huf_enc      ``u_huf_enc``, ``u_lit_packer``              6,000        5,182   0.9
fse_build    ``u_fse_build``                              4,500       12,196   2.7
seq_enc      ``u_seq_enc``                                4,000        9,573   2.4
hdr_write    ``u_hdr_write``                              1,000          616   0.6
Fill group   ``u_fill_group`` itself                          0        1,297
buffer       ``u_buffer``                                 3,500        5,589   1.6
dec_hdr      ``u_dec_hdr``                                3,500        9,081   2.6
huf_dec      ``u_huf_dec``                                7,000        6,733   1.0
seq_dec      ``u_seq_dec``                                6,000       12,254   2.0
verify       ``u_verify``, ``u_arbiter``                  2,000          745   0.4
drain        ``u_drain``                                  4,500        8,103   1.8
mbist        ``u_mbist``, the SRAM wrappers               4,500        2,625   0.6
tap          ``u_tap``                                      600          324   0.5
Others       Clock gates, ``u_reset_sync``                    0           10
Two lanes    huf_enc and huf_dec at ``LANES = 2``        -5,400
Total                                                    48,200       84,133   1.7
===========  ======================================  ==========  ===========  =====

The flip-flop counts below come from the same run. The counts of this
section are those of release 1.0.1, and the cuts of section 4.11 change
them. The estimate was wrong in the following ways, the largest first.

- FSE tables in flip-flops. fse_build holds 2,275 flip-flops. The running
  sums and marks of the LL, ML, OF and weight tables (133 symbols of 7 bits)
  take 931 and the three state tables (64, 64 and 32 entries of 6 bits)
  take 928. Every entry has its own write select, and the lookups read the
  entries through wide multiplexers. Each running sum is read at two symbols
  by four lookup ports, and seq_enc reads each state table over all its
  entries. In release 1.0.1 seq_dec built its three decode tables with
  three table builders from counts held in flip-flops (121 symbols of 8
  bits), and the builders took 6,408 cells with 1,312 flip-flops. One
  builder and one bank of 53 counts of 7 bits now replace them (section
  2.3).
- Bit windows and row readers. seq_dec and each Huffman decoder lane have a
  row reader of 600 to 1,000 cells, and dec_hdr reads through the reader of
  lane 0 (section 3). dec_hdr and seq_dec also hold bit windows of 64 and 96
  bits that shift by a variable count in both directions. The estimate
  counted the parse logic alone. dec_hdr's own logic (window, header
  fields, weight decode, histogram and symbol-list build) takes 6,393
  cells, and its weight-table builder 1,094 more.
- 256-bit data paths. The drain's realignment holds a 256-bit row and
  rotates it by bytes in five stages (4,600 cells), and its output stage
  keeps a port register of 288 bits (section 4.7). The buffer registers the
  fill write row and the drain's read data (512 flip-flops) and the 64-bit
  part of a row that verify requested (section 4.6), and keeps three
  descriptors of 181 bits in flip-flops. The sequence packer takes chunks
  of up to 78 bits into a 128-bit word and fills 256-bit rows (3,480
  cells).
- Controllers were estimated high. The BIST compare sits in the SRAM
  wrappers (2,299 cells for ten macros) and the March C- controller takes
  326. The CRC combine counts with huf_dec (773 cells), which leaves verify
  and the arbiter at 745. config, hdr_write and the TAP came in at 37% to
  62% of their estimates.
- Cells that the flow adds. The estimate was of placed cells, but it left
  out the flow's own cells, which the table below gives for R13.

The table below gives the cells of R13's placed and final databases by
kind. Design logic is every cell that synthesis wrote, as resized by repair.

==================================  ==========  ==========
Part                                Placed      Final
==================================  ==========  ==========
Design logic                            87,595      87,595
Timing repair buffers                    3,249       3,266
Port buffers                               436         436
Scan lockup latches, scan buffers           68          68
Tie cells                                   70          70
Clock tree                                   0       2,294
Hold buffers                                 0       1,486
Total                                   91,418      95,215
==================================  ==========  ==========

Taps (3,649) and fill are not counted. The corrected planned size of the
block at ``LANES = 2`` is therefore about 87,600 synthesized cells, 91,400
placed cells and 95,200 cells in the final database. No logic was added
and no function removed to reach it. Each lane pair adds about 3,400 cells
(R03).

The changes of rows 2 to 5 of the budget in section 4.11 (the drain output
without its skid register, one row reader for dec_hdr and lane 0, the
stream start rows derived from the lengths, and the verify read data cut to
the requested part) take the design, mapped with the flow's LVT cells, from
9,990.1 to 9,601.6 um2 (est.) and from 12,247 to 11,514 flip-flops. They
remove no function, and the workload's interval stays at 3,366 cycles. In
every testbench run the report that comes nearest its bound takes as many
cycles as before, except in the backpressure run (993 of 1,889 cycles,
against 984) and the config run (983 of 1,889, against 982).

4.11 Area budget
----------------

Release 1.1 must bring sign-off's cell area from 12,208.6 um2 (run R30)
to 10,377 um2 or less, 1,832 um2 less, at the same function and clock.
The table below splits R30's final cell area by kind. It is taken
instance by instance from R30's final database, and its total equals
sign-off's figure, which counts every standard cell with signal pins,
tie cells included, and no taps, fill, decap or macros.

===================================  =======  =========  =====
Kind                                 Cells    Area, um2  Share
===================================  =======  =========  =====
Flip-flops, scan and plain           12,247    4,467.7   36.6%
Design logic, as resized             74,741    6,884.9   56.4%
Clock tree buffers and loads          2,267      372.4    3.1%
Timing repair buffers                 3,315      320.6    2.6%
Hold buffers                          1,911      113.2    0.9%
Port and scan port buffers              484       35.4    0.3%
Lockup latches, clock gates, ties       121       14.5    0.1%
Total                                95,086   12,208.6   100%
===================================  =======  =========  =====

The flip-flops are 12,179 scan flip-flops (``SDFHx1`` and larger), whose
swap from ``DFFHQNx1`` added 890.7 um2, and 68 plain ones. Repair
resized the design logic by only 5.8 um2, and SLVT cells have the same
area as LVT ones, so the Vt mix does not move the figure. The clock tree
holds 1,310 ``BUFx12`` (305.6 um2) and 924 dummy loads (63.5 um2). Of the
timing repair buffers, 3,309 come from the repair of slew, capacitance
and wire length, and only 6 from setup repair. The largest cause is the
buffer's 256-bit write data, one driver a bit for three region macros up
to 196 um apart (903 buffers, 86.3 um2), and the next is ``scan_en``
(357 buffers, 42.5 um2).

The table below gives the units that hold most of the area.

=============  ==========  =========  ===============
Unit           Flip-flops  Logic      Total, um2
=============  ==========  =========  ===============
seq_dec           622.8     1,021.6       1,740.2
fse_build         828.5       682.8       1,609.4
seq_enc           406.6       970.5       1,446.4
dec_hdr           375.6       819.5       1,254.9
drain             349.8       679.2       1,106.5
buffer            527.6       402.8       1,028.0
huf_dec           298.1       648.0         991.9
huf_build         294.5       403.1         726.7
=============  ==========  =========  ===============

The savings are budgeted in the table below. Each RTL row is estimated by
mapping the changed modules alone with the flow's cells and scaling by the
ratio of R30's final area to the mapped area of its RTL (1.22). Each row
is judged at synthesis and placement before a full run.

==  ==========================================  =========  ===================================================
#   Change                                      Est., um2  Reason
==  ==========================================  =========  ===================================================
1   seq_dec: one table builder and one count    465        The three builders work in turn within one
    bank for LL, OF and ML                                 description, and a symbol-major walk writes each
                                                           state once, so two of them and 68 count entries go
2   Drain output without the skid register      216        Every row that the drain does not accept is read
                                                           again, so the port register alone holds a beat
3   dec_hdr and Huffman lane 0 share one row    124        The header's reads end with the weights, and the
    reader                                                 lanes start only after the symbol lists are built
4   Stream start rows computed from the         67         Each stream ends on a whole row, so its start row
    stream lengths                                         follows from the lengths of the later streams
5   Verify read data cut to the requested       54         Every verify client takes one 64-bit part of a
    64-bit part before the read register                   row, so the other 192 bits need no register
6   Kit cells of the ``xp`` family in           400 to     The stock list bars every ``xp`` cell. Two-input
    synthesis, judged cell family by family     700        cells of that family are a third smaller, and most
                                                           logic cells drive one or two loads over short nets
7   Clock tree leaves and dummy loads           100 to     A ``BUFx12`` a leaf of about nine registers is
                                                200        sized for the longest net, and the dummy loads
                                                           only even out the tree's branches
8   Clock gates on wide register groups that    190 to     A group that loads together loses its enable
    load together (fse_build running sums,      630        multiplexers. Taken only after review of the
    region descriptors, packers, seq_enc)                  clock structure (section 5.2)
==  ==========================================  =========  ===================================================

Rows 1 to 7 add up to about 1,430 to 1,830 um2, and row 8 makes up the
rest. A smaller outline shortens the nets, which is expected to take part
of the repair and hold buffers with it, but no saving is budgeted for
that. The time sharing of rows 1 and 3 is shown from the block schedule of
section 3: the fill, verify and drain groups each work on a block of their
own with no fixed phase between them, so nothing is shared across groups,
and within the verify group the sequence and literal sides both start at
the same time and build their tables together, so their builders are not
shared either.

Release 1.1 takes rows 1 to 6, and rows 7 and 8 are left, since the first
six bring the final cell area under the goal. The table below gives the
area at each stage of R31 (release 1.0.1) and R32 (the five RTL cuts and the
``xp`` cells on the redrawn outline of section 7.1). The synthesized figure
is Yosys's chip area less the macros, with the buffers that the floorplan
removes, and the final figure is sign-off's.

=================================  ==========  ==========  ==========
Stage, cell area in um2            R31         R32         Change
=================================  ==========  ==========  ==========
Synthesis                           10,897.3     8,482.4     -22.2%
Placement                           11,720.9     9,521.9     -18.8%
Final database                      12,208.6     9,986.1     -18.2%
Flip-flops                            12,247      10,926     -10.8%
=================================  ==========  ==========  ==========

Synthesis of the same RTL with the stock list and with the ``xp`` cells
gave 10,412.6 and 8,510.5 um2, so the ``xp`` cells took 18.3% off the
synthesized area and the five cuts 4.4%. The smaller cells come in every
logic family that synthesis uses, and about three quarters of the
synthesized cells are ``xp`` cells (``OAI21``, ``NOR2``, ``AOI21``,
``NAND2`` and ``INV`` first). The list keeps barring the hold buffers (hold
repair takes ``HB1xp67`` itself), the ``xp`` filler, the clock gates and
``DFFHQx4``. The platform's list also bars the ``x1p5`` cells
(``NAND2x1p5``, ``NOR2x1p5``), which repair may now use for upsizing.

The stock list bars these cells for their pin access. Each family was
judged by the router's pin access and by detailed routing of R32, in
which they make up most of the logic. Pin access found access points on
every pin (0 of 331,121 standard-cell pins without one, at global
routing), and detailed routing ended with 0 violations after eight
iterations, in 57 minutes against R31's 47 (39,859 violations after the
first iteration, against 34,644). Setup and slew are judged by sign-off
on R32 (section 9). No family was barred on these results.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has two clocks, given in the table below. The SDC is written in ps
and fF.

=========  ============  ======================  ==============================
Clock      Port          Period                  Modes
=========  ============  ======================  ==============================
``clk``    ``clk``       1.176 ns (850 MHz)      func, mbist
``clk``    ``clk``       10 ns (100 MHz)         scan_shift, scan_capture
``tck``    ``jtag_tck``  40 ns (25 MHz)          func, scan_shift, scan_capture,
                                                 mbist
=========  ============  ======================  ==============================

``tck`` is asynchronous to ``clk``. RUN, the MBIST_CTRL write flag, the
status toggle and its acknowledge each cross through an ``evl_sync`` of two
stages. CHECKERBOARD crosses as data qualified by RUN, which changes on the
same ``tck`` edge, and the controller reads it only in the first cycle of a
run request. The BIST status word crosses as data qualified by the toggle.
The core side holds each word from its toggle until the TAP side
acknowledges it, a core reset included, because that side of the handshake
is reset with the TAP (``jtag_trst_n`` through an ``evl_reset_sync`` in the
``clk`` domain) and not by the core reset. On the ``tck`` side the toggle's
``evl_sync`` clears asynchronously with ``jtag_trst_n``, because that reset
may come with ``tck`` stopped and clears the ``clk`` side at once, and a
stale toggle would then capture a word that is changing. After a core reset
the first word sent is marked fresh, and it carries whether the reset
stopped a run. The core side decides this from three flip-flops reset with
the TAP and not by the core reset: a run was in progress in the last
settled cycle before the reset, or RUN was 0 then on a core that had seen
it written 0, and a write that the core orders before the reset
(*Arbroath-EVL interface*, section 8.2) has set it. The TAP side sets
ABORTED only from that mark. The SDC bounds each crossing to one ``clk``
period with ``set_max_delay -ignore_clock_latency`` and removes its hold
check, so that the data settles before the flag has passed the two
synchronizer stages.

5.2 Clock branches and gates
----------------------------

The core clock tree has five top-level branches. One runs free, and each of
the other four leaves an ``evl_clock_gate`` at the top level (section 4.1).
The table below gives what enables each branch and what it clocks.

==============  ====================================  ============================
Branch          Enabled while                         Macros clocked
==============  ====================================  ============================
Free running    Always                                Regions 0 to 2
Fill            ``fill_wake``, BIST, reset            Code tables 0 to 3
Verify          A region is in VERIFY, BIST, reset    Symbol lists 0 to 3,
                                                      FSE tables 0 to 2
Drain           A region is in DRAIN, BIST, reset     None
BIST            BIST is requested, reset              None
==============  ====================================  ============================

In the table, BIST means that BIST owns the macros and reset means that the
synchronized core reset is asserted. The gate is enabled during reset so that
the gated registers see the synchronous reset. Each gate is an ``ICGx2`` cell
whose test enable is driven by ``scan_mode``, so every gate is transparent in
both scan modes.

The macro clock pins are tapped from their branch ahead of the registers that
drive the macros (section 9.3). The stream port registers sit on a balanced
part of the tree. ``tck`` has a small tree of its own, which is not
balanced with ``clk``.

5.3 Resets
----------

``rst_n`` is the core reset. It is asserted asynchronously and released
through ``evl_reset_sync`` after two rising edges of ``clk``. The flip-flops
of the two ``evl_reset_sync`` instances, for ``rst_n`` and ``jtag_trst_n``,
are the only ones in the core with an asynchronous reset, and they stay off
the scan chains. Every other core register resets synchronously from the
synchronized reset, because the ASAP7 scan flip-flop has no asynchronous
reset. The synchronized reset also holds
every ``tready`` and ``tvalid`` low, so no port takes or offers a transfer
while the logic behind it is in reset.

``jtag_trst_n`` is the TAP reset. It resets the TAP's ``tck`` registers
asynchronously, the toggle synchronizer and ABORTED included, and, through
its ``evl_reset_sync``, the ``clk`` side of the BIST status handshake, and
touches nothing else. It is pulsed at power-up, since nothing else
initializes the status path. A reset by TMS, five ``tck`` cycles with
``jtag_tms`` high, resets only the TAP controller, the instruction and
MBIST_CTRL, and leaves MBIST_STATUS, ABORTED included, and the handshake as
they are. Each reset acts alone, as the table below gives.

===============================  ==================================  ===============================
Affected                         Core reset (``rst_n``)              TAP reset (``jtag_trst_n``)
===============================  ==================================  ===============================
Input streams                    ``tready`` low, open packets end    Unaffected
Output and status streams        ``tvalid`` low, open packets end    Unaffected
Blocks in flight                 Dropped with no report              Unaffected
Configuration registers,         Reset values                        Unaffected
counters
Frame failure record             Cleared                             Unaffected
Memory BIST                      Run aborted, ABORTED set            MBIST_CTRL cleared, run stopped,
                                                                     macros returned, ABORTED cleared
BIST status handshake            Kept                                Reset on both sides
TAP registers                    Kept                                Reset, IDCODE selected
===============================  ==================================  ===============================

``rst_n`` is also the AXI4-Stream reset of the upstream and of the consumer.
A beat presented in the first ``clk`` cycle after release is the first beat
of a new packet, whether it is taken in that cycle or later. The first status
word is the reset report, and the upstream then resends from its oldest block
that has no report.

A core reset between a block's output ``tlast`` and its PASS word loses
nothing, because the consumer commits an output packet only when its PASS
word transfers and discards uncommitted packets at reset (*Arbroath-EVL
interface*, section 5.2). Because the reset clears the failure record, the
upstream must rebuild or store raw every flagged block that it built before a
failure (same document, section 5.3). After a core reset, RUN in MBIST_CTRL
is ignored until the TAP writes it 0 and then 1, so a reset never restarts
BIST by itself.

In the first ``tck`` cycle after a TAP reset the TAP is in Test-Logic-Reset
with IDCODE selected, and the block returns the macros to functional use if a
run was in progress.

5.4 Modes
---------

The block has four modes. The table below gives their clocks and the values
that each sign-off SDC holds by case analysis.

================  ==========  ==========  ===========  =============
Mode              ``clk``     ``tck``     ``scan_en``  ``scan_mode``
================  ==========  ==========  ===========  =============
func              1.176 ns    40 ns       0            0
mbist             1.176 ns    40 ns       0            0
scan_shift        10 ns       40 ns       1            Free
scan_capture      10 ns       40 ns       Free         Free
================  ==========  ==========  ===========  =============

The tester holds ``scan_mode`` at 1 in both scan modes, but the scan-mode SDCs
leave it free. OpenSTA passes no clock edge through an ASAP7 ICG whose test
enable is held at 1, so holding it would leave every gated branch untimed.
The flow's own SDC leaves both ``scan_en`` and ``scan_mode`` free, so that
repair sees the shift paths through the gates. The mbist mode is timed like
func. It differs in that BIST drives the macros through the collars.

6 Test
======

6.1 Scan
--------

Every ``clk`` flip-flop is a scan flip-flop on one of 24 chains, except the
four of the two ``evl_reset_sync`` instances. The TAP's ``tck`` registers
stay off the chains so that the test setup holds during shift, and the
tap_reset and bist runs cover them. The clock gates are transparent in both
scan modes (section 5.2).

Scan insertion swaps the flip-flops for scan flip-flops after the floorplan
and stitches the chains by position after global placement. The placed scan
elements are cut into 24 groups by position, and each group is ordered along
a path that turns at macro edges instead of crossing them. The chains follow
the rules given in the table below.

==================  =======================================================
Rule                Value
==================  =======================================================
Chains              24, from ``scan_in[i]`` to ``scan_out[i]``
Length              Within 2% of each other
Spacing             Consecutive elements within 30 um, except across a
                    lockup latch
Lockup latch        ``DLLx1`` wherever a chain passes to another clock or
                    another top-level branch of the core tree
Synchronizers       Both stages adjacent, and no chain ends on a first stage
Shift               100 MHz, with 4 ns budgets on the scan ports
==================  =======================================================

A cut that would split a synchronizer pair moves by one element, which keeps
the chains well within 2%. The ASAP7 scan flip-flop (``SDFHx1``) has only an
inverted output, so the chains invert and the hand-off chain file gives the
polarity of each element. A scan shift simulation flushes a pattern through
every chain of the final netlist, and the CI floorplan check holds the
stitched chains to the spacing and length rules.

6.2 Memory BIST
---------------

The mbist unit runs March C- at speed on all 14 macros in parallel, through
the collar in each SRAM wrapper (section 4.8). A run uses one background,
solid or checkerboard, as MBIST_CTRL selects, and a complete test is one run
of each. A run goes through the steps below.

1. The TAP writes MBIST_CTRL with RUN set and the background chosen. RUN
   reaches ``clk`` through ``evl_sync``.
2. The sequence stream holds the first packet start that is not a
   configuration packet, and the literal stream the literal packet of that
   block, until RUN is cleared. Configuration packets ahead of the held
   start are still answered. The block waits until ingress is idle and
   every region is FREE.
3. BIST takes the macros, enables every clock gate and runs the six March
   elements.
4. DONE is set, with PASS if no wrapper's sticky fail bit is set.
5. The TAP reads MBIST_STATUS, then writes RUN 0, which returns the macros and
   reopens the streams.

Ingress takes no literal beat of a block before that block's descriptor, so
holding both streams at a packet start leaves no packet open and ingress can
go idle.

The run time follows from the March C- elements, given in the table below,
where 0 is the background and 1 its complement.

=======  =========  ==========  ======
Element  Order      Operations  Cycles
=======  =========  ==========  ======
1        Any        w0             256
2        Up         r0, w1         512
3        Up         r1, w0         512
4        Down       r0, w1         512
5        Down       r1, w0         512
6        Any        r0             256
Total                           2,560
=======  =========  ==========  ======

The address runs over 256 words for all macros, and the 64-word FSE tables
ignore addresses of 64 and above. One run therefore takes 2,560 cycles and a
few of pipeline, about 3.0 us at 850 MHz or 76 ``tck`` periods, and both
backgrounds take 5,120 cycles (6.0 us). Waiting for the regions to empty adds
at most three verifications and one drain, about 10,400 cycles (est.) when
the consumer does not stall.

6.3 Test access port
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS, which
*Arbroath-EVL interface*, section 8 specifies. TDO changes on the falling
edge of ``tck``. The chip's TAP daisy-chains this one.

7 Floorplan and power
=====================

7.1 Outline
-----------

The outline is a rectangle of 1.6:1, taller than wide. It is sized for 56%
utilization, the high end, because four instances per die set its cost. In
this plan utilization is the standard-cell area (logic, flip-flops, clock and
repair buffers, hold buffers, taps and tie cells, but not fill or decap) over
the core area less the macro outlines, taken on the final database.

The first estimate was made before synthesis, for ``LANES = 4`` and 14
macros, from the final cell area estimated in the table below. The
hold-buffer figure is the limit, and the logic figure is what remains for
the synthesized cells.

====================================================  ================
Part                                                  Area, um2 (est.)
====================================================  ================
Synthesized logic, FSE tables' flip-flops included             8,140
Taps and tie cells                                               140
Hold buffers, 8% of the final cell area                          720
Final cell area                                                9,000
====================================================  ================

The logic figure allows 0.157 um2 on average for each of 52,000 cells. The
first outline followed from it as given below.

=========================  ==================================================
Quantity                   Derivation, first estimate
=========================  ==================================================
Macro area                 3 x 2,793.0 + 8 x 351.1 + 3 x 61.7 = 11,373 um2
Room for cells at 56%      9,000 / 0.56 = 16,071 um2
Core area                  11,373 + 16,071 = 27,444 um2
Core width                 (27,444 / 1.6)^0.5 = 131.0 um
Core height                1.6 x 131 = 209.6 um, taken as 210 um
Core                       131 x 210 um = 27,510 um2
=========================  ==================================================

The design came out larger than estimated, and is built with ``LANES = 2``
and 10 macros. The built outline is drawn by ``flow/outline.tcl`` (``make
outline``) for 56% on the final database. It takes the synthesized cell
area times the growth from synthesis to the final database that the first
full pass measured (1.114 in R10, whose final cell area was 12,430 um2),
and fits whole sites (0.054 um) and rows (0.27 um) at 1.6:1. The outline
was drawn after R10, first built in R13 and kept up to release 1.0.1, as
given below.

=========================  ==================================================
Quantity                   Derivation, R13 outline
=========================  ==================================================
Macro area                 3 x 2,793.0 + 4 x 351.1 + 3 x 61.7 = 9,969 um2
Final cell area            Synthesized area x 1.114, about 12,430 um2
Room for cells at 56%      12,430 / 0.56 = 22,197 um2
Core area                  22,197 + 9,969 = 32,166 um2
Core width                 (32,166 / 1.6)^0.5 = 141.79 um, taken as 2,625
                           sites = 141.75 um
Core height                1.6 x 141.75 = 226.80 um, 840 rows
Core                       141.75 x 226.80 um = 32,149 um2
Margin                     1.08 um (four rows) on every side
Die                        143.91 x 228.96 um = 32,950 um2
Utilization, R13           12,418.5 / (32,149 - 9,969) = 55.99%
``utilisation_pct``, R13   (12,418.5 + 9,969) / 32,149 = 69.64%
=========================  ==================================================

Sign-off's ``utilisation_pct`` counts cells, taps and macros over the whole
core, so it reads about 70% on the same database.

For release 1.1 the cell area fell because of the five RTL cuts of
section 4.11 (budget rows 1 to 5) and because synthesis uses the kit's
``xp`` logic cells (row 6). The repairs after release 1.1 added 41.7 um2
of cells, and the outline is now the one that ``make outline``
(``flow/outline.tcl``) gives from R35's synthesized and final databases.
It takes the final cell area, taps included, as the synthesized area
times R35's growth to the final database, adds 0.5% of it for the spread
between runs (the growth was 1.164 in R34 and 1.166 in R35), and picks the
smallest core of whole sites and rows at 1.6:1 that holds that area at
56%. The derivation is given below.

=========================  ==================================================
Quantity                   Derivation, outline of the repairs
=========================  ==================================================
Macro area                 3 x 2,793.0 + 4 x 351.1 + 3 x 61.7 = 9,969 um2
Final cell area            8,680.1 x 1.166 = 10,119.9 um2 (R35, taps
                           included)
Allowance                  10,119.9 x 1.005 = 10,170.5 um2 (est.)
Room for cells at 56%      10,170.5 / 0.56 = 18,162 um2 (est.)
Core area                  18,162 + 9,969 = 28,131 um2 (est.)
Core                       786 rows, 212.22 um high; 212.22 / 1.6 / 0.054
                           = 2,456 sites, 132.624 um wide;
                           132.624 x 212.22 um = 28,145.5 um2
Margin                     1.08 um (four rows) on every side
Die                        134.784 x 214.38 um = 28,895.0 um2
Utilization                10,119.9 / (28,145.5 - 9,968.6) = 55.67% (est.)
``utilisation_pct``        (10,119.9 + 9,968.6) / 28,145.5 = 71.37% (est.)
=========================  ==================================================

The utilization of this outline is measured on the final database of a
full run, and the run records give both figures. The die stays within the
goal of 33,000 um2 that sign-off's limits set for it. The bump lattice of
section 7.6 keeps its phase on this die, as that section shows, and the
feed points of ``make power-sources`` are the same as on the outline of
release 1.1.

7.2 Macro placement
-------------------

The 256x256 macros obstruct M1 to M4 only, so M5 to M7 route over them. Every
SRAM has its pins on its west edge in R0 and on its east edge in MY, and
the macros are placed in those two orientations only. The buffer regions
form a C around a central hub column 132.62 - 2 x (33.25 + 2) = 62.12 um
wide, which runs the full height of the core. Each macro keeps a 2 um halo,
and the channel at its pin edge carries a soft blockage (6 um deep at the
buffer regions, 3 um at the others), so that the placer leaves it to the
routes.

``flow/floorplan.tcl`` places the macros by rule from the core's size, as
follows:

- regions 0 and 2 stack on the west edge from the north edge down, with
  two halos between them, and region 1 takes the north-east corner;
- the symbol lists stand back to back in pairs at the centre line of the
  core, from the north edge down;
- the code tables stand back to back in pairs in a row across the hub
  south, at y = 16 um, the first one channel of 19 um (15 um of rows and
  two halos) east of region 2;
- the FSE tables stack flush on the east edge from y = 70 um up, a halo
  apart.

Each y is rounded down to the M4 pitch (0.048 um, in die coordinates), so
that the pins lie on tracks. The placement that the rule makes on the
outline of section 7.1 is given in the table below, in um from the core's
lower-left corner, as it stands in the floorplan database of R36.

================  ===========  ================  ==================  =========
Macro             Orientation  x                 y                   Pins face
================  ===========  ================  ==================  =========
Region 0          MY           0 to 33.25        128.184 to 212.184  East
Region 2          MY           0 to 33.25        40.200 to 124.200   East
Region 1          R0           99.37 to 132.62   128.184 to 212.184  West
Code table 0      R0           52.25 to 60.61    15.96 to 57.96      West
Code table 1      MY           60.61 to 68.97    15.96 to 57.96      East
Symbol list 0     R0           57.95 to 66.31    170.184 to 212.184  West
Symbol list 1     MY           66.31 to 74.67    170.184 to 212.184  East
FSE table 0       R0           127.11 to 132.62  69.96 to 81.16      West
FSE table 1       R0           127.11 to 132.62  83.16 to 94.36      West
FSE table 2       R0           127.11 to 132.62  96.36 to 107.56     West
================  ===========  ================  ==================  =========

The code tables and the symbol lists each stand back to back, so that each
pair faces the channels on either side of it. At ``LANES = 4`` the rule
adds a second pair of each, below the first symbol lists and east of the
first code tables.

7.3 Zones
---------

The first assignment of units to zones is given in the table below. Density
is the zone's cell area over its area less the macro outlines in it. The
extents are those of the first outline (131 x 210 um, ``LANES = 4``), and
the placement of section 7.2 keeps the same arrangement on the built one.

============  ========================  ===============  ==========================  ==========  =======
Zone          Extent, um                Macros           Units                       Cells, um2  Density
                                                                                     (est.)
============  ========================  ===============  ==========================  ==========  =======
South-west    x 0 to 35, y 0 to 38                       ingress, config             670         50%
Hub south     x 35 to 98, y 0 to 62     4 code tables    huf_build, huf_enc          1,420       57%
Hub middle    x 35 to 98, y 62 to 124                    fse_build, seq_enc,         2,000       51%
                                                         hdr_write
Hub north     x 35 to 96, y 124 to 210  4 symbol lists   buffer, dec_hdr, huf_dec,   2,710       71%
                                                         collars of regions 0 and 1
East strip    x 98 to 131, y 0 to 124   3 FSE tables     seq_dec, verify, drain,     2,560       66%
                                                         mbist, tap
============  ========================  ===============  ==========================  ==========  =======

The hub north is the densest zone, because the read and write multiplexers of
regions 0 and 1 meet the decoder lanes there. The trial placement must show
whether the symbol lists move to the hub middle, and no zone may exceed 65%
once the outline is redrawn. The zone figures add to 9,360 um2 (est.), 4%
above the 9,000 um2 of the outline, and the trial placement settles both.

The placer is not bound to the zones, so they are measured, with the
zones scaled to the present outline. ``make check-floorplan`` holds every
zone to 65% on the placed database, in continuous integration, and the own
check ``check-floorplan-final`` of ``make signoff`` holds it to the same on
the final database. The table below gives the densities on the outline of
141.75 by 226.80 um without the zone screens of the next paragraph (R26,
which repeats R24's placement, and R24's final database) and with them
(R29, whose placement is R28's), and on the outline of release 1.1 with
the same screens (R32).

============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =======
Zone          Plan, est.  Placed,     Final,      Placed,     Final,      Placed,     Final,      Limit
                          no screens  no screens  screens     screens     release     release
                          (R26)       (R24)       (R29)       (R29)       1.1 (R32)   1.1 (R32)
============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =======
South-west    50%         59.5%       64.9%       57.9%       61.9%       58.9%       64.1%       65.0%
Hub south     57%         57.6%       60.3%       58.5%       60.7%       57.2%       59.8%       65.0%
Hub middle    51%         64.1%       67.6%       59.8%       62.8%       60.3%       63.8%       65.0%
Hub north     71%         48.6%       50.3%       50.3%       51.9%       44.3%       45.7%       65.0%
East strip    66%         58.9%       61.7%       60.4%       62.7%       62.0%       64.7%       65.0%
============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =======

Without screens the hub middle ends over 65%: 67.2% in R13 and 67.6% in
R24. The placer draws the buffer's 256-bit write and read registers there,
in the middle of the three regions (969 of its 1,452 flip-flops in R13),
together with most of seq_enc and the literal packer, and fills the zone
to the global placer's target density; the clock tree then adds 2.3
points and hold repair 1.2 (R24's run record, section 5). The floorplan
therefore lays a zone screen over the hub middle: a partial placement
blockage over the zone with a max density of 92%, so that the global
placer may fill only 92% of its sites and spreads the rest of its cells
over the neighbouring zones, most of them into the hub north. The screen
also raised the global placer's target density, which counts the blocked
sites, from 0.731 to 0.740, and every other zone gained about a point at
global placement (R27). The south-west, to which its clock tree and the
hold buffers at the input ports add 5 points after placement, therefore
has a screen of 95%. The detailed placer reads a partial blockage as a
full one: on R26's placed database with the screen added, its placement
check finds the zone's 22,391 cells outside the rows, and R27's detailed
placement did not end. The screens therefore stand during global
placement only: the hook after it (``flow/place_gp_post.tcl``) removes
them, and fails unless it finds each of them. The screens, their values
and the reasons are in ``flow/zones.tcl``. Setup slack at placement stays
as it was (+11.5 ps against +11.2 ps at SS on placement parasitics), and
global routing shows no overflow. The symbol lists stay in the hub north.

On the outline of release 1.1 the cuts of section 4.11 left the
south-west and the hub middle nearly as full as before, on a smaller
area, and the east strip gained the most. Every zone stays under 65% on
R32's final database, with 0.3 points left in the east strip and 0.9 in
the south-west. The screens keep their values, because a stronger screen
on the hub middle or the south-west would push their cells into the east
strip, the fullest zone, as the hub middle's screen did to the other zones in R27.

7.4 Pins
--------

The pins are placed by edge as the table below gives. Pins on the west and
east edges use M4 and M6, and pins on the south edge use M5 and M7.

=====  ============================================  =====  ==================================
Edge   Ports                                         Pins   Region, um from the die's corner
=====  ============================================  =====  ==================================
West   ``s_axis_lit_`` (39), ``s_axis_seq_`` (67)    106    y 2 to 38.76, below region 2
East   ``m_axis_out_`` (291), ``m_axis_sts_`` (35)   326    y 2 to 69.08, below the FSE tables
South  ``scan_`` (50), ``jtag_`` (5), ``clk``,       57     ``clk`` at x 67.23, ``scan_`` west
       ``rst_n``                                            of it and the rest east, each 4 um
                                                            clear of ``clk`` and of the corners
North  None                                          0
=====  ============================================  =====  ==================================

``flow/floorplan.tcl`` derives the regions from the macro placement of
section 7.2, and the pin placer puts the pins within them. The east region
leaves 0.21 um for each pin and the west region 0.35 um, against an M4
pitch of 0.048 um. The output and status pins sit next to the drain's
output register in the east strip, and the input pins next to ingress in
the south-west zone.

7.5 Power grid
--------------

Signals route on M1 to M7. M8 and M9 carry power only. The grid layers are
given in the table below, with the pitch between straps of one rail.

=====  ==========  ============================================  ==========
Layer  Direction   Use                                           Pitch, um
=====  ==========  ============================================  ==========
M1     Along rows  Rails on the cell rows                        0.54
M2     Along rows  Rails over the M1 rails                       0.54
M4     Horizontal  Macro supply pins                             Macro
M5     Vertical    Straps, over the macros too                   5.4
M6     Horizontal  Straps                                        5.4
M7     Vertical    Straps, both rails over every FSE table       5.4
M8     Horizontal  Power mesh                                    10.0
M9     Vertical    Power mesh, straps under the bump pads        10.0
=====  ==========  ============================================  ==========

The M9 straps of each rail run under that rail's columns of pads, two to a
pad, and the columns of the two rails alternate every 25 um. The M8 and M9
straps run out to the die edge, because the east column of VDD pads
reaches 1.07 um past the core, and the mesh must lie under the whole of
every pad. The M9 extension adds no crossing and is kept so that both mesh
layers end at the outline. Neighbouring instances stand at least 1.10 um
apart, and strap ends facing across that gap carry the same rail. The
macros join the grid through their M4 pins and the M5 straps above them.
Macros narrower than 20 um get their own M5 straps, each rail every
1.08 um, joined to the M6 straps.

The FSE tables draw the densest current of the block, 2.5 mW each in a
column 5.51 um wide, so each must lie under an M7 strap of each rail. With
M7 at 10.8 um, their VDD current ran up to 9 um along M6 and the drop there
reached 3.61% (R13). At 5.4 um the straps of both rails block about 22% of
the M7 tracks, 11.7% more than at 10.8 um, on the layer that signals use
least (R16).

7.6 Bumps and IR drop
---------------------

Each rail has bumps on a 50 um square lattice, with VSS offset from VDD by
25 um in x and in y. A bump pad is 20 um square and lies wholly over the die.
The lattice's phase puts the VDD pad centres at x = 24.45 + 50i and
y = 18.9 + 50j um from the die's lower-left corner, and the VSS pad centres
at x = 49.45 + 50i and y = 43.9 + 50j um. The table below gives the pads that
fit on the 134.784 by 214.38 um die.

====  =======  ====  ====  ===================================
Rail  Columns  Rows  Pads  Column nearest the east edge, um
====  =======  ====  ====  ===================================
VDD   3        4     12    124.45 (10.3 from the edge)
VSS   2        4     8     99.45 (35.3 from the edge)
====  =======  ====  ====  ===================================

A pad column of each rail then lies within 35 um of the FSE tables on the
east edge. The IR analysis feeds each rail at six points on its two M9
straps under each of its pads.

The limit is 3% per rail at 1.25 times the sustained workload's power. Static
drop scales with current, so at the workload's power the limit is
3% / 1.25 = 2.4%, the figure that sign-off checks. The block is fed from the
bumps with no grid of another level between, so the whole 2.4% is its own.
The sustained verify workload draws the most power, and its activity comes
from the workload run. The macros add their active power as given below,
on top of the power of their Liberty views at the workload (1.6 to 2.5 mW
each), so an FSE table draws 2.5 mW. Adding both is a deliberate margin,
because the Liberty views are typical only. The table is for ``LANES = 2``.

=================  =====  ========  =========
Macro              Count  Each, mW  Total, mW
=================  =====  ========  =========
256x256            3      2.5       7.5
256x32             4      0.6       2.4
64x21              3      0.3       0.9
Total              10               10.8
=================  =====  ========  =========

The phase holds for the outline of section 7.1 only. The east column of
VDD pads ends 0.334 um inside the die, so a die narrower by more than that
loses it. The north row of VSS pads ends 10.48 um inside the die, and a
die 14.52 um taller gains a fifth row of VDD pads. The flow's pad count
(12 VDD and 8 VSS) therefore changes with the outline, and ``make
power-sources`` must be run again then.

The phase also sets terms that the chip's integrator must accept, which
*Arbroath-EVL integration notes* give in sections 4 and 10: the pads and
straps, the orientations and the origin of each, the placement step of
four instances, the pads of a continuous chip lattice that cross the
block's west, south and north edges, and the drop that the top may add
between the bumps and the block's M9 straps.

8 Verification
==============

The reference model in ``model/`` is written in Python. It encodes, lays out,
decodes and verifies each block as this plan and *Arbroath-EVL interface*
specify, and gives each block's output packet, status word and figures. Its
frames are decompressed by the Debian ``zstd`` tool as a check that the
format is right.

The generator makes its own source data, parses it into literals and
sequences, passes them through the model and writes the vector files. No data
set from outside the project is used. Each vector set serves one purpose:
``workload`` the throughput and the power activity, ``mixed`` random frames
across the supported ranges, ``limits`` the edges of those ranges, ``errors``
one case for each reject reason, ``overflow`` and ``offsets`` the raw-fallback
rules, and ``small`` the short runs.

8.1 Test vectors
----------------

The generator ``tests/cases/gen.py`` writes one folder for each vector set,
``tests/cases/vectors/SET/``, which the testbench reads with ``$readmemh``.
Every file starts with the comment line
``// Generated by tests/cases/gen.py; do not edit`` and then holds one hex
value per line. The files are given in the table below.

===============  ==========================================================
File             Content
===============  ==========================================================
``index.hex``    Line 1: number of blocks N (8 digits). Then one line of 16
                 digits per block in send order: seq_beats[15:0],
                 lit_beats[15:0], out_beats[15:0], flags[15:0]. Flags: bit 0
                 PASS expected, bit 1 last block of the frame, bit 2
                 repeat-offset flag, bit 3 malformed packet
``seq.hex``      Every sequence-stream beat: 17 digits, ``tlast << 64 | tdata``
``lit.hex``      Every literal beat: 10 digits,
                 ``tlast << 36 | tkeep << 32 | tdata``
``out.hex``      Every expected output beat: 73 digits,
                 ``tlast << 288 | tkeep << 256 | tdata``
``sts.hex``      Expected status word of every block (8 digits), for the set
                 sent from reset with no injected failure
``blocks.json``  The model's figures and pieces of every block
===============  ==========================================================

``seq_beats`` counts every beat of the block packet as sent, malformed ones
included, and ``lit_beats`` is 0 for a block with no literal packet. The
sets are ``workload`` (6 blocks of 2,048 literals and 1,024 sequences),
``mixed``, ``limits``, ``errors``, ``overflow``, ``offsets`` (blocks A to D
of one frame, C flagged) and ``small``.

8.2 Fault injection
-------------------

The macro models can carry one fault, which plusargs select. The fault is
placed in every instance whose hierarchical path contains the text of
``+macro_fault``, and it acts on one row and one bit of that macro. The
plusargs are given in the table below.

========================  =========  ======================================
Plusarg                   Default    Use
========================  =========  ======================================
``+macro_fault=TEXT``     None       Instances that carry the fault
``+macro_fault_kind=K``   ``stuck``  Kind of fault, from the table below
``+macro_fault_row=R``    3          Faulty row
``+macro_fault_bit=B``    0          Faulty bit
========================  =========  ======================================

The three kinds are given in the table below. The models keep their true
writes and their X on ``rd_out`` after an edge with ``ce_in`` low.

=========  =========================================  =========================
Kind       Effect                                     Found by
=========  =========================================  =========================
stuck      Bit B of row R reads 1                     Both BIST backgrounds
bridge     Bit B + 1 of row R reads the value         Checkerboard background
           stored in bit B                            only
flip       Every write to row R stores bit B          Verification of the
           inverted                                   block, as FAIL
=========  =========================================  =========================

The bench can also arm a second flip in every buffer region while a run is
going, through ``region_flip_row`` and ``region_flip_bit`` in its own package,
which the region model reads. Row -1 leaves it off.

The bridge is missed by the solid background, because every bit of a word
then holds the same value. In the corrupt run the flip is placed in all three
regions at row 140, bit 19. That byte lies in Huffman stream 1 of the
8,191-literal block of the ``limits`` set and in the sequence bitstream of its
4,095-sequence block, and the model decodes both to an error. Not every flip
is found, because a flipped extra bit of an offset or a literal length leaves
the four figures equal, so a new row or bit must be checked against the model
first.

8.3 Testbench runs
------------------

The self-checking SystemVerilog testbench is written from this plan and the
interface specification, independently of the RTL. It drives both input
streams from the vector files and compares every output beat and status word
with them. Every block report is also held to the report timing bounds of the
*Arbroath-EVL interface* (section 5.4) in every run. Each run ends with a quiesce check after *Formal Verification of
Stream Decoders* (slide "Quiesce Check"), in which STATE shows every region
empty and the counters equal the reports seen. The macros are the project's
own models, which drive X on ``rd_out`` after an edge with ``ce_in`` low, as
the kit's models do. The runs are given in the table below.

===================  ==================  ================================================
Run                  Vector sets         What the run shows
===================  ==================  ================================================
workload             workload            Byte-exact output at full rate, the interval as
                                         ``FIGURE block_cycles N`` (the mean interval
                                         between block completions once the pipeline is
                                         full, ``bench_block_cycles``), and the activity
                                         for power
backpressure         mixed               Random gaps on all four streams, each stream
                                         delayed alone, literal beats presented before
                                         their block packet
config               small               Every register read and written, ENABLE 0
                                         holding blocks, INJECT, the counters, and the
                                         order of answers and reports
errors               errors              One case for each reject reason, each followed
                                         by a good block that must pass, including a
                                         block of literal count 0 and weight-table
                                         counts that give one weight value the whole
                                         table
overflow_inject      overflow, offsets   Overflowing blocks, and INJECT on block B of
                                         the offsets frame, so that C (flagged) is
                                         OFFSET_FAIL and D passes
core_reset           workload, mixed     Core resets in mid-traffic, one of them between
                                         an output ``tlast`` and its PASS word, a beat in
                                         the first cycle after release, and the reset
                                         report first
tap_reset            mixed               TAP resets by ``jtag_trst_n`` and by
                                         ``jtag_tms``, in mid-traffic and during BIST,
                                         and a TAP access in the first ``tck`` cycle
                                         after release
bist                 small               Both backgrounds through the TAP with DONE and
                                         PASS, a core reset during a run setting
                                         ABORTED, RUN needing 0 then 1 after every core
                                         reset, and traffic afterwards
bist_fault           None                A bridge in region 1 at bit 180 of row 3,
                                         which the solid background passes and the
                                         checkerboard finds with region 1's fail bit
                                         alone
limits               limits              16 and 8,191 literals, 0 and 4,095 sequences,
                                         11-bit codes, both tree forms, accuracies 5
                                         and 6, and tables that one code fills
mixed                mixed               Random frames across the supported ranges
corrupt              limits, small,      A flipped bit in every region. Each block that
                     errors              the flip reaches is reported FAIL with no
                                         output and is followed by a good block, a
                                         reject arrives while a block verifies, and the
                                         blocks clear of the flip then pass. Last, one
                                         block fails with a read granted in the cycle
                                         that verify halts, alone, and a good block
                                         follows. Then each flip in row 1 that leaves
                                         a weight description malformed, with its
                                         block sent alone
===================  ==================  ================================================

In the errors run the block of literal count 0 is followed by two blocks of
equal literal counts. A literal packet lost at its rejection would then shift
the literals by one block without breaking a count, and only the byte-exact
compare would show it. The core_reset run also resends flagged blocks built
before a failure, which shows the documented effect of the cleared failure
record.

The corrupt run works out from each block's expected output packet which
piece holds the flipped byte, using the rows of section 4.3, and expects FAIL
exactly for the blocks that it reaches. It sends no flagged block, because a
failure earlier in its frame would make it OFFSET_FAIL. Its last phase arms
the second flip at row 244, bit 100, which lies in the sequence bitstream of
tag 09 of the ``limits`` set, and which the model decodes to an overrun. That
block's sequence side fails while both lanes still read, and one lane's read
is granted in the first cycle of the halt. Because the block is sent alone,
no region waits in VERIFY behind it and the verify clock stops once it is
reported, before that read returns. The good block after it shows whether
the read port's return queue is still in step.

The corrupt run ends on the weight table descriptions of the ``limits`` set.
For each block with an FSE-compressed tree, at most 512 literal beats and no
repeat-offset flag (tags 05, 08 and 09), the testbench parses the weight
description from the block's expected output with each bit of row 1
inverted in turn, following RFC 8878, section 4.1.1. Each inversion that
leaves the description malformed in the sense of the interface (34 of them)
is armed as the region flip, and the block is sent alone and must be
reported FAIL within 200 cycles. These blocks deliver their last literal
beat after fill has built its tables, so the testbench holds them to less
than the interface's bound. A clean block follows. Without that bound a
parse that misses a malformed description still fails the block, later,
when the table built from it is checked. The bist run checks
the RUN rule twice, once after an even and once after an odd number of
MBIST_CTRL writes, so that a write indication left over from before the core
reset cannot start a run in either case.

8.4 Netlist and four-state runs
-------------------------------

The testbench also runs on the synthesized and final netlists, with the
project's macro models. On the routed netlist the bist run must pass on all
14 macros, and bist_fault must set region 1's fail bit with the checkerboard
alone. The core_reset run from an all-ones start shows that every gated
register sees the reset.

A short four-state simulation in Icarus starts the RTL with every register
unknown, applies ``rst_n`` and ``jtag_trst_n``, and checks that no control
output (each ``tvalid``, ``tready`` and ``tlast``, ``scan_out`` and
``jtag_tdo``) is unknown after release.

8.5 Mutants and coverage
------------------------

Mutants run in CI from the first landing whose testbench passes, and coverage
from RTL freeze. A surviving mutant is answered by a better test. Coverage is
read as lines, branches and toggles in the sense of *Design of 8B/10B Encoder
and its OVM Compliant Verification IP*, section 3.2.

9 Timing budgets
================

9.1 Corners and derates
-----------------------

Every mode is timed at the two corners given in the table below, with
extracted parasitics.

======  =======  ===========  =========  =====================
Corner  Supply   Temperature  RC         Binding check
======  =======  ===========  =========  =====================
SS      0.63 V   100 C        Nominal    Setup
FF      0.77 V   0 C          Nominal    Hold
======  =======  ===========  =========  =====================

Sign-off extracts the routed design once, at nominal RC, and the same
parasitics serve both corners. The corners therefore differ in their cell
views only, and the 5% derate on nets is the only allowance for RC spread.

Cells and nets carry 5% OCV, early and late. Both clocks carry 35 ps of setup
uncertainty and 8 ps of hold uncertainty. The SRAM views are typical only, so
the macros carry a 10% derate on their own delays and every figure that
involves a macro is an estimate. The derate does not reach the macros' setup
and hold checks, which section 9.3 covers.

9.2 Port budgets
----------------

Every stream data port is registered next to its pin. The ``tready``
inputs reach logic in the same cycle: the status stream's enables the
status counters in config, and the output stream's reaches the drain's
realigner and piece walker (section 4.7). Port delays count from the
mean clock arrival at the registers, and the port registers sit within 30 ps
of that mean. The budgets and what they leave inside the block are given in
the table below.

===============================  ===============  ========  ======================================
Ports                            Modes            Outside   Left inside, before OCV
===============================  ===============  ========  ======================================
Stream inputs                    func, mbist      530 ps    1,176 - 530 - 35 = 611 ps
Stream outputs                   func, mbist      470 ps    1,176 - 470 - 35 = 671 ps
``scan_`` ports                  Scan modes       4 ns      10 - 4 - 0.035 = 5.965 ns
``jtag_tdi``, ``jtag_tms``       All              16 ns     40 - 16 - 0.035 = 23.965 ns
``jtag_tdo``, falling edge       All              16 ns     20 - 16 - 0.035 = 3.965 ns
===============================  ===============  ========  ======================================

The stream inputs include the ``tready`` inputs of the output and status
streams, and the stream outputs the ``tready`` outputs of the input streams.
A port register that is 30 ps off the mean takes that much from its port's
figure. Inputs have a minimum delay of 0, so at FF an input path must cover
the register's lateness, the 8 ps hold uncertainty and the register's hold
time, and hold repair adds the rest.

``rst_n`` and ``jtag_trst_n`` are asynchronous. Each is bounded by
``set_max_delay -ignore_clock_latency`` to one period of the clock that it
resets, with ``set_false_path -hold``, and every exception carries its reason
in the SDC.

9.3 SRAM inputs
---------------

The macro views give a flat 50 ps of setup and of hold on every input.
Setup and hold must be met with at least +5 ps of slack at every macro
input at SS and at FF, on sign-off's extracted parasitics and with the
functional SDC. The 10% macro derate scales only the macros' own delays,
so the 5 ps floor, 10% of their 50 ps checks, is the margin at the macro
inputs. The clock uncertainties (35 ps setup, 8 ps hold) and the 5% derate
on cells and nets apply as on every other path. Hold is repaired at FF
with buffers, and the hold buffers stay within the allowance of section
9.5.

``make check-macro-pins`` checks this on the final database after every
full pass, one corner a session. It fails in each of the following cases:

- A setup or hold slack under +5 ps into any macro input.
- A net driver without parasitics in the extraction. Outputs with no net,
  such as those of the clock tree's dummy loads, are counted and reported
  apart.
- A number of timed macro inputs that differs from the macro input pins of
  the database, clocks excepted. Inputs held constant by case analysis are
  reported and count as untimed.

At ``LANES = 2`` the 10 macros have 1,053 inputs besides their clocks, and
1,221 at ``LANES = 4``. The check reads the func SDC, which holds the same
values as mbist's (section 5.4), so it covers mbist as well. It does not
time the scan modes, whose hold at the macro inputs rests on sign-off's
hold check.

The macro clock pins are tapped from their branch so that they arrive ahead
of the registers that drive them. The lead is a means to fewer hold
buffers, not a requirement, and the check reports it without a limit. The
lead at which the macro inputs need no hold repair is derived in the table
below.

==============================================  ==========
Term at FF                                      ps
==============================================  ==========
Macro hold                                      50
Hold uncertainty                                8
Slack floor at the macro input                  5
Needed at the macro pin                         63
Clock-to-output and wire, least (est.)          22
Lead for no repair                              41
==============================================  ==========

Where the lead is shorter, hold repair at FF makes up the difference, and
setup into the macros gains what the lead gives up. The figures of R13's
final database are given in the table below, in ps, as the macro pin
check read them in R13m on sign-off's nominal extraction, which serves
both corners. The lead is the earliest driving register's early clock
arrival less the macro clock pin's late arrival.

==============  ======  =========  =========  =========  =========  ========
Macro           Inputs  Setup, SS  Hold, SS   Setup, FF  Hold, FF   Lead, FF
==============  ======  =========  =========  =========  =========  ========
Region 0        266     +58.2      +235.9     +477.8     +116.2     +70.3
Region 1        266     +50.6      +190.6     +466.9     +90.5      +69.0
Region 2        266     +145.2     +172.9     +503.2     +82.9      +75.9
Code table 0    42      +27.1      +137.0     +493.4     +52.3      +32.6
Code table 1    42      +71.8      +165.6     +519.1     +70.8      +33.8
Symbol list 0   42      +18.5      +130.1     +492.9     +46.3      +24.3
Symbol list 1   42      +221.9     +149.1     +573.7     +55.5      +25.3
FSE table 0     29      +35.6      +132.2     +474.2     +54.4      +31.5
FSE table 1     29      +28.0      +127.6     +506.1     +49.5      +31.4
FSE table 2     29      +27.8      +124.0     +450.4     +47.9      +30.7
==============  ======  =========  =========  =========  =========  ========

Every macro input meets setup and hold with more than +5 ps at both
corners in R13 (R13m). The least setup slack is +18.5 ps at SS into symbol
list 0, which is also the worst setup path of the design, and the least
hold slack is +46.3 ps at FF into the same macro. All 1,053 inputs are
timed, none is held by case analysis, and every driven net is annotated.
Seven macros lead their registers by less than 41 ps at FF, and hold
repair covered them with 1,486 hold buffers in the whole design, 0.87% of
the cell area against 8%. The SRAM views are typical only, so every figure
in this section is an estimate. The tree report of the clock-tree stage,
an estimate before routing, reads longer clock wires than extraction and
gave -34.2 to +72.2 ps of lead for the same tree.

Tap chains that met a 36 ps lead at every macro, the figure before the
slack floor, were tried on R13's placement (R15) and not taken. R15's
figures are clock-tree-stage estimates before routing. Five buffers below
the verify gate, which the verify macros needed, put every register 88 ps
later at SS. Repair after the tree then reached only +4.2 ps of its 10 ps
setup margin, setup into FSE table 0 read -4.9 ps, and 360 more hold
buffers were needed.

Read data is registered in the cycle after the read, or ``ce_in`` and the
address are held until its last use, because the macro model drives X on
``rd_out`` after any edge with ``ce_in`` low.

9.4 Critical loops
------------------

The critical loops are given in the table below. The Huffman decoder's bit
position and the sequence decoder's update are fixed by the design and cannot
be pipelined further.

===============================  ======  ==============================================
Loop                             Cycles  Content
===============================  ======  ==============================================
Huffman decoder bit position     1       11-bit peek, code length from the per-length
                                         limits, position add
FSE encoder state update         1       State to bit count and next state
Sequence decoder update          3       FSE macro read, bit-count sum, field
                                         extraction and baseline add
Packer row shift                 1       256-bit row shift and merge
===============================  ======  ==============================================

Placed timing at SS, with scan flip-flops, clock gates, OCV and uncertainty,
is brought within 5% of the period (59 ps) by RTL changes before the first
full pass.

9.5 Threshold voltage and hold buffers
--------------------------------------

Flip-flops and clock buffers use LVT. SLVT is used where timing needs it, on
at most 35% of cells (about 33,300 of the 95,200 of section 4.10), and LVT is
otherwise unrestricted. Hold buffers stay under 8% of cell area, which is
about 1,000 um2 of R21's 12,478 um2 of cells and taps. Utilization binds
long before that allowance. At 56% the free area of R21 takes about
12,420 um2 of cells, and R21's 3,765 ``BUFx2`` hold buffers (274 um2)
took it to 56.26%. Hold repair therefore uses ``HB1xp67`` in LVT, which is
20% smaller than ``BUFx2``. The table below gives the rising delay of both
at 10 ps input slew. One for one, the 3,765 buffers would save 55 um2
against the 57 um2 that 56% needs, so the saving rests also on the longer
delay, which can shorten the strings of two to four buffers that held 778
of R21's hold buffers.

===========  ============  ===============  ===============  ===============  ===============
Cell         Area, um2     FF, 1.44 fF, ps  FF, 2.88 fF, ps  SS, 1.44 fF, ps  SS, 2.88 fF, ps
===========  ============  ===============  ===============  ===============  ===============
BUFx2        0.0729        12.1             14.1             20.6             24.8
HB1xp67      0.0583        15.1             20.2             28.0             39.1
===========  ============  ===============  ===============  ===============  ===============

The longer delay costs setup slack at SS on the paths that carry a hold
buffer, which hold repair keeps within the setup margin. The count is read
after the scan-mode hold repair, because shift hold at FF across the
restitched chains adds the most buffers.

After global routing, hold is repaired by endpoint kind. A scan input fed
by the previous element of its chain hangs near it on the tree, and lost
at most 2.9 ps of hold in 99% of cases between global routing and the
extracted routed design (R23), so it takes a margin of 10 ps. Every other
endpoint takes 15 ps, as does a scan input fed from a port, the first
element of a chain, whose hold R13 and R20 missed. With 15 ps on every
endpoint, R28's global-route database took 3,783 hold buffers and read
56.02%, over the 56% of the specification; by kind, R29 took 1,911 and
read 55.52%. The ECO stage repairs what is left on the extracted design.
