.. ==========================================================================
.. r25_release_pass.rst  Release pass of the head: SIGNOFF PASS
.. ==========================================================================

==========================================
R25 Release pass of the head: SIGNOFF PASS
==========================================

1 Run
=====

The pass was built by ``make signoff NUM_CORES=12`` in a clean clone of
commit de5c0e5 with an empty build folder, from 16:24 to 21:25 on one
machine of 15 cores. Commit de5c0e5 holds the design and flow of ee7696b
(R24's commit); the commits between change documents, records and the
own-check summary script. For its first 93 minutes, R24's release run
(``r24_closing_pass.rst``, section 6) ran beside it at three jobs, and
a run of sign-off's ``rtl`` check (one job) during its detailed route.

======================================  ============  ======================================
Stage                                   Wall time     Result
======================================  ============  ======================================
Synthesis to the clock tree             41 min        as R24
Global route                            35 min        ``5_1_grt.odb`` byte-identical to R24's
Detailed route                          1 h 40 min    0 violations, R24's counts in every iteration
ECO stage (extract, repair, route)      61 min        8 cells, 13 nets, 0 violations
Final database, GDS completion          5 min
Sign-off run with ``--record``          43 min        SIGNOFF PASS, 29 checks
Own checks with the views               15 min        6 of 6 pass, ``make`` exits 0
======================================  ============  ======================================

The final database has the same SHA-256 as R24's and R22x's
(``babe810d...``); the figures of the flow and the picture are theirs.

2 Sign-off
==========

``signoff run --record`` (signoff 1.6d) of the same ``make signoff``, at
twelve jobs with nothing else running::

  PASS  routing      6 of 6 items passed, 1413 s
  PASS  rtl          7 of 7 items passed, 2522 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS arbroath_evl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed, and ``report.json`` gives the same 115 figures and
item texts as R24's (section 3 of ``r24_closing_pass.rst``), apart from
the folder names and the simulator's run time: setup +15.1 ps at SS and
+274 ps at FF, hold +1.4 ps at SS (an estimate on typical-only SRAM
views) and +8.0 ps at FF, worst slew 0.3125 ns at FF, IR drop 1.56% on
VDD and 2.12% on VSS, power 53.7 mW, coverage 95.5% and 93.3%, mutants
26 of 30 and 18 of 20, ``rtl`` with every register and macro input (the
seventh run of the check on this netlist, its fifth pass). The
``--record`` rewrote ``runs/signoff.csv`` with no change.

3 Own checks
============

::

  signoff            done     SIGNOFF PASS arbroath_evl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record (exit 0)
  check-cells        PASS     CHECK PASS
  check-scan-final   PASS     check_chains: PASS
  check-shift        PASS     run_shift: PASS, 24 chains of 507 to 508 flip-flops
  check-xcheck       PASS     XCHECK PASS: 401 samples, no unknown control output
  check-macro-pins   PASS     MACRO_PINS PASS
  check-views        PASS     VIEWS PASS
  Own checks: 6 passed, 0 failed

Each check's result file is byte-identical to R24's, and so are the
sixteen view files but for the date in the SPEF's header and the GDS's
time stamps (the GDS files have the same size and differ first at byte
18, in the library's date). ``make signoff``
exited 0: the summary script fixed after R24 (a0cdde5) has now run in a
full pass.

4 Release bars
==============

``signoff run signoff/arbroath_evl.toml --release --out
build/signoff/release -j 12`` ran on R25's build in its clone of de5c0e5,
from 21:27 to 22:24, with nothing else running::

  PASS  routing      6 of 6 items passed, 1704 s
  PASS  rtl          7 of 7 items passed, 3106 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 3 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS arbroath_evl: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars pass: every check passed, ``record`` found R25's figures
equal to the committed ``runs/signoff.csv``, and the pending list is
empty. The run names no other bar. The same command on R24's build,
beside R25's flow, had failed on ``rtl`` alone (``r24_closing_pass.rst``,
section 6); here ``rtl`` proved every register and macro input, as in
R25's own pass.
