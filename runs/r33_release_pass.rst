.. ==========================================================================
.. r33_release_pass.rst  Release 1.1: clean pass and release bars
.. ==========================================================================

=============================================
R33 Release 1.1: clean pass and release bars
=============================================

1 Run
=====

Release 1.1 is commit b9935a4. Its design, constraints and flow are those
of R32's commit 344b725, and it adds R32's views in ``views/``, the
crossing entry for the BIST link's ``fresh`` flag and the review answers of
the plan. The commits after it change documents and run records only.

``make signoff NUM_CORES=12`` ran in a clean clone of b9935a4 with an empty
build folder from 19:09 to 21:44. A CI run of 16e8ca4 ran beside its
detailed route from 19:54 to 20:17. Every stage repeated R32's: the router's
violations after each iteration (39,859 down to 0) and the ECO stage's
repair (4 cells added, 2 resized, 13 nets routed again) are the same.

2 Sign-off
==========

The sign-off run of ``make signoff`` passed every check::

  PASS  rebuilt      13 of 13 items passed, 1 s
  PASS  crossings    11 of 11 items passed, 102 s
  PASS  rtl          7 of 7 items passed, 1400 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS arbroath_evl: 30 passed; not applicable: frozen, antenna, levels, record

``report.json`` gives the same figures as R32's but for the simulator's
run time, and ``--record`` left ``runs/signoff.csv`` unchanged. The 13
views built by the run are byte-identical to those committed from R32.
The own checks passed 7 of 7, and ``make signoff`` exited 0.

``signoff run signoff/arbroath_evl.toml --release`` on the same build, from
21:44 to 22:08 with nothing else running, ended with an empty list of open
items::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS arbroath_evl: 31 passed; not applicable: frozen, antenna, levels

3 Release 1.0.1 against 1.1
===========================

The table below compares the two releases on their clean passes, R31 and
R33. R33's figures equal R32's (``runs/r32_area_pass.rst``, which also
splits the area by kind).

==================================  ==============  ==============
Figure                              1.0.1 (R31)     1.1 (R33)
==================================  ==============  ==============
Cell area, um2                      12,208.6        9,986.1
Flip-flops / logic, um2             4,467.7 /       3,985.5 /
                                    6,899.3         5,077.6
Clock tree / repair / hold, um2     372.4 / 320.6   329.1 / 432.1
                                    / 113.2         / 126.5
Cells                               95,086          93,259
Die, um                             143.91 x        134.46 x
                                    228.96          213.84
Utilization, project's figure       55.52%          55.88%
Setup, SS / FF, ps                  +15.8 / +268    +2.1 / +278
Hold, SS / FF, ps                   +8.8 / +5.9     +6.8 / +6.2
IR drop, VDD / VSS                  1.56% / 2.12%   1.29% / 2.26%
Power, mW                           53.6            50.6
Wire length, um                     559,583         503,572
Detailed route                      47 min          52 min
CI wall time                        19 min 24 s     21 min 8 s
==================================  ==============  ==============
