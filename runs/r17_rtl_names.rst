.. ==========================================================================
.. r17_rtl_names.rst  RTL comparison with named array flip-flops
.. ==========================================================================

=========================================
R17 RTL comparison, named flip-flops
=========================================

1 Cause
=======

Sign-off's RTL comparison on the routed design of R13 left 10,092 of
13,365 registers and 39 of 1,063 macro inputs unproved. Nearly all of them
were unproved only because they read a register that had no partner:
1,214 registers of the RTL and 108 of the netlist were left unpaired.

Nearly every unpaired register traces back to the register arrays, which
Yosys inferred as memories. Synthesis merged registers next to an array
into its read ports (the 24 flip-flops named ``_178533_`` and on), widened ``u_buffer.desc`` and ``u_seq_dec.state_bits`` into a single
word and numbered their bits anew, and mapped the ROMs of the sequence
tables with their output registers. The 44 lockup latches of the routed
design are added by scan stitching and are not RTL registers.

The table below sorts the registers with no partner by cause, from
``points.txt`` of each run. The routed design of R13 was judged in
``build/signoff/full``, and its floorplan database (``2_1_floorplan.odb``
of the same build) in ``build/signoff/rtl-0``.

=======================================  ==========  ==========  ==========  ==========  ==========  ==========
Cause                                    R13 routed              R13 floorplan           R17 floorplan
---------------------------------------  ----------------------  ----------------------  ----------------------
\                                        RTL         netlist     RTL         netlist     RTL         netlist
=======================================  ==========  ==========  ==========  ==========  ==========  ==========
Memory read port, Yosys's name           0           24          0           24          0           0
Memory words widened and renumbered      217         6           217         6           0           0
ROM output register (``entry``)          0           10          0           10          0           0
Beside a memory, or in its read port     31          24          31          24          0           0
Merged compare registers of the collars  957         0           957         0           0           0
Removed, loaded only with a constant     9           0           9           0           9           0
Scan lockup latches                      0           44          0           0           0           0
Other (``u_parse.threshold``)            0           0           7           7           0           0
Total                                    1,214       108         1,221       71          9           0
=======================================  ==========  ==========  ==========  ==========  ==========  ==========

The registers beside a memory (``u_buffer`` pointers, selects and region
states, ``u_drain.state``, ``u_ingress.n_count``, the Huffman lane states)
mostly carried the same names in both designs and were still left
unpaired, and the rest of that row (``last_beat``, ``hdr_row_index``) are
the RTL's side of the read-port merges. The
collar compare registers (``expect_q``, where every even bit and every odd
bit is the same, and ``check_q``) are merged by synthesis. Both groups pair
once the arrays are mapped by name, so their earlier failure followed from
the memories and not from the comparison.

2 Fix
=====

``flow/synth_memories.tcl`` runs as ORFS's canonicalize hook
(``SYNTH_CANONICALIZE_TCL`` in ``flow/config.mk``). It runs ``proc``,
collects every array into a memory and maps it to flip-flops at once,
word by word, before synthesis can merge registers into read ports or
widen the words. Each flip-flop then carries the name of its word and bit,
the same as the comparison's reading of the RTL (``u_buffer.desc[2][211]``,
``u_buffer.state[2][0]``). Synthesis finds no memory after the hook. The
RTL is unchanged.

Another setting was judged first, in ``build/signoff/rtl-1``:
``-nordff`` for synthesis, which keeps registers out of the read ports,
with ``--no-implicit-memories`` for the reader, which reads every array as
one vector of registers. It names ``desc`` by its flat bit (``desc[779]``)
instead of word and bit, gave 94,593 cells, and left 167 of 13,311
registers unproved (the ``ll_mark`` and other arrays of ``u_fse_build``),
with the same nine RTL registers unpaired as the hook.

3 Results
=========

The RTL comparison ran with ``signoff run signoff/arbroath_evl.toml
--only rtl -D final=2_1_floorplan`` on each floorplan database. R17's
database was built with the hook's settings given on make's command line,
and a clean build of commit cdf7015 gave the same ``1_synth.v`` byte for
byte. The table below gives the check's figures against R13.

===============================  =============  =============  =============
Figure                           R13 routed     R13 floorplan  R17 floorplan
===============================  =============  =============  =============
Run folder                       signoff/full   signoff/rtl-0  signoff/rtl-2
Registers unproved               10,092/13,365  10,085/13,354  22/13,347
Macro inputs unproved            39/1,063       39/1,063       0/1,063
RTL registers with no partner    1,214          1,221          9
Netlist registers, no partner    108            71             0
Undecided, left to random runs   299            299            79
Items passed                     4 of 6         4 of 6         5 of 6
Run time                         1,798 s        924 s, -j 2    1,043 s, -j 1
===============================  =============  =============  =============

Synthesis and the floorplan with scan swap gave the figures below (Yosys
``stat`` of ``synth_stat.txt``, and the floorplan log).

===============================  ============  ============
Figure                           R13           R17
===============================  ============  ============
Cells after synthesis            96,138        95,276
Cell area, um2                   20,983.5      20,865.9
Sequential area, um2             3,612.6       3,577.0
Flip-flops                       12,369        12,247
Scan flip-flops swapped          12,301        12,179
Kept off the chains              68            68
Design area at floorplan, um2    20,529        20,430
===============================  ============  ============

The scan swap ran unchanged on the new names::

  scan: 12179 flip-flops swapped for scan flip-flops, 68 kept off the chains

4 Placement and scan
====================

The committed flow was run on to placement with ``make place
NUM_CORES=1`` in ``build/arbroath_evl``, and the chains were checked with
``make check-scan``. The stitch found every flip-flop by its new name, but
the chain check failed on one link::

  scan: warning, 1 links on one branch are longer than 25.0 um
  check_chains: 24 chains of 507 to 508, 12179 core flip-flops, 46 lockups, longest link 30.3 um
  check_chains: chain 5: u_verify_group.u_dec_hdr.copy_symbol\[1\]$_DFFE_PP_ is 30.3 um from the element before it
  check_chains: FAIL, 1 faults

Chain 5 lies on the branch of ``u_verify_gate.u_icg`` alone. Its 507
cells form two clusters (227 and 280 cells) that no pair of cells joins
within the stitch's 25 um, but one cluster at 30 um, so every order holds
one long link, and the stitch placed it by wire length alone. The cost of
a link in ``flow/scan.tcl`` now counts a link over the 30 um rule ahead
of the rest, which moves that crossing to a nearer pair. The new netlist
moved the clusters, and the names took no part in it.

Global placement and the stitch were run again with the new cost, and the
rest of the placement stage after them on three threads. The table below
compares the placement reports and chain checks with R13's, whose longest
link comes from its global placement database and its chain file.

===============================  ============  ============  ============
Figure                           R13           R17           R17, cost
===============================  ============  ============  ============
Standard cells, no taps          91,418        90,931        90,931
Standard cell area, um2          11,822.2      11,717.3      11,717.3
Utilization, core less macros    53.8%         53.3%         53.3%
Worst setup slack, SS            +2.3 ps       +12.1 ps      +11.2 ps
Worst hold slack, SS             -5.9 ps       +12.2 ps      +11.9 ps
Scan flip-flops on chains        12,301        12,179        12,179
Lockup latches                   44            46            46
Longest link                     24.8 um       30.3 um       27.1 um
Chain check                      PASS          FAIL          PASS
===============================  ============  ============  ============

5 Open
======

Nine RTL registers stay without a partner, and the 22 registers that read
them stay unproved::

  only in the RTL: u_verify_group.u_seq_dec.u_reader.base[0] ... base[7]
  only in the RTL: u_fill_group.u_seq_enc.of_state[5]
  unmatched registers u_verify_group.u_arbiter.ver_rd_row[0] ... [7]
  unmatched registers u_fill_group.u_seq_enc.of_state[0] ... [4]
  unmatched registers u_fill_group.u_seq_enc.s4_of_bits[0] ... [5]
  unmatched registers u_fill_group.u_seq_enc.s4_of_width[0] ... [2]

Neither register has a reset, and each is only ever loaded with a
constant (``base_row`` is tied to ``ROW_SEQ_LAST`` in ``u_seq_dec``, and
bit 5 of ``of_next`` is always set), so Yosys replaces it with that
constant. The netlist matches the RTL once the register has been loaded,
and differs only from its unknown value before that. A keep attribute
set on such a register in the hook did not hold its flip-flop through
synthesis in a small Yosys case, so synthesis was left as it is.

Both registers are listed under ``[[retimed]]`` in the sign-off
configuration, as sign-off's own note advises, so that what they feed
rests on the random runs. With that entry the check passed every item on
the same database (``build/signoff/rtl-3``), and failed only on the
pending row, which has nothing left to cover::

  FAIL  rtl          7 of 8 items passed, 1737 s
          fail pending/*: nothing fails under the pending row arbroath_evl:rtl: remove the row
          note: behind [[retimed]], and never changed in the random cycles:
            u_verify_group.u_arbiter.ver_rd_row[0] ... and 3 more
          note: not a full proof: 101 of 41173 compare points rest on 20000 random cycles

The eight bits of ``ver_rd_row`` never changed in the random cycles, so
they are not tested by that run. The placed database of section 4, with
the chains stitched, its 46 lockup latches and the repair's buffers, gave
the same result in ``build/signoff/rtl-4`` (2,280 s on three threads,
103 of 41,176 compare points on random cycles), and left no register of
either design without a partner. The pending row was left, because the
routed design has not been judged with this synthesis.

The clock tree and routing were not run with this synthesis, and neither
were equiv, gatesim nor the bench on its netlist.
