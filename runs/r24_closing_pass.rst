.. ==========================================================================
.. r24_closing_pass.rst  Closing pass: SIGNOFF PASS
.. ==========================================================================

===============================
R24 Closing pass: SIGNOFF PASS
===============================

1 Run
=====

The pass was built by ``make signoff NUM_CORES=12`` in a clean clone of
commit ee7696b with an empty build folder, from 09:34 to 14:59 on one
machine of 15 cores. Against R22 it is the first full pass with the ECO
stage's load split (9890681, fe75c44) and the head's view scripts (the
models of R21v and the abstract's supply pins on M9 only, 566ed86).

======================================  ============  ======================================
Stage                                   Wall time     Result
======================================  ============  ======================================
Synthesis to the clock tree             43 min        as R22: 1,520 hold buffers at the tree
Global route                            34 min        3,663 hold buffers, setup +10.51 ps
Detailed route                          1 h 42 min    0 violations
ECO stage (extract, repair, route)      64 min        8 cells, 13 nets, 0 violations
Final database, GDS completion          9 min
Sign-off run with ``--record``          56 min        SIGNOFF PASS, 29 checks
Own checks with the views               17 min        6 of 6 pass
======================================  ============  ======================================

Every stage up to detailed route repeats R22 (same violation counts in
every router iteration, same hold buffers), and the ECO stage repeats
R22x: the final database has the same SHA-256 as R22x's
(``babe810d...``), so R22x's figures and picture are R24's.

2 ECO stage
===========

::

  [INFO FLW-0950] Net net11771: 111 loads over the slew limit split behind 4 buffers.
  [INFO FLW-0941] ECO repair: 8 cells added, 0 resized, 13 nets to reroute.

  Cells added          8
  Cells resized        0
  Nets rerouted        13
  Routing violations   0

  stage   corner setup WNS setup TNS  hold WNS  hold TNS   slew    cap
  before  slow       15.2       0.0       1.5       0.0     21      0
  before  fast      275.1       0.0       7.9       0.0     30      0
  after   slow       15.1       0.0       1.4       0.0      0      0
  after   fast      274.6       0.0       8.0       0.0      0      0

The ECO route took four iterations (160, 86, 67 and 0 violations).

3 Sign-off
==========

``signoff run --record`` (signoff 1.6d) of the same ``make signoff``::

  PASS  electrical   25 of 25 items passed, 735 s
  PASS  slack        84 of 84 items passed, 743 s
  PASS  ir           2 of 2 items passed, 1118 s
  PASS  drc          3 of 3 items passed, 1543 s
  PASS  routing      6 of 6 items passed, 1811 s
  PASS  rtl          7 of 7 items passed, 3378 s
  SIGNOFF PASS arbroath_evl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed: lock, placement, size, structure, design, bench (16 of
16), grid, coverage (95.5% of lines, 93.3% of branches), crossings (11 of
11), lvs, macros, parasitics, electrical (worst slew 0.3125 ns at FF
against 0.32), slack, corners, power (53.7 mW), ir (1.56% on VDD, 2.12%
on VSS, both worst at FSE table 1), exceptions, constrained, clocks (port
skew 32.6 ps at SS), sdc, gatesim (24 of 24), drc, equiv, mutants (26 of
30, control 18 of 20), routing, rtl (every register and macro input),
goals and faults. ``record`` is not applicable in a run that writes
``runs/signoff.csv``.

=============  ==========  ==========  ==========  ==========
Mode           Setup, SS   Setup, FF   Hold, SS    Hold, FF
=============  ==========  ==========  ==========  ==========
func           +0.0151     +0.2743     +0.0014     +0.0080
mbist          +0.0151     +0.2743     +0.0014     +0.0080
scan_shift     +3.7735     +3.8606     +0.0014     +0.0080
scan_capture   +3.7735     +3.8606     +0.0014     +0.0080
=============  ==========  ==========  ==========  ==========

Slacks in ns. The worst hold at SS (+1.4 ps) is an SRAM output to a
register and rests on the typical-only SRAM views, so it is an estimate.

4 Own checks
============

- cells PASS: 96,897 cells without taps, fill and decap, 12,419.6 um2
  with taps, utilization 55.99% against 56%, 3,663 hold buffers
  (214.8 um2, 1.73%);
- scan-final PASS: 24 chains of 507 to 508, 12,179 core flip-flops, 46
  lockups, longest link 27.1 um; shift PASS, 24 chains;
- four-state PASS, 401 samples; macro pins PASS at SS and FF;
- views PASS: place_top (every one of the 23 lattice pads over two M9
  straps of its rail), time_top at SS and FF (model minus sign-off, SS:
  inputs +6.6 to +9.2 ps for setup and +2.0 to +3.2 ps for hold, outputs
  -4.0 to -0.3 ps for setup and -0.3 to +3.4 ps for hold; FF: inputs +3.2
  to +4.0 and +0.7 to +1.2 ps, outputs within 0.3 ps), chains and GDS.

``make signoff`` itself exited 1 after this summary::

  Own checks: 6 passed, 0 failed
  Sign-off did not end in PASS or OPEN

The summary script matched the verdict only when nothing followed it on
the line, and sign-off's verdict line goes on (``SIGNOFF PASS
arbroath_evl: 29 passed; ...``); no earlier pass had ended in PASS or
OPEN, so the fault had not shown. The script now accepts the verdict
followed by a space. Run again on R24's check folder it exits 0, and on a
copy whose verdict line reads FAIL it exits 1 with the same message. A
full ``make signoff`` of the fixed script has not been run.

5 Zones on the final database
=============================

``make check-floorplan FLOORPLAN_DB=build/arbroath_evl/6_final.odb`` on
R24's build (the plan's zone check, which CI runs on the placed database
only) fails on one zone::

  Database: final, with a clock tree
  Utilization, cells over core less macros    56.0%  (target 56.0%, -1.5 +0.5)
    Zone          Free, um2 Cells, um2  Density Plan est.   Limit
    south_west       1554.3     1009.2    64.9%       50%   65.0%
    hub_south        3862.4     2328.0    60.3%       57%   65.0%
    hub_middle       4564.7     3084.9    67.6%       51%   67.5%
  FAULT  zone hub_middle is at 67.6%, over its 67.5%
    hub_north        5428.4     2730.9    50.3%       71%   65.0%
    east_strip       4596.9     2838.4    61.7%       66%   65.0%
  FLOORPLAN CHECK FAILED: 1 faults

On the placed database the same check passes (hub middle 64.1%).
``make zone-growth`` (``flow/zone_growth.tcl``) splits the hub middle's
growth from the placed to the final database::

  Zone hub_middle: free 4564.7 um2 (placed) / 4564.7 um2 (final)
                                              um2    cells    points
    placed database                        2924.3    22391    64.06%
    added after placement: clkbuf*          +85.4      367    +1.87
    added after placement: clkload*         +19.0      242    +0.42
    added after placement: clock*            +0.9        9    +0.02
    added after placement: hold*            +54.6      934    +1.20
    added after placement: load*             +0.8        2    +0.02
    added after placement: wire*             +0.3        4    +0.01
    removed after placement                  +0.0        0    +0.00
    resized in place                         +0.0       11    +0.00
    moved in, net of moved out               -0.4             -0.01
    final database                         3084.9    23946    67.58%

The clock tree adds 2.3 points (the zone holds most of the buffer's
256-bit write and read registers) and hold repair 1.2 points (934 of the
3,663 hold buffers). The limit of 67.5% is R13's final figure rounded up
(the plan, section 7.3), and R24 ends 0.08 points (3.6 um2) over it. The
zone routed with the rest of the die at no violation, and sign-off's
slack and electrical checks pass. The fault stays open: the limit is not
raised, and no run has moved logic out of the zone. The south-west zone
ends at 64.9% against 65.0%; the same script gives its growth as 1.7
points of clock tree and 3.4 points of hold buffers (896).

6 Release bars
==============

``signoff run signoff/arbroath_evl.toml --release --out
build/signoff/release -j 3`` ran on R24's build from a checkout of commit
de5c0e5 (the committed ``runs/signoff.csv`` and an empty pending list),
from 16:25 to 17:58, beside R25's flow (12 threads)::

  PASS  record       16 of 16 items passed, 0 s
  FAIL  rtl          5 of 6 items passed, 4073 s
          fail registers: 285 of 13292 registers' next states differ from
          the RTL: u_verify_group.u_huf_dec.g_lane[1].u_lane.state,
          u_buffer.g_region[0].u_region.u_collar.bist_fail, ... and 280 more
          note: 978 registers of the RTL have no partner:
          u_verify_group.u_dec_hdr.g_list[1].u_sram.u_collar.expect_q[28], ...
  SIGNOFF FAIL arbroath_evl (not signed off): 29 passed; failed: rtl;
  not applicable: frozen, antenna, rebuilt, levels

Every other check passed with the figures of section 3, and ``record``
found R24's figures equal to ``runs/signoff.csv``. The release run names
no bar of its own beyond the checks: its only failure is ``rtl``.

The failure is the one of R22x's full run (``r22_closing_pass.rst``,
section 7): its ``points.txt`` (1,373 lines) is line for line the same.
R24's final database is R22x's (same SHA-256), so these runs of the ``rtl``
check have judged the same netlist against the same RTL:

==========================================================  =======  ====================
Run of the check                                            Verdict  Registers
==========================================================  =======  ====================
R22x, full run ``-j 4`` beside R24's flow                   FAIL     285 of 13,292 differ
R22x, ``--only rtl -j 1``                                   PASS     13,247 of 13,350
R24, full run ``-j 12`` in ``make signoff``, alone          PASS     13,247 of 13,350
R24, ``--release -j 3`` beside R25's flow                   FAIL     285 of 13,292 differ
R24, ``--only rtl -j 1``, patience 0.2, beside R25's route  PASS     13,247 of 13,350
R25, full run ``-j 12`` in ``make signoff``, alone          PASS     13,247 of 13,350
R25, ``--release -j 12``, alone                             PASS     13,247 of 13,350
==========================================================  =======  ====================

In a pass, sign-off notes that 103 compare points rest on 20,000 random
cycles rather than a proof. R25's final database is the same as R24's.

(R22's own netlist, which differs from R22x's in the ECO stage's four
buffers and 111 scan-enable pins, passed ``--only rtl -j 1`` too.) In
both failing runs the RTL side was read with 978 registers more that found
no partner, all of them the SRAM collars' ``expect_q`` bits, and the
check spent 42 and 49 minutes between reading the RTL and its first
SAT step, against 5 to 23 minutes in the passing runs. The run with
patience 0.2, a fifth of the usual time-outs, took 41 minutes and passed,
so a time-out scaled by patience does not explain the two verdicts. The
cause lies inside the command and was not traced further; sign-off's
configuration is unchanged.

7 Release bars on R25
=====================

The same release run on R25's build (the same final database) at twelve
jobs with nothing else running ended ``SIGNOFF PASS arbroath_evl: 30
passed`` (``r25_release_pass.rst``, section 4).
