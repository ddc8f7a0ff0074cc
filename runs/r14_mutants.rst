.. ==========================================================================
.. r14_mutants.rst  Report timing bounds and the fourth mutant round
.. ==========================================================================

=========================================
R14 Mutants
=========================================

1 Run
=====

``signoff run signoff/arbroath_evl.toml --only
lock,design,bench,coverage,mutants --out build/signoff/mut -j 3`` ran on
commit 5a42ac1, with the bench of sections 2 and 3 and the frozen RTL of R12
and R13. It reported the lines below. An earlier run on commit 061b782,
whose bench differs only in the order of two declarations, gave the same
verdicts with mutants in 697 s.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 10 s
  PASS  bench        16 of 16 items passed, 136 s
  PASS  coverage     3 of 3 items passed, 139 s
  PASS  mutants      2 of 2 items passed, 743 s
          note: survivor 1 (all): rtl/evl_huf_lane.sv:138: ...g_lane[0].u_lane.too_long[8] stuck at 0
          note: survivor 14 (all): rtl/evl_ver_arbiter.sv:82: u_buffer.ver_rd_valid stuck at 1 ...
          note: survivor 15 (all): rtl/evl_buffer.sv:116: '!(|ver_sel)' stuck at 1 ...
          note: survivor 34 (all): rtl/evl_clock_gate.sv:12: ... stuck at 1 at pin SE of u_drain_gate.u_icg
  figures: bench_block_cycles=3366

The report gives 86.667% (26 of 30, 5 others proved equivalent) over all
modules and 90% (18 of 20, 2 equivalent) in control logic. The run folder
is ``build/signoff/mut``. The two control survivors are those of R07 and
R12 (dec_hdr weight-stream error and huf_build ``HB_ROW_ONE``), now
numbered 102 and 104 in the draw.

The table below compares the bench of R12 and R13 with this one.

==================================  =============  =============  ==========
Bench                               All            Control        Commit
==================================  =============  =============  ==========
R12 and R13, halt phase             25 of 30       18 of 20       876fd19
Report timing, weight descriptions  26 of 30       18 of 20       5a42ac1
==================================  =============  =============  ==========

The survivors were first run by hand in a bench built from the mutated
netlist of R13's sign-off run with this branch's testbench, each of them
on all 12 runs. Only the fse_desc count-step mutant failed a run, the
corrupt run.

2 Report timing
===============

Two of the survivors change only when a FAIL word is given, and the
interface gave no time for any report. Section 5.4 of the *Arbroath-EVL
interface* now bounds every block report from the block's start point,
the later of its last accepted input beat and the report before it, with
the cycles in which a consumer holds back a beat left out. The bounds are
200 cycles for REJECT and OVERFLOW, 1,600 + 3s + n/2 + b for PASS, the same
without ``b`` for a FAIL with the region as written and for OFFSET_FAIL,
and 200 cycles for a FAIL whose weight table description is malformed. The
verified bound adds the stage budgets of the plan's throughput section at
``LANES = 2``.

The testbench checks every block report of every run against these bounds
and prints the report nearest its bound. The bist_fault run sends no block.
The table below gives the nearest report of each run on the RTL, from
the bench logs of the sign-off run.

===============  =======  ===============  ======================
Run              Reports  Nearest          Cycles of bound
===============  =======  ===============  ======================
workload         6        tag 00, PASS     3,517 of 5,787
backpressure     4        tag 00, PASS     984 of 1,889
config           6        tag 00, PASS     982 of 1,889
errors           37       tag 0c, PASS     950 of 1,771
overflow_inject  6        tag 01, PASS     935 of 1,800
core_reset       8        tag 03, PASS     951 of 1,807
tap_reset        6        tag 00, PASS     982 of 1,889
bist             5        tag 00, PASS     982 of 1,889
limits           10       tag 01, PASS     5,127 of 6,204
mixed            6        tag 03, PASS     1,412 of 1,907
corrupt          45       tag 05, PASS     1,793 of 2,545
===============  =======  ===============  ======================

The check was seen to fail on a copy of the RTL in the build folder whose
status arbiter takes each block report 1,000 cycles late. Nine runs failed,
among them these lines.

::

  MISMATCH cycle 3120: tag 00: PASS report 1984 cycles after its last beat or the report before it, bound 1889
  MISMATCH cycle 23184: tag 02: REJECT report 1003 cycles after its last beat or the report before it, bound 200
  MISMATCH cycle 41112: tag 05: FAIL report 1088 cycles after its last beat or the report before it, bound 200

The workload and mixed runs passed on that copy, because their nearest
reports kept more than 1,000 cycles in hand, and bist_fault sends no block.

3 Malformed weight descriptions
===============================

The corrupt run gained a last phase. For each block of the ``limits`` set
with an FSE-compressed tree, at most 512 literal beats and no repeat-offset
flag (tags 05, 08 and 09), the testbench parses the weight table
description from the block's expected output with each bit of row 1
inverted, following RFC 8878, section 4.1.1. The 34 inversions that leave
the description malformed (an accuracy above 6, counts beyond weight 11, or
counts past the end of the tree description) are armed in turn as the
region flip, and the block is sent alone. Each must be reported FAIL
within 200 cycles, and a clean block then passes. The phase adds about
42,500 cycles, so the corrupt run's watchdog rose from 80,000 to 120,000
cycles, and the run ends at 73,751 cycles.

On the RTL the 34 FAIL words came 88 to 106 cycles after the blocks' last
beats. With the count-step mutant the parse lets a count past weight 11 or
past the description end go, the weight table is built and only then found
wrong, and 9 of the 34 came 332 to 718 cycles after. Sign-off's own run of
the mutant (``mutants/runs/2.log``) ended the corrupt run with these lines
among its nine.

::

  MISMATCH cycle 40445: tag 05: FAIL report 634 cycles after its last beat or the report before it, bound 200
  MISMATCH cycle 60195: tag 08: FAIL report 600 cycles after its last beat or the report before it, bound 200
  MISMATCH cycle 75946: tag 09: FAIL report 332 cycles after its last beat or the report before it, bound 200
  SUMMARY test corrupt: 48 sends, 48 reports (9 PASS), 15 answers, 0 core resets, 78237 cycles, 9 errors
  BENCH FAIL

4 Survivors
===========

The table below gives each survivor of R12 with its cause and what this
round did about it.

==========================  ======================================================  ==========
Mutant                      Cause and test                                          Result
==========================  ======================================================  ==========
fse_desc count-step error   The weight description parse misses a count past        Caught
stuck at 0, header decoder  weight 11 or past the description end. The block still
                            fails, later. The description bound of section 3
                            catches it in the corrupt run
huf_lane ``too_long[8]``    A lane that misses a 9-bit overrun decodes its          Survives
stuck at 0, lane 0          remaining symbols from zero bits and fails the check
                            that its stream is consumed exactly. The literal side
                            reports only after every lane of every round and the
                            CRC combine, so the FAIL moves only when that lane
                            finishes its round last, by at most its remaining
                            symbols. No report moved in any of the 12 runs
ver_arbiter in-flight       The count falls in every cycle and reads 0 once in      Survives
count, ``ver_rd_valid``     eight, so verify leaves DRAIN up to 7 cycles late and
stuck at 1                  every report moves by 0 to 7 cycles. Reads granted up
                            to the halt still return while the verify clock runs
buffer ``verify_skip``,     The skip cannot fire while a region is verified         Cannot
``!(|ver_sel)`` stuck at 1                                                          fire
drain gate test enable      The drain clock runs while the drain is idle, which     Survives
stuck at 1                  changes no register and no port
==========================  ======================================================  ==========

No test from the specification can catch the four others, for the
reasons below.

- ``too_long[8]``: the mutant's lane decodes exactly its symbol count, one
  a cycle, so its literal side ends about when a clean decode of the same
  streams would. Any bound that the block meets when it passes is therefore
  met by the mutant's FAIL as well. A tighter rule would have
  to say that a lane stops the literal side at its first fault, and the RTL
  does not do that: ``evl_huf_dec`` waits for every lane and the combine
  before it reports.
- In-flight count: a report moves by 7 cycles at most. The specification
  gives a throughput (3,600 cycles for the workload block), not a latency
  to the cycle, and the interval moved from 3,366 to 3,370 cycles (R07).
  A bound within 7 cycles of each block's own latency would describe this
  RTL's schedule, not a requirement. The count also matters when a read's
  return never arrives, and that port lies inside the design, out of the
  bench's reach.
- ``verify_skip``: ``ver_sel`` is set only with ``verify_begin`` and cleared
  in the cycle in which its region enters DRAIN, and ``verify_ptr`` moves
  only on a skip or on ``ver_done``. While ``ver_sel`` is set, the region
  under ``verify_ptr`` is therefore the one being verified and is in
  VERIFY, so the skip term is false with or without the guard. The mutant
  is equivalent in every reachable state, and sign-off's proof ran out of
  time because it needs that invariant.
- Drain gate: in DRAIN_IDLE every drain register loads a constant or
  holds, so the extra edges of an idle drain change nothing but power. A
  check that ``drain_clk`` stays low while STATE shows no region in drain
  would catch it, but sign-off's design check bars the bench from reaching
  inside the design ("doesn't override parameters, reach inside dut, use
  DPI or write files"), and the drain group holds no macro whose model
  could watch the clock.

5 Not run
=========

Sign-off's gatesim check was not run. The 12 runs were run by hand on the
final netlist of R13 with this testbench, from all ones and from one
random start, and all 24 passed. The corrupt run took 14.4 s of wall time
there, against about 6.5 s in R13's gatesim, because it now takes 73,751
cycles against 31,264. The synthesized netlist was not run. The bounds
were measured at ``LANES = 2`` only, where the literal side is longest.
