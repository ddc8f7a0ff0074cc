.. ==========================================================================
.. r31_release_pass.rst  Release 1.0.1: clean pass and release bars
.. ==========================================================================

=================================================
R31 Release 1.0.1: clean pass and release bars
=================================================

1 Run
=====

Release 1.0.1 is commit 0a79e3f. Its design, constraints and flow are
those of R30's commit fc25214, and it adds the committed hand-off views in
``views/`` with their generators, sign-off's rebuilt check on them, the
TAP register description, and the testbench's list of open items
(``tb/pending``, empty) in place of ``signoff/pending``.

``make signoff NUM_CORES=12`` ran in a clean clone of 0a79e3f with an
empty build folder, from 09:07 to 11:24 on one machine of 15 cores.
Single-threaded Yosys runs of an area study ran beside it until about
09:30 (synthesis and placement), and lint checks of a few seconds after
that. The stages took the wall times in the table below.

======================================  ============  ==========================================
Stage                                   Wall time     Result
======================================  ============  ==========================================
Synthesis to placement                  16 min
Clock tree                              7 min
Global route with hold repair           13 min        1,911 hold buffers, 55.52%, as R30
Detailed route                          47 min        0 violations
ECO stage, final database, GDS          12 min        nothing to repair
Views                                   6 min         13 committed views byte-identical to the
                                                      built ones
Sign-off run with ``--record``          31 min        SIGNOFF PASS, 30 checks
Own checks                              5 min         7 of 7 pass, ``make`` exits 0
======================================  ============  ==========================================

The final database differs from R30's in its bytes (SHA-256), as R30's
differed from R29's, with the same cells, area and slack.

2 Sign-off
==========

The sign-off run of ``make signoff`` (signoff 1.6d, twelve jobs) passed
every check, ``rebuilt`` among them for the first time::

  PASS  rebuilt      13 of 13 items passed, 2 s
  PASS  rtl          7 of 7 items passed, 1858 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS arbroath_evl: 30 passed; not applicable: frozen, antenna, levels, record

``report.json`` gives the same 115 figures as R30's but for the
simulator's run time (1.704 s against 1.815 s), and ``--record`` left
``runs/signoff.csv`` unchanged. The main figures are therefore R30's and
R29's: setup +15.8 ps at SS and +268 ps at FF, hold +8.8 ps at SS and
+5.9 ps at FF, cell area 12,208.6 um2, 95,086 cells, utilization 55.52%
by the project's figure, IR drop 1.56% on VDD and 2.12% on VSS, 53.6 mW,
block interval 3,366 cycles.

3 Own checks
============

::

  signoff            done     SIGNOFF PASS arbroath_evl: 30 passed; not applicable: frozen, antenna, levels, record (exit 0)
  check-cells        PASS     CHECK PASS
  check-floorplan-final PASS     FLOORPLAN CHECK PASSED
  check-scan-final   PASS     check_chains: PASS
  check-shift        PASS     run_shift: PASS, 24 chains of 507 to 508 flip-flops
  check-xcheck       PASS     XCHECK PASS: 401 samples, no unknown control output
  check-macro-pins   PASS     MACRO_PINS PASS
  check-views        PASS     VIEWS PASS
  Own checks: 7 passed, 0 failed

The zones of the final database are R30's: south-west 61.9%, hub south
60.7%, hub middle 62.8%, hub north 51.9% and east strip 62.7%.

4 Release bars
==============

``signoff run signoff/arbroath_evl.toml --release --out
build/signoff/release -j 12`` ran on R31's build from 11:24 to 11:53,
with nothing else running::

  PASS  rebuilt      13 of 13 items passed, 1 s
  PASS  rtl          7 of 7 items passed, 1731 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 2 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS arbroath_evl: 31 passed; not applicable: frozen, antenna, levels

The release bars pass with an empty list of open items, and ``record``
found the run's figures equal to the committed ``runs/signoff.csv``.

5 Against R30
=============

The table below sets the release run against R30, the clean pass of
fc25214.

==============================  ==============  ==============
Figure                          R30             R31
==============================  ==============  ==============
Sign-off verdict                PASS, 29        PASS, 30
``rebuilt``                     N/A             13 of 13
Release bars                    not run         PASS, 31
Own checks                      7 of 7          7 of 7
Sign-off figures                115             115, equal
``make signoff`` wall time      2 h 20 min      2 h 17 min
==============================  ==============  ==============

6 Not checked
=============

Release 1.0 (de5c0e5) was not built again here. The views' read-back
check ran on the built views, which equal the committed ones byte for
byte.
