.. ==========================================================================
.. r39_clean_pass.rst  Clean pass of the run_pending repair, R39
.. ==========================================================================

==========================================================
R39 Clean pass of the run_pending repair
==========================================================

1 Run
=====

R39 is one ``make signoff NUM_CORES=12`` in a clean clone of 997a5f1 with
an empty build folder, from 20:12 to 22:50. A continuous-integration run
of the same code (f09d02c) ran beside its sign-off run from 22:16 to 22:34,
and the routed picture was drawn from R37's build at 21:26. The
commit holds the repair of ``run_pending`` (7ac8fe5), its tests, R37's
views (``r37_run_pending_layout.rst``) and the timing models' input
constraints measured with the top's driver (997a5f1). The commits after
7ac8fe5 change the testbench, documents, ``views/`` and the views'
generator, none of them an input of the stages before the views, so R39's
layout was expected to repeat R37's.

======================================  ============  ==========================================
Stage                                   Wall time     Result
======================================  ============  ==========================================
Synthesis to placement                  11 min        as R37
Clock tree                              4 min         the clock-tree database equal to R37's
Global route with hold repair           8 min         no overflow
Detailed route                          52 min        0 violations
ECO stage                               34 min        0 violations, second session (section 2)
Final database and GDS                  3 min
Views                                   13 min        every committed view equal to R37's
Sign-off run with ``--record``          24 min        SIGNOFF PASS, 30 passed (section 3)
Own checks                              9 min         8 of 8 pass (section 4)
======================================  ============  ==========================================

R39's clock-tree database has the same content as R37's (the same MD5
sum), its ECO stage repaired and rerouted the same nets, and every
sign-off figure but the RTL simulation time equals R37's, so R39 repeats
R37's layout exactly. The views that it built equal the committed ones,
file by file.

2 ECO route
===========

As in R37, the ECO stage found no setup or hold miss on the extracted
routed design and buffered three nets over the slew limit at SS. Its first
detailed-route session stopped on DRT-1231 at the scan-enable pin of
``u_fill_group.u_fse_build.walk_vector[53]``, wrote ``net18678`` to
``reports/5_4_eco_stuck.txt`` and stopped with FLW-0951, and the second
session took that net's wires off and routed clean::

  Cells added          3
  Nets rerouted        7
  Routing violations   0

  stage   corner setup WNS setup TNS  hold WNS  hold TNS   slew    cap
  before  slow       27.2       0.0      14.6       0.0      4      0
  after   slow       27.1       0.0      16.6       0.0      0      0
  after   fast      236.9       0.0       6.9       0.0      0      0

3 Sign-off
==========

The sign-off run of ``make signoff`` ended::

  PASS  rebuilt      21 of 21 items passed, 1 s
  PASS  crossings    13 of 13 items passed, 220 s
  PASS  slack        84 of 84 items passed, 303 s
  PASS  mutants      2 of 2 items passed, 730 s
  PASS  rtl          7 of 7 items passed, 1195 s
  PASS  faults       4 of 4 items passed, 24 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS arbroath_evl: 30 passed; not applicable: frozen, antenna, levels, record

``make signoff`` exited 0. The bench passed 16 of 16 items, its run bist
with the new passes of the ``run_pending`` case and of resets in the window
that it covers, and the gate-level runs 24 of 24 on the synthesized and
final netlists. The worst setup path runs from
``u_buffer.ver_sel[2]`` to ``u_verify_group.u_dec_hdr.block_size[15]``
(+27.1 ps at SS; +235.9 ps at FF from ``m_axis_out_tready``). The worst
hold paths are ``scan_in[2]`` into ``u_buffer.drain_rd_data[90]/SI``
(+14.4 ps at SS) and the chain link from ``u_fse_build.of_running[29][5]``
to ``of_running[26][5]/SI`` (+6.9 ps at FF). The capture mode, in which
``scan_en`` is free, has +3.77 ns of setup at SS and the hold figures
above at worst, so its paths from ``scan_en`` to the scan enables have at
least that; they were not measured apart. The mutant survivors are those
of R36 (1, 13 and 14 of all modules; 101, 105 and 106 of control).
``signoff run --release`` was not run on this build.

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

The views check, with the models of 997a5f1, gave models minus flat at SS
of -0.5 to +5.8 ps on input setup and -6.9 to +6.3 ps on input hold, and
at FF +1.2 to +2.1 ps and -10.2 to +2.4 ps; outputs -3.6 to +3.1 ps at SS
and -0.2 to +0.2 ps at FF. The standard cells take 10,057.5 um2 with taps
of the 18,176.9 um2 that the macros leave (55.33%). The zones read 63.1%
(south-west), 59.6% (hub south), 63.4% (hub middle), 45.4% (hub north)
and 63.8% (east strip), against 65%. The chains hold 36 lockup latches,
and the longest link is 29.4 um.

5 Figures
=========

The table below compares R39 with R36 and release 1.1 (R32 and R33).

==================================  ==============  ==============  ==============
Figure                              1.1 (R32)       R36             R39
==================================  ==============  ==============  ==============
Core, um                            132.30 x        132.624 x       132.624 x
                                    211.68          212.22          212.22
Cell area, sign-off, um2            9,986.1         10,043.6        9,965.2
Cells                               93,259          93,785          92,919
Utilization, project's figure       55.88%          55.76%          55.33%
Setup, SS / FF, ps                  +2.1 / +278     +4.7 / +241     +27.1 / +236
Hold, SS / FF, ps                   +6.8 / +6.2     +3.1 / +4.5     +14.4 / +6.9
Scan modes, setup                   +3.74 ns        +3.77 ns        +3.77 ns
IR drop, VDD / VSS                  1.29% / 2.26%   1.32% / 2.24%   1.31% / 2.22%
Power, mW                           50.6            50.8            50.6
Port skew, ps                       25.3            27.2            28.7
Wire length, um                     503,572         510,038         501,479
Zone density, highest               64.7% (east)    64.6% (east)    63.8% (east)
Hold buffers                        \-              1,969           1,841
Lockups, longest chain link         \-              45, 28.5 um     36, 29.4 um
Coverage, lines / branches          95.6% / 93.5%   96.1% / 93.9%   96.1% / 93.9%
Mutants, all / control              27/30, 16/20    27/30, 17/20    27/30, 17/20
==================================  ==============  ==============  ==============

6 Open
======

Utilization is 55.33%, under the window of 55.5% to 56% that the project
set for the outline: the layout of the repaired design needs 78 um2 less
cell area than R36's on the same core, mostly fewer hold and repair
buffers. The README lists it with the other open items.
