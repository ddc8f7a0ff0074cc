.. ==========================================================================
.. r36_repairs_outline.rst  The repairs after release 1.1 on a new outline
.. ==========================================================================

==========================================================
R36 The repairs after release 1.1 on a new outline
==========================================================

1 Run
=====

R35 laid out the repairs after release 1.1 on release 1.1's core and
missed the utilization target, 56.11% against 56% (``r35_repairs_pass.rst``).
R36 lays out the same RTL, constraints and views flow on the outline that
``make outline`` gives from R35's databases with 0.5% of the final cell
area allowed for the spread between runs (b9c951c): a core of 132.624 by
212.22 um (2,456 sites by 786 rows), a die of 134.784 by 214.38 um. The
bump lattice keeps its phase and its 12 VDD and 8 VSS pads, and ``make
power-sources`` on R36's floorplan gives the committed feed points
unchanged.

``make signoff NUM_CORES=12`` started at 10:50 in a clean clone of
b9c951c with an empty build folder, with nothing else running. The flow
ran to the ECO stage, whose detailed route stopped (section 2). Two
changes to the ECO route followed (1e14f0b, 4807bdf), and ``make final``
and ``make view-files`` then ran the ECO stage again from R36's routed
database, at 4807bdf. The views were committed (1b84ac1, with
``tb/pending`` emptied), and ``make signoff NUM_CORES=12`` ran at 1b84ac1
on the same build from 14:46 to 15:25: every flow stage was up to date but
the GDS merge, which the engine runs again, and the run built the views'
GDS copy, ran sign-off with ``--record`` and the own checks. The commits
from b9c951c to 1b84ac1 change the ECO route (``flow/eco_route.tcl`` and
its Makefile rule), documents and ``views/``; the stages before the ECO
stage have no input among them.

======================================  ============  ==========================================
Stage                                   Wall time     Result
======================================  ============  ==========================================
Synthesis to placement                  14 min        9,676.5 um2 placed with taps, 53.2%, setup
                                                      -9.8 ps on placement parasitics
Clock tree                              4 min         10,108.2 um2 with taps
Global route with hold repair           9 min         no overflow, setup +10.1 ps, hold +10.0 ps
Detailed route                          50 min        0 violations (28.1 GB peak)
ECO stage at b9c951c                    37 min        stopped by DRT-1231, retry failed
ECO stage at 1e14f0b                    45 min        82 violations left after 64 passes
ECO stage at 4807bdf                    49 min        0 violations, second session (section 2)
Final database, GDS, views              26 min        twelve mode SDCs
Sign-off run with ``--record``          28 min        SIGNOFF PASS, 30 passed (section 3)
Own checks                              11 min        8 of 8 pass (section 4)
======================================  ============  ==========================================

2 ECO route
===========

The ECO stage found setup +4.7 ps at SS and hold +3.8 ps at SS and +4.9 ps
at FF on the extracted routed design, with two slew misses at SS and ten
at FF on scan-enable nets. It split ``net18468`` (71 loads over the slew
limit) behind three buffers, added four cells and routed six nets again.
The first session's detailed route stopped in its third pass::

  [ERROR DRT-1231] Pin u_fill_group.u_fse_build.of_mark\[24\]$_DFFE_PP_/SE does not have access point
  Error: eco_route.tcl, 102 No net found in the router's error: DRT-1231

The script meant to take the pin's net off and route again, but the error
that reaches Tcl holds only ``DRT-1231``, and the pin's name is only in the
router's printed line. The first change (1e14f0b) keeps the router's output
with ``tee`` and reads the pins from its DRT-1231 lines. Run again, it found
``net18932``, took its wires off and routed again in the same session,
which ended with 82 violations through 60 passes: 66 spacing violations,
12 end-of-line keep-outs, three shorts and one end-of-line spacing, all
between clock nets and the M1 and M2 rails. R35's ECO route had met about
84 such violations in its first passes and cleared them in its fourth, so
the stuck count came from routing again in a session that the error had
stopped. The second change (4807bdf) writes the stuck nets to
``reports/5_4_eco_stuck.txt`` and stops with FLW-0951, and the Makefile
starts a new session (at most three) that takes their wires off before it
routes. In R36 the first session stopped as before and the second went
from 252 violations to 68, 2, 1, 1 and 0 and routed seven nets in all.
After the stage, setup is +4.7 ps at SS and +241.7 ps at FF, hold +3.9 ps
and +5.2 ps, with no slew or capacitance miss.

3 Sign-off
==========

The sign-off run of ``make signoff`` at 1b84ac1 passed every check::

  PASS  rebuilt      21 of 21 items passed, 1 s
  PASS  crossings    13 of 13 items passed, 195 s
  PASS  slack        84 of 84 items passed, 358 s
  PASS  mutants      2 of 2 items passed, 973 s
  PASS  faults       4 of 4 items passed, 36 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS arbroath_evl: 30 passed; not applicable: frozen, antenna, levels, record

``make signoff`` exited 0. ``signoff run signoff/arbroath_evl.toml
--release`` on the same build, from 15:25 to 15:51 with nothing else
running, ended with an empty list of open items::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS arbroath_evl: 31 passed; not applicable: frozen, antenna, levels

The worst setup path runs from
``u_seq_dec.window_bits[4]`` to ``u_seq_dec.window[49]`` (+4.7 ps at SS),
and the worst hold path from ``scan_in[20]`` to
``u_fse_build.ml_memory[48][1]/SI`` (+3.1 ps at SS, +4.5 ps at FF). The
capture mode, in which ``scan_en`` is free, has +3.77 ns of setup and
+3.1 ps of hold at SS at worst, so its paths from ``scan_en`` to the scan
enables have at least that; they were not measured apart, as they were in
R35. The mutant survivors are at the same places as in R35 (1, 13 and 14
of all modules; 101, 105 and 106 of control, numbered 100, 104 and 105 in
R35).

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

The standard cells take 10,135.9 um2 with taps of the 18,176.9 um2 that
the macros leave, 55.76% against the specification's 56%. ``make outline``
estimated 55.67% from R35's final area; R36's final area with taps is
16.0 um2 (0.16%) larger than R35's. The zones read 63.0% (south-west),
60.1% (hub south), 63.5% (hub middle), 46.0% (hub north) and 64.6% (east
strip), against 65%.

5 Figures
=========

The table below compares R36 with R35 and release 1.1 (R32 and R33).

==================================  ==============  ==============  ==============
Figure                              1.1 (R32)       R35             R36
==================================  ==============  ==============  ==============
Core, um                            132.30 x        132.30 x        132.624 x
                                    211.68          211.68          212.22
Cell area, sign-off, um2            9,986.1         10,027.8        10,043.6
Cells                               93,259          93,743          93,785
Utilization, project's figure       55.88%          56.11%          55.76%
Setup, SS / FF, ps                  +2.1 / +278     +4.0 / +258     +4.7 / +241
Hold, SS / FF, ps                   +6.8 / +6.2     +1.9 / +4.8     +3.1 / +4.5
Scan modes, setup                   +3.74 ns        +3.77 ns        +3.77 ns
IR drop, VDD / VSS                  1.29% / 2.26%   1.29% / 2.26%   1.32% / 2.24%
Power, mW                           50.6            50.7            50.8
Port skew, ps                       25.3            34.5            27.2
Wire length, um                     503,572         508,384         510,038
Zone density, highest               64.7% (east)    64.6% (east)    64.6% (east)
Coverage, lines / branches          95.6% / 93.5%   96.1% / 93.9%   96.1% / 93.9%
Mutants, all / control              27/30, 16/20    27/30, 17/20    27/30, 17/20
==================================  ==============  ==============  ==============

6 Not run
=========

No clean pass from an empty build at 1b84ac1 was run, such as R31 and R33
were for releases 1.0.1 and 1.1: R36's stages before the ECO stage ran at
b9c951c and its ECO stage at 4807bdf, in one build folder. Whether a clean
pass repeats R36 exactly, including the ECO route's stop and its second
session, is therefore not shown, and no release is named for 1b84ac1.
