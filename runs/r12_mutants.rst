.. ==========================================================================
.. r12_mutants.rst  Third round of mutant runs, and the verify halt fault
.. ==========================================================================

=========================================
R12 Mutants
=========================================

1 Runs
======

Every run below came from ``signoff run --only lock,design,bench,mutants
-j 3``, or with coverage added, on the frozen RTL of commit dc4061d. The
first run, with the bench as R07 left it, drew 30 mutants over all
modules and 20 in control logic, left the five survivors of R07 and took
562 s for mutants. Its lines are given below.

::

  PASS  bench        16 of 16 items passed, 59 s
  OPEN  mutants      1 of 2 items passed, 562 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)

The halt phase of the corrupt run (section 2) hangs on the frozen RTL. With
one run failing, sign-off measures neither mutants nor coverage, and the
runs with the phase added reported these lines.

::

  FAIL  bench        15 of 16 items passed, 50 s
          fail run/test=corrupt,macro_fault=g_region,...,halt_: BENCH FAIL
  OPEN  mutants      0 of 1 items passed, 82 s
          error run: with no mutant on, run test=corrupt,... of arbroath_evl_tb
          does not pass on the RTL as Yosys reads it: BENCH FAIL
  OPEN  coverage     1 of 2 items passed, 43 s
          error run: run test=corrupt,... of arbroath_evl_tb does not pass: BENCH FAIL

The corrupt run's log ends as follows.

::

  NOTE cycle 27599: tag 09 alone with row 244 bit 100 flipped in its sequences section
  MISMATCH cycle 35503: timeout waiting for tag 00 after the halted verify
  NOTE cycle 35503: next report expected: tag 00, 1000010c, 87 sequence and 50 literal beats taken
  SUMMARY test corrupt: 13 sends, 12 reports (7 PASS), 5 answers, 0 core resets, 35503 cycles, 1 errors
  BENCH FAIL

A copy of the project outside the repository, with the one-line correction
of section 3 in ``evl_ver_arbiter``, passed all 12 runs with the workload
interval unchanged at 3,366 cycles, and its mutant run left the same
survivors. The table below gives the three results.

==================================  =============  =============  ==========
Bench and RTL                       All            Control        Commit
==================================  =============  =============  ==========
As R07 left it, frozen RTL          25 of 30       18 of 20       01417a5
Halt phase added, frozen RTL        cannot run     cannot run     4b79dcd
Halt phase added, idle corrected    25 of 30       18 of 20       not kept
==================================  =============  =============  ==========

The correction was then committed (876fd19, section 5). The all-modules
bar of 26 stays unmet.

2 Test added
============

The region model takes a second flip fault, which the bench arms through
its package once the corrupt run's first phases have ended. The last phase
arms it at row 244, bit 100, in the sequence bitstream of tag 09 of the
limits set (900 literals, 200 sequences). The model decodes that block to
a sequence bitstream overrun. Its sequence side fails while both lanes
still read, and a lane's read is granted in the first cycle of the halt.
The block is sent alone, so no region waits in VERIFY behind it, and a
spare block of the small set that misses the flipped byte follows. The
block must be reported FAIL and the spare must pass.

The site was found by flipping 39 rows at 3 bits each under the limits,
mixed and small sets, with every flipped block also sent alone, in a build
that printed the read port at each halt. Of 236 halts of failing blocks,
only those at this site had a grant in the halt cycle, because most decode
errors end a side after its last read.

The phase fails on the frozen RTL, and it passes in the corrected copy.

3 Cause
=======

``evl_verify`` raises ``halt`` one cycle after a failure and leaves DRAIN
when the arbiter reports idle, which is ``inflight == 0``. A read granted
in that first DRAIN cycle is not yet counted, so verify reports at once,
and the region leaves VERIFY in the third cycle after the grant. That is
the cycle in which the read's valid arrives, and the verify gate is
already closed for its edge. The arbiter's head then stays one entry
behind its tail, with head 2, tail 3 and one read counted in flight when
the next block starts. Its returned parts go to the wrong readers, its
sequence side fails, and verify waits in DRAIN for a count that never
reaches 0. No block is reported after that until a core reset.

When another region waits in VERIFY the clock keeps running, the late
valid reaches the halted reader, which drops it as stale, and nothing is
lost. That is why the corrupt run's first phase, which follows each failing
block with a good one at once, never showed it.

The correction counts the grant of the same cycle, ``idle = (inflight ==
0) && !any``. It is an RTL change under the freeze, so it needs this run
named in its commit.

4 Survivors
===========

The survivors are those of R07. The table below gives the reason that each
one survives, with what this round added.

==========================  =========================================================
Mutant                      Reason it survives
==========================  =========================================================
huf_lane ``too_long[8]``    Only the time of the FAIL changes. A lane that misses the
stuck at 0, lane 0          overrun decodes on from zero bits and fails the check that
                            its stream is consumed exactly
fse_desc count-step error   Only the time of the FAIL changes, because the table
stuck at 0, header decoder  build then finds the counts wrong
ver_arbiter in-flight       The count falls in every cycle and reads 0 once in eight.
count, ``ver_rd_valid``     It matters only for a read granted in the halt cycle,
stuck at 1                  which the frozen RTL loses anyway. There the late idle of
                            the mutant covers the read, so the halt phase passes
                            with it applied by hand to a copy of the RTL. In the
                            corrected copy it survives too, because reads granted
                            before the halt return before the clock stops
buffer ``verify_skip``,     The skip cannot fire while a region is being verified,
``!(|ver_sel)`` stuck at 1  because that region is in VERIFY until verification ends
clock_gate test enable      The drain clock is then never stopped, which changes
stuck at 1, drain gate      power and no output. A check that the clock stops needs
                            the gated clock, which the bench cannot reach, because
                            sign-off's design check bars references inside the
                            design, and the drain group has no macro whose model could
                            see it
dec_hdr weight-stream       Needs a corrupted weight stream in the tree rows, as in
error (control)             R07
huf_build ``HB_ROW_ONE``    The description is still taken in ``HB_DONE``, as in R07
(control)
==========================  =========================================================

Two survivors change only the time of a report, which the interface does
not bound, and a bound made up for the bench would not rest on the
specification. No passing test reaches the in-flight count, the skip or
the drain gate on this RTL. The gate-level runs were not run with the
halt phase on the frozen RTL. The routed netlists before commit 876fd19
carry the fault, since they are synthesized from that RTL.

5 Correction
============

Commit 876fd19 makes the correction of section 3 in ``evl_ver_arbiter``.
``signoff run --only lock,design,bench,coverage,mutants -j 8`` on it gave
the lines below. Bench and coverage failed only on the rows that
``signoff/pending`` still held for the hang, which were then removed.

::

  FAIL  bench        16 of 17 items passed, 50 s
          fail pending/run/test=corrupt*: nothing fails under the pending row
          arbroath_evl:bench:run/test=corrupt*: remove the row
  FAIL  coverage     3 of 4 items passed, 54 s
          fail pending/*: nothing fails under the pending row arbroath_evl:coverage:
          remove the row
  OPEN  mutants      1 of 2 items passed, 329 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)
  figures: bench_block_cycles=3366

All 12 runs pass with the halt phase, and the workload interval stays at
3,366 cycles. The survivors are those of section 4.
