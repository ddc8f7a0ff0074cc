.. ==========================================================================
.. test.rst  Arbroath-EVL TAP registers, memory BIST and scan
.. ==========================================================================

=========================================
Arbroath-EVL test description
=========================================

1 Design
========

Arbroath-EVL is tested through three means. A TAP compatible with IEEE
1149.1 gives access to an identification register and to the memory BIST
controller, which runs March C- at speed on every SRAM macro of the block.
Every flip-flop on the core clock except the four of the two reset
synchronizers is a scan flip-flop on one of 24 chains. The block has no
boundary scan.

The TAP runs on ``jtag_tck`` at 25 MHz and the BIST on ``clk`` at 850 MHz.
Scan shift and capture run ``clk`` at 100 MHz. The block is built with
``LANES = 2``, so it holds 10 macros where the specification counts 14 at
four lanes (three buffer regions, two code tables, two symbol
lists and three FSE tables). The fail bits of the four absent macros read 0.

2 Test access port
==================

2.1 Controller
--------------

The controller has the sixteen states of IEEE 1149.1 and moves on the rising
edge of ``jtag_tck``. TDI and TMS are sampled on the rising edge, and TDO
changes on the falling edge. Data registers and the instruction register
shift from TDI towards TDO, least significant bit first. TDO is driven low
outside Shift-IR and Shift-DR, since the block has no output enable.

The instruction register is 4 bits long. It captures ``0101`` in
Capture-IR and takes the shifted value in Update-IR. The codes are given in
the table below. Every code that the table does not name, ``0000``
included, selects BYPASS.

=========  ==============  ======  ==============================================
Code       Instruction     Length  Data register
=========  ==============  ======  ==============================================
``0001``   IDCODE          32      Identification, read only. Selected by reset
``1000``   MBIST_CTRL      2       BIST request, read and write
``1001``   MBIST_STATUS    17      BIST result, read only
``1111``   BYPASS          1       Captures 0
=========  ==============  ======  ==============================================

2.2 Resets
----------

``jtag_trst_n`` is asynchronous and active low. It resets the TAP and the
core side of the status handshake. Five rising edges of ``jtag_tck`` with
``jtag_tms`` high reset only part of the TAP. The effect of each
reset is given in the table below.

==========================  ======================  ============================
Register                    ``jtag_trst_n`` low     Test-Logic-Reset by TMS
==========================  ======================  ============================
Controller state            Test-Logic-Reset        Test-Logic-Reset
Instruction                 IDCODE                  IDCODE
Instruction shift register  ``0101``                Unchanged until Capture-IR
Data shift register         0                       Unchanged until Capture-DR
MBIST_CTRL                  RUN 0, CHECKERBOARD 0   RUN 0, CHECKERBOARD 0
MBIST_STATUS                0, then reloaded        Unchanged
TDO                         0                       0
==========================  ======================  ============================

A read of MBIST_STATUS after either reset shows the core's last result,
with DONE, PASS and FAIL all 0 when no run has finished since the last core
reset. ``jtag_trst_n`` clears ABORTED, and a reset by TMS leaves it. Both
resets clear MBIST_CTRL, so a running BIST stops, the macros return to
functional use and the input streams reopen. Functional traffic is otherwise unaffected. While the controller stays in
Test-Logic-Reset, MBIST_CTRL is held at 0. The core reset ``rst_n`` leaves
the TAP as it is.

2.3 IDCODE
----------

IDCODE reads ``32'h1EB7_1001``, with the fields given in the table below.

=======  ==========================  ==========
Bits     Field                       Value
=======  ==========================  ==========
31:28    Version                     ``4'h1``
27:12    Part number                 ``16'hEB71``
11:1     Manufacturer identity       ``11'h000``
0        Fixed by IEEE 1149.1        1
=======  ==========================  ==========

2.4 MBIST_CTRL
--------------

MBIST_CTRL captures its current value in Capture-DR, so a scan reads it
back, and takes the shifted value in Update-DR. Its fields are given in the
table below.

====  ============  =====  =====================================================
Bit   Field         Reset  Function
====  ============  =====  =====================================================
0     RUN           0      1 asks for a BIST run, 0 ends it and returns the macros
1     CHECKERBOARD  0      Background: 0 solid, 1 checkerboard
====  ============  =====  =====================================================

After a core reset, RUN counts only once it has been written 0 and then 1,
so a reset never starts a run by itself. A TAP reset counts as the write of
0 only if it begins late enough after the core reset's release
(*Arbroath-EVL interface*, section 8.2). One that spans the release, as at
power-up, does not, so the TAP writes RUN 0 before the first run after
power-up. Any MBIST_CTRL write that begins before the point that a TAP
reset must follow counts as written before the core reset, so a write of
RUN 0 to 1 there, on a core that had RUN written 0, starts a run that the
reset stops (section 3.3). A write of RUN 1 while RUN is 1 starts no run,
so a new run needs RUN written 0 and then 1. CHECKERBOARD is taken when a
run starts.

2.5 MBIST_STATUS
----------------

MBIST_STATUS captures in Capture-DR. Bits shifted in are ignored. Its
fields are given in the table below. The status crosses from ``clk`` to
``jtag_tck`` through a handshake that a core reset does not interrupt, so a
change in the core shows in MBIST_STATUS at most six ``jtag_tck`` periods
later.

=======  ============  =====  =====================================================
Bits     Field         Reset  Meaning
=======  ============  =====  =====================================================
0        DONE          0      The run has finished
1        PASS          0      DONE with no fail bit set
2        ABORTED       0      A core reset stopped a run. A new run clears it
3        FAIL[0]       0      Buffer region 0 (``fakeram7_256x256``)
4        FAIL[1]       0      Buffer region 1
5        FAIL[2]       0      Buffer region 2
6        FAIL[3]       0      Code table 0 (``fakeram7_256x32``)
7        FAIL[4]       0      Code table 1
8        FAIL[5]       0      Code table 2, reads 0 at ``LANES = 2``
9        FAIL[6]       0      Code table 3, reads 0 at ``LANES = 2``
10       FAIL[7]       0      Symbol list 0 (``fakeram7_256x32``)
11       FAIL[8]       0      Symbol list 1
12       FAIL[9]       0      Symbol list 2, reads 0 at ``LANES = 2``
13       FAIL[10]      0      Symbol list 3, reads 0 at ``LANES = 2``
14       FAIL[11]      0      FSE table, literal lengths (``fakeram7_64x21``)
15       FAIL[12]      0      FSE table, offsets
16       FAIL[13]      0      FSE table, match lengths
=======  ============  =====  =====================================================

The reset column gives the values while ``jtag_trst_n`` is low. A fail bit
is sticky in its SRAM wrapper from the first wrong read of a run until the
next run starts. A core reset clears DONE, PASS and every fail bit, and sets
ABORTED when it stops a run.

3 Memory BIST
=============

3.1 Algorithm
-------------

The controller runs March C- on all macros in parallel, with the elements
given in the table below, where 0 is the background and 1 its complement.
The address runs over 256 words for every macro, and the 64-word FSE tables
ignore the addresses above 63.

=======  =========  ==========  ======
Element  Order      Operations  Cycles
=======  =========  ==========  ======
1        Up         w0             256
2        Up         r0, w1         512
3        Up         r1, w0         512
4        Down       r0, w1         512
5        Down       r1, w0         512
6        Up         r0             256
Total                           2,560
=======  =========  ==========  ======

With the solid background every bit of a word is written 0. With the
checkerboard, bit ``i`` of the word at address ``a`` is written
``a[0] ^ i[0]``. DONE is set 2,565 cycles after BIST takes the macros,
about 3.0 us at 850 MHz, and both backgrounds take about 6.0 us. A complete
test is one run with each background, because a bridge between neighbouring
bits shows only under the checkerboard.

3.2 Procedure
-------------

The block runs BIST in the mbist mode, with ``clk`` at 850 MHz, ``jtag_tck``
at 25 MHz, ``scan_en`` and ``scan_mode`` low and ``rst_n`` high. The steps
below run both backgrounds.

1. Reset the TAP with ``jtag_trst_n`` or five ``jtag_tck`` cycles with TMS
   high. IDCODE is selected. Shifting 32 bits reads ``32'h1EB7_1001``.
2. Load the instruction ``1000`` (MBIST_CTRL). Shift ``2'b00`` and pass
   Update-DR, which writes RUN 0.
3. Shift ``2'b01`` (RUN 1, solid background) and pass Update-DR. The
   sequence stream holds the first packet start that is not a configuration
   packet, a packet of unknown type included, and the literal stream holds
   the literal packet of the block whose descriptor is held. Configuration
   packets ahead of the held start are answered, and those behind it only
   once RUN is cleared. Once ingress is idle and every region is empty, BIST
   takes the macros.
4. Load the instruction ``1001`` (MBIST_STATUS) and read 17 bits, waiting
   some ``jtag_tck`` cycles in Run-Test/Idle between reads, until DONE is 1.
   The status word is given in section 3.3.
5. Load ``1000`` and write ``2'b00``. The macros return to the function.
6. Write ``2'b11`` (RUN 1, checkerboard) and repeat steps 4 and 5.

Waiting for the regions to empty adds up to three verifications and one
drain, about 10,400 cycles (est.) when the consumer does not stall. The
configuration register STATE reads bit 1 set while BIST owns the macros.

3.3 Status words
----------------

The words that a read of MBIST_STATUS returns are given in the table below.
Bit ``k`` of the fail field is bit ``k + 3`` of the word.

===========================================  ======================  ========================
Case                                         MBIST_STATUS            Fields
===========================================  ======================  ========================
After ``jtag_trst_n``, no run finished       ``17'h00000``           All 0
since the last core reset
After ``jtag_trst_n``, a run finished        As after that run       ABORTED 0
before it
Run in progress, no wrong read yet           ``17'h00000``           DONE 0
Run finished, every macro passed             ``17'h00003``           DONE 1, PASS 1
Run finished, buffer region 0 failed         ``17'h00009``           DONE 1, FAIL[0]
Run finished, buffer region 1 failed         ``17'h00011``           DONE 1, FAIL[1]
Run finished, FSE table of match lengths     ``17'h10001``           DONE 1, FAIL[13]
failed
Run finished, macro ``k`` failed             ``1 | 1 << (k + 3)``    DONE 1, FAIL[k]
Core reset during a run                      ``17'h00004``           ABORTED 1
Core reset with no run in progress and       ``17'h00000``           All 0
ABORTED clear, RUN written 1 again after
DONE or from 0 to 1 after the reset
included
Run stopped by a TAP reset                   Fail bits found so far  DONE 0, PASS 0, ABORTED 0
===========================================  ======================  ========================

A fail bit can show before DONE, as soon as the word after the wrong read
has crossed. After an abort, the word stays ``17'h00004`` while RUN is
still 1, because the core ignores RUN until it has been written 0 and then
1. The next run clears ABORTED. A core reset stops a run only when the
write of RUN 0 to 1 that started it comes before the reset in the order of
*Arbroath-EVL interface*, section 8.2, which takes a write that begins by
the third rising edge of ``clk`` after ``rst_n`` rises as written before
the reset. Such a reset reads ``17'h00004`` also before any word has shown
the run. A write of RUN 1 while RUN is 1 starts no run, so a core reset
after it and after DONE reads ``17'h00000``. A write of RUN 0 to 1 after a
core reset, with no write of 0 between, starts no run either, so a reset
that ends before such a write, and stopped no run itself, reads
``17'h00000``. The testbench run bist checks the pass and abort words
through the TAP, with these cases: core resets 0 to 60 ``clk`` cycles after
a write of RUN 0 to 1, each from ABORTED clear after the first; resets
after RUN written 1 again over a finished run; and resets released 204 down
to 3 ``clk`` cycles before a write of RUN 0 to 1, which read ``17'h00000``,
and 1 cycle before, which reads ``17'h00004``. The run bist_fault plants a
bridge in buffer region 1, which reads ``17'h00011`` under the checkerboard
and ``17'h00003`` under the solid background.

4 Scan
======

4.1 Chains
----------

Every ``clk`` flip-flop is a scan flip-flop (``SDFHx1`` to ``SDFHx3``) on
one of 24 chains from ``scan_in[i]`` to ``scan_out[i]``, except the four
flip-flops of the two reset synchronizers. The TAP's ``jtag_tck`` registers
are on no chain. A chain passes to another top-level branch of the core clock
tree (the free-running branch and the fill, verify, drain and BIST gates)
through a lockup latch (``DLLx1``), which is transparent while its clock is
low and adds no shift cycle. The two stages of each synchronizer are
neighbours on a chain, and no chain ends on a first stage.

The chains are stitched after placement, so their order exists only in the
layout. The flow writes the chain description ``arbroath_evl.chains`` from
the final database with the views. Its summary lists each chain's ports,
length, lockup count and parity, and each chain then lists its elements in
shift order, from ``scan_in`` to ``scan_out``, with the clock branch that
clocks each element. *Arbroath-EVL integration notes*, section 12, gives
the lengths and lockup latches of the latest run.

The scan flip-flop has an inverted output only, so the chains invert. The
element parity in the chain file is the number of inversions modulo 2 from
``scan_in`` to that element's output, and the chain parity is that count at
``scan_out``. The value at an element's output is the bit shifted in at
``scan_in`` exclusive-or its parity.

4.2 Shift and capture
---------------------

The tester holds the pins given in the table below through the whole test.

===============  =====  ======================================================
Pin              Value  Reason
===============  =====  ======================================================
``scan_mode``    1      Every clock gate is transparent
``rst_n``        1      The core reset synchronizer is on no chain and must
                        stay released
``jtag_trst_n``  0      The TAP holds MBIST_CTRL at 0, so that the
                        synchronizers on the chains capture known values
===============  =====  ======================================================

A test pattern is applied as follows.

1. With ``scan_en`` at 1, ``clk`` runs at 100 MHz. Each rising edge shifts
   every chain by one element. A load of the longest chain takes as many
   cycles as it has elements, and the next load unloads the previous
   response at the same time.
2. ``scan_en`` falls after the last shift edge, within its budget.
3. One or more capture pulses of ``clk`` at 100 MHz follow with ``scan_en``
   at 0.
4. ``scan_en`` rises after the last capture edge, within its budget, and
   the next shift begins.

Scan inputs are sampled, and scan outputs change, on the rising edge of
``clk``. The budgets of the specification for scan are 4 ns outside the block
on ``scan_in``, ``scan_en``, ``scan_mode`` and ``scan_out``, counted from the
mean clock arrival at the registers, with a minimum of 0. A change of
``scan_en`` may thus come at most 4 ns after a rising edge of ``clk``. The
capture mode times the paths from ``scan_en`` to the scan enable of every
chain element with this budget, for setup at the next rising edge and for
hold at the edge itself. The shift mode holds ``scan_en`` at 1, and the
functional and BIST modes hold it at 0. The ECO stage repairs the hold of
these paths as the capture mode times it, since its edits of the
scan-enable tree can shorten them. The scan shift check of the flow flushes
a pattern through every chain of the final netlist with these settings.
