.. ==========================================================================
.. r07_mutants.rst  Second round of mutant runs and tests
.. ==========================================================================

=========================================
R07 Mutants
=========================================

1 Runs
======

Both runs drew the same 30 mutants over all modules and 20 in control
logic, from ``signoff run --only lock,design,bench,mutants -j 4``. Each
took 10.7 and 10.2 minutes of wall time with four jobs. Every
bench run passed with no mutant on in both. The second run reported these
lines.

::

  OPEN  mutants      1 of 2 items passed, 608 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)

=========================  =========  ========  ================================
Bench                      All        Control   Commit of the bench
=========================  =========  ========  ================================
As R06 left it             24 of 30   17 of 20  ffb7da8
New vectors, bridge moved  25 of 30   18 of 20  fcf4868
=========================  =========  ========  ================================

The all-modules bar of 26 stays unmet, and the control bar of 14 is met.

2 Tests added
=============

The limits set gained a block whose 40 sequences share one literal-length,
one match-length and one offset code. Its LL and ML counts are 64 at
accuracy 6, which wraps the encoder's 6-bit running sum to 0, so only the
mark bit tells the full table from an empty one. The limits run caught the
fse_build probability mutant with it.

The bist_fault bridge moved from bit 0 to bit 180 of row 3 in region 1.
In an odd row the checkerboard writes bits 180 and 181 opposite, and the
mutant that drops the checkerboard term of bit 180 in region 1's collar
made them equal, so the checkerboard run passed and the run failed. The
term of bit 0 is no longer checked by any run.

The errors set gained a reject for reason 3 with an FSE-compressed tree,
aimed at the tree builder's ``HB_ROW_ONE`` mutant. It is reported
correctly with and without that mutant, so it caught nothing, and stays in
as a case of the rule.

3 Survivors
===========

Five survivors over all modules and two in control logic remain. The
trials named below ran the mutated RTL of these runs in a bench built by
hand, and the flips used a copy of the corrupt run without its check for
spare blocks.

==========================  =========================================================
Mutant                      Reason it survives
==========================  =========================================================
huf_lane ``too_long[8]``,   Only the time of the FAIL changes. A lane that misses the
lane 0                      overrun decodes on from zero bits and fails the check that
                            its stream is consumed exactly
fse_desc count-step error,  Only the time of the FAIL changes. Trial flips at row 1,
header decoder              bits 8 to 72, on sets mixed and limits gave the same
                            reports with the mutant on. The two that reached the step
                            (bits 15 and 16) ended 229 and 313 cycles later, because
                            the table build then finds the counts wrong
ver_arbiter in-flight       Only the end of each verify moves, by up to seven cycles,
count                       because the count then falls every cycle and reads 0 once
                            in eight. The workload interval read 3,370 cycles against
                            3,366
buffer ``verify_skip``      The skip cannot fire while a region is being verified,
                            because that region is in VERIFY until verification ends
clock_gate test enable,     The drain clock is then never stopped, which changes
drain gate                  power and no output
dec_hdr weight-stream       Needs a corrupted weight stream in the tree rows, which no
error (control)             run has. A trial of the corrupt run with a flip at row 1,
                            bit 35 or 42, on set mixed hung with the mutant on, but
                            that site leaves the run without spare blocks
huf_build ``HB_ROW_ONE``    The description is still taken in ``HB_DONE``, which the
(control)                   mutant leaves alone, and the new FSE-form reject did not
                            show a difference
==========================  =========================================================

The three timing-only survivors need a check on the cycle at which a
report arrives, which the interface does not fix. The weight-stream error
needs a second fault site in the tree rows, and every run slot is in use.
