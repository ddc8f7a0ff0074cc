.. ==========================================================================
.. r40_stop_decision_layout.rst  The core-side stop decision laid out, R40
.. ==========================================================================

==========================================================
R40 The core-side stop decision laid out
==========================================================

1 Run
=====

R40 lays out the repair of 2a4408e. The core side of the BIST status
crossing (``evl_mbist_link``) now decides whether a core reset stopped a
run and marks the first status word after the reset, and the TAP side
(``evl_tap_status``) sets ABORTED from that mark alone, in place of its own
``run_pending``. A core reset that ends shortly before a write of RUN 0 to
1 then reads ``17'h00000``. The core side gains six flip-flops (the
run bit delayed twice, a fifth settle stage and three flip-flops that keep
the state from before the reset), and the TAP side loses three. The
outline, floorplan, constraints and flow are R39's.

``make signoff NUM_CORES=12`` ran from 23:27 to 02:19 in a clean clone of
2a4408e with an empty build folder. A continuous-integration run of
e6a9268 ran beside its placement and clock tree, and a sign-off run of the
mutants check at three threads beside its detailed route. ``views/`` still
held R39's views, so the run was made for its views and figures, and its
``rebuilt`` check was expected to fail.

======================================  ============  ==========================================
Stage                                   Wall time     Result
======================================  ============  ==========================================
Synthesis to placement                  14 min
Clock tree                              5 min
Global route with hold repair           10 min        no overflow, 1,885 hold buffers
Detailed route                          51 min        0 violations
ECO stage                               29 min        0 violations, one session (section 2)
Final database and GDS                  7 min
Views                                   20 min
Sign-off run with ``--record``          27 min        SIGNOFF FAIL on ``rebuilt`` only (section 3)
Own checks                              9 min         8 of 8 pass (section 4)
======================================  ============  ==========================================

2 ECO stage
===========

Unlike R36, R37 and R39, the ECO stage found a setup miss on the extracted
routed design, at two output port registers of the drain fed from
``u_drain.step2``, and 67 slew misses at SS. It resized two cells on the
setup path and split the 146 loads of ``net14181`` behind five buffers, and
its detailed-route session routed the 12 changed nets clean at the first
attempt::

  Cells added          6
  Cells resized        1
  Nets rerouted        12
  Routing violations   0

  stage   corner setup WNS setup TNS  hold WNS  hold TNS   slew    cap
  before  slow      -14.7     -15.2       5.1       0.0     67      0
  before  fast      291.2       0.0       4.6       0.0     37      0
  after   slow        1.4       0.0       5.3       0.0      0      0
  after   fast      291.5       0.0       4.4       0.0      0      0

The repair ends 1.4 ps over the setup limit by the stage's own measure,
short of the 10 ps that it aims at, as in R32.

3 Sign-off
==========

The sign-off run ended ``SIGNOFF FAIL arbroath_evl (not signed off): 29
passed; failed: rebuilt``. ``rebuilt`` passed 1 of 21 items (the TAP
description), since the other committed views were R39's. Every other check
passed, with ``bench`` 16 of 16, ``slack`` 84 of 84, ``rtl`` 7 of 7,
``gatesim`` 24 of 24 and ``mutants`` 2 of 2. The worst paths are::

  setup/func/SS   0.001381 ns, u_drain.step2[32] to u_drain.u_output.m_axis_out_tdata[197]/D
  hold/func/SS    0.0048 ns, scan_in[7] to u_drain.u_output.m_axis_out_tdata[60]/SI
  setup/func/FF   0.29115 ns, m_axis_out_tready to u_drain.u_output.m_axis_out_tdata[61]/D
  hold/func/FF    0.004 ns, scan_in[7] to u_drain.u_output.m_axis_out_tdata[60]/SI

The mutant survivors are 1, 13 and 14 of all modules and 100, 104 and 105
of control, at the places and under the numbers of R35's survivors (R36 to
R39 numbered the same control survivors 101, 105 and 106). No survivor lies in
the logic that the repair changes.

4 Own checks
============

The own checks passed 8 of 8::

  check-cells        PASS     CHECK PASS
  check-floorplan-final PASS     FLOORPLAN CHECK PASSED
  check-scan-final   PASS     check_chains: PASS
  check-shift        PASS     run_shift: PASS, 24 chains of 453 to 454 flip-flops
  check-xcheck       PASS     XCHECK PASS: 401 samples, no unknown control output
  check-macro-pins   PASS     MACRO_PINS PASS
  check-cdc          PASS     CDC PASS
  check-views        PASS     VIEWS PASS

The cells take 10,106.3 um2 with taps of the 18,176.9 um2 that the macros
leave, 55.60%, inside the window of 55.5% to 56% that the project set for
the outline (R39: 55.33%). Cell area at sign-off is 10,014.0 um2 (R39:
9,965.2), with 1,885 hold buffers (R39: 1,841) and 93,371 placed cells
(R39: 92,919). The zones read 63.6% (south-west), 59.9% (hub south), 63.2%
(hub middle), 45.9% (hub north) and 64.2% (east strip), against 65%. The
chains hold 41 lockup latches, and the longest link is 29.4 um.

The views that R40 built are committed at eacbc71, and R41 signs off that
commit from a clean checkout (``r41_clean_pass.rst``).
