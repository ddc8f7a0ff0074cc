.. ==========================================================================
.. r35_repairs_pass.rst  Layout of the repairs after release 1.1
.. ==========================================================================

===========================================
R35 Layout of the repairs after release 1.1
===========================================

1 Run
=====

R35 is the first full pass of the repairs after release 1.1, at commit
fa933ee: the ENABLE hold time-out and the reason 7 block size (2b65c87),
checks 3, 4 and 9 on tables received in full (720225b), CHECKERBOARD as
data qualified by RUN and the status handshake reset with the TAP
(9a3aaf9), the TAP side's toggle synchronizer cleared asynchronously
(fa933ee), ``scan_en`` timed into the scan enables in the capture mode and
held by the ECO stage (eb27cec), and the mode SDCs written with plain port
delays (00e8af1). ``make final NUM_CORES=12`` ran in a clean clone with an
empty build folder from 07:19 to 09:20, with R34 and one CI run beside it.
The clone then moved to ad87c09, whose later commits change documents, the
crossing bench, the crossing reasons and the planted faults, none of them
an input of the flow, and ``make signoff NUM_CORES=12`` ran the views, the
sign-off run and the own checks from 09:20 to 10:06.

======================================  ============  ==========================================
Stage                                   Wall time     Result
======================================  ============  ==========================================
Synthesis to placement                  21 min        9,577.2 um2 placed, 53.6%, setup -10.9 ps
                                                      on placement parasitics
Clock tree                              5 min         setup +10.2 ps, hold +9.7 ps with margins
Global route with hold repair           12 min        no overflow, setup +10.4 ps, hold +8.5 ps
Detailed route                          55 min        0 violations (DRT 50 min, 27.4 GB peak)
ECO stage, final database, GDS          29 min        setup -6.2 to +4.0 ps, one scan hold miss
                                                      of -1.9 ps repaired, 5 nets routed again
Views                                   14 min        twelve mode SDCs at about 50 s each
Sign-off run with ``--record``          25 min        29 of 30 checks pass (section 2)
Own checks                              8 min         7 of 8 pass (section 3)
======================================  ============  ==========================================

2 Sign-off
==========

The sign-off run ended ``SIGNOFF FAIL`` on ``rebuilt`` alone::

  FAIL  rebuilt      1 of 10 items passed, 1 s
  PASS  slack        84 of 84 items passed, 283 s
  PASS  crossings    13 of 13 items passed, 225 s
  PASS  rtl          7 of 7 items passed, 1171 s
  PASS  faults       4 of 4 items passed, 24 s
  SIGNOFF FAIL arbroath_evl (not signed off): 29 passed; failed: rebuilt

``rebuilt`` compared the views of release 1.1 in ``views/`` with those of
the repaired design: the LEF's signal pins moved with the placement, the
models changed and the four mode SDCs became twelve. The views of R35 are
committed (1ec22b6), and ``signoff run --only rebuilt`` on R35's build
then passed 21 of 21. The four planted faults (the four-state check's and
the three of the crossing bench) were caught.

In the capture mode, where ``scan_en`` is now free, the paths from
``scan_en`` to the scan enables give at SS a worst setup of +5,390.5 ps
and a worst hold of +64.9 ps, and at FF +5,569.4 ps and +31.2 ps (an
OpenSTA session on sign-off's database, parasitics and SDC of the mode).

3 Own checks
============

The own checks passed 7 of 8::

  check-cells        FAIL     CHECK FAIL: utilization 56.11% is over 56.0%
  check-cdc          PASS     CDC PASS
  check-views        PASS     VIEWS PASS

The repairs add 41.7 um2 of cells (9,986.1 to 10,027.8 um2 in sign-off's
cell area, 89,051 to 89,486 synthesized cells) on the core of release 1.1,
which was drawn for 56% at 10,000 um2. With taps the standard cells take
10,119.9 um2 of the 18,036.7 um2 that the macros leave, 56.11% against
the specification's 56%. Two more rows (0.54 um) of core height give
55.89% at the same area, inside the plan's window of 55.5% to 56%, and
need a new outline, a new bump phase check and a new run. ``make
outline`` on R35's databases (growth 1.166 from synthesis to the final
database) kept 132.30 by 211.68 um at 56.1%, because it picked the core
closest to the area that 56% needs. With the smallest core at or above
that area (d9f39fa) it gives 132.462 by 211.95 um at 55.9%. The miss
stands in ``tb/pending``.

The views check compared every port delay of the twelve mode SDCs with
sign-off's sessions and read each file in OpenSTA with ``source``
disabled, and passed.

4 Figures
=========

The table below compares R35 with release 1.1 (R32 and R33).

==================================  ==============  ==============
Figure                              1.1 (R32)       R35
==================================  ==============  ==============
Cell area, sign-off                 9,986.1 um2     10,027.8 um2
Cells                               93,259          93,743
Utilization, project's figure       55.88%          56.11%
Setup, SS / FF, ps                  +2.1 / +278     +4.0 / +258
Hold, SS / FF, ps                   +6.8 / +6.2     +1.9 / +4.8
Scan modes, setup                   +3.74 ns        +3.77 ns
IR drop, VDD / VSS                  1.29% / 2.26%   1.29% / 2.26%
Power, mW                           50.6            50.7
Port skew, ps                       25.3            34.5
Wire length, um                     503,572         508,384
Zone density, highest               64.7% (east)    64.6% (east)
Coverage, lines / branches          95.6% / 93.5%   96.1% / 93.9%
Mutants, all / control              27/30, 16/20    27/30, 17/20
==================================  ==============  ==============

The worst setup path runs from ``u_buffer.ver_sel[1]`` to
``u_verify_group.u_dec_hdr.literal_bytes[13]`` and the worst hold path
from ``scan_in[1]`` to ``u_fill_group.u_huf_enc.crc_data[10]/SI``, the
input that the ECO stage repaired. The mutant survivors are 1, 13 and 14
(all modules) and the control mutants 100, 104 and 105 of release 1.1 (the
``step_ready`` case of ``evl_dec_hdr``, ``HB_ROW_ONE`` in ``desc_ready``
of ``evl_huf_build``, and ``clear`` of the shared builder's
``walk_valid``). The new survivor in the ENABLE time-out
(``cfg_pending == 3'd0`` stuck at 1) is caught by the config run's
stalled-status test (5f29818).

5 Not run
=========

The clean pass of the head, which would show ``rebuilt`` passing in a
run of its own, and ``signoff run --release`` were not run: the
utilization miss means the outline changes first.
