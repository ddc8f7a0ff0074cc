.. ==========================================================================
.. r41_clean_pass.rst  Clean pass of the core-side stop decision, R41
.. ==========================================================================

==========================================================
R41 Clean pass of the core-side stop decision
==========================================================

1 Run
=====

R41 is one ``make signoff NUM_CORES=12`` in a clean clone of eacbc71 with
an empty build folder, from 01:43 to 04:32. R40's sign-off run and own
checks ran beside its synthesis, placement and clock tree until 02:19, and
a continuous-integration run of eacbc71 beside its views from 03:44 to
04:02. The
commit holds the core-side stop decision (2a4408e), its tests (2a4408e,
3b7f536), the documents of e6a9268 and R40's views
(``r40_stop_decision_layout.rst``). The commits after 2a4408e change the
testbench, documents and ``views/``, none of them an input of the stages
before the views, so R41's layout was expected to repeat R40's.

======================================  ============  ==========================================
Stage                                   Wall time     Result
======================================  ============  ==========================================
Synthesis to placement                  20 min        as R40, beside R40's sign-off run
Clock tree                              5 min         the clock-tree database equal to R40's
Global route with hold repair           11 min        no overflow, 1,885 hold buffers
Detailed route                          50 min        0 violations
ECO stage                               24 min        0 violations, one session (section 2)
Final database and GDS                  5 min
Views                                   20 min        every committed view equal to R40's
Sign-off run with ``--record``          24 min        SIGNOFF PASS, 30 passed (section 3)
Own checks                              10 min        8 of 8 pass (section 4)
======================================  ============  ==========================================

R41's clock-tree database has the same content as R40's (the same MD5
sum). Its global route gave the same wire length and hold buffers, its
detailed route the same violation count at each iteration, its ECO stage made the same repair, and every sign-off
figure but the RTL simulation time equals R40's, so R41 repeats R40's
layout exactly. The views that it built equal the committed ones, file by
file.

2 ECO stage
===========

As in R40, the ECO stage repaired a setup miss at two output registers of
the drain and 67 slew misses at SS, and its first detailed-route session
routed clean::

  Cells added          6
  Cells resized        1
  Nets rerouted        12
  Routing violations   0

  stage   corner setup WNS setup TNS  hold WNS  hold TNS   slew    cap
  before  slow      -14.7     -15.2       5.1       0.0     67      0
  before  fast      291.2       0.0       4.6       0.0     37      0
  after   slow        1.4       0.0       5.3       0.0      0      0
  after   fast      291.5       0.0       4.4       0.0      0      0

3 Sign-off
==========

The sign-off run of ``make signoff`` ended::

  PASS  rebuilt      21 of 21 items passed, 1 s
  PASS  bench        16 of 16 items passed, 96 s
  PASS  slack        84 of 84 items passed, 299 s
  PASS  crossings    13 of 13 items passed, 304 s
  PASS  gatesim      24 of 24 items passed, 501 s
  PASS  mutants      2 of 2 items passed, 830 s
  PASS  rtl          7 of 7 items passed, 1428 s
  PASS  faults       4 of 4 items passed, 34 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS arbroath_evl: 30 passed; not applicable: frozen, antenna, levels, record

``make signoff`` ended with no make error, and its summary recorded the
sign-off run's exit status as 0 and 8 of 8 own checks passed. The bench passed 16 of 16 items, its run bist
with the sweep of core resets released 204 down to 1 ``clk`` cycles before
a write of RUN 0 to 1, and the gate-level runs 24 of 24 on the synthesized
and final netlists. The worst paths are::

  setup/func/SS   0.001381 ns, u_drain.step2[32] to u_drain.u_output.m_axis_out_tdata[197]/D
  hold/func/SS    0.0048 ns, scan_in[7] to u_drain.u_output.m_axis_out_tdata[60]/SI
  setup/func/FF   0.29115 ns, m_axis_out_tready to u_drain.u_output.m_axis_out_tdata[61]/D
  hold/func/FF    0.004 ns, scan_in[7] to u_drain.u_output.m_axis_out_tdata[60]/SI

The capture mode, in which ``scan_en`` is free, has +3.75 ns of setup at
SS and the hold figures above at worst, so its paths from ``scan_en`` to
the scan enables have at least that; they were not measured apart. The
mutant survivors are those of R40 (1, 13 and 14 of all modules; 100, 104
and 105 of control). ``signoff run --release`` was not run on this build.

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

The views check gave models minus flat at SS of -0.1 to +4.9 ps on input
setup and -12.0 to +5.3 ps on input hold, and at FF +1.2 to +2.2 ps and
-8.4 to +2.4 ps; outputs -3.1 to +2.7 ps at SS and -0.2 to +0.1 ps at FF.
The standard cells take 10,106.3 um2 with taps of the 18,176.9 um2 that
the macros leave (55.60%). The zones read 63.6% (south-west), 59.9% (hub
south), 63.2% (hub middle), 45.9% (hub north) and 64.2% (east strip),
against 65%. The chains hold 41 lockup latches, and the longest link is
29.4 um.

5 Figures
=========

The table below compares R41 with R39 and release 1.1 (R32 and R33).

==================================  ==============  ==============  ==============
Figure                              1.1 (R32)       R39             R41
==================================  ==============  ==============  ==============
Core, um                            132.30 x        132.624 x       132.624 x
                                    211.68          212.22          212.22
Cell area, sign-off, um2            9,986.1         9,965.2         10,014.0
Cells                               93,259          92,919          93,371
Utilization, project's figure       55.88%          55.33%          55.60%
Setup, SS / FF, ps                  +2.1 / +278     +27.1 / +236    +1.4 / +291
Hold, SS / FF, ps                   +6.8 / +6.2     +14.4 / +6.9    +4.8 / +4.0
Scan modes, setup                   +3.74 ns        +3.77 ns        +3.75 ns
IR drop, VDD / VSS                  1.29% / 2.26%   1.31% / 2.22%   1.31% / 2.23%
Power, mW                           50.6            50.6            50.8
Port skew, ps                       25.3            28.7            27.6
Wire length, um                     503,572         501,479         506,375
Zone density, highest               64.7% (east)    63.8% (east)    64.2% (east)
Hold buffers                        \-              1,841           1,885
Lockups, longest chain link         \-              36, 29.4 um     41, 29.4 um
Coverage, lines / branches          95.6% / 93.5%   96.1% / 93.9%   96.1% / 93.9%
Mutants, all / control              27/30, 16/20    27/30, 17/20    27/30, 17/20
==================================  ==============  ==============  ==============

6 Margins
=========

Every limit is met, some of them narrowly: setup +1.4 ps at SS at the
drain's output register ``m_axis_out_tdata[197]``, which the ECO stage
repaired from -14.7 ps by its own measure and which it aims to leave 10 ps
over the limit; hold +4.0 ps at FF at ``scan_in[7]``; VSS drop with 1.5 mV
left at 1.25 times the power; the east strip at 64.2% against 65%; and
utilization 0.10 points over the floor of the project's window. The README
lists them with the other open items.
