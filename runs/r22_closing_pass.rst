.. ==========================================================================
.. r22_closing_pass.rst  Closing pass with HB1xp67 hold buffers
.. ==========================================================================

=============================================
R22 Closing pass with HB1xp67 hold buffers
=============================================

1 Run
=====

The pass was built by ``make signoff NUM_CORES=12`` in a clean clone of
commit a287e18 with an empty build folder. Against R21 the pass was the
first with:

- hold repair in the project's hooks (tree stage, global routing and ECO
  stage) with ``HB1xp67`` in LVT, which is 20% smaller than ``BUFx2``
  (*Arbroath-EVL plan*, section 9.5);
- the M8 and M9 mesh run out to the die edge, so that the north row of
  VDD pads lies wholly over its straps (plan, section 7.5);
- the ECO stage that keeps the router's patches (b35e2a8, 44a2031) and the
  GDS completion (b35e2a8), in one ``make signoff`` for the first time.

The table below gives the time of each stage.

======================  ==========  ===========  ==============================
Stage                   Threads     Wall time    Result
======================  ==========  ===========  ==============================
Synthesis               12          4.8 min      95,276 cells, 12,247 flip-flops
Floorplan to placement  12          26.9 min     53.3% utilization, +11.2 ps
Clock tree and repair   12          10.9 min     1,520 hold buffers
Global route            12          39.3 min     0 overflow, 26.1% of M2 to M7
Detailed route          12          1 h 42 min   0 violations, 31.6 GB
ECO stage, repair       12          69 min        4 buffers for slew, 8 nets
======================  ==========  ===========  ==============================

Synthesis and placement match R21's figures, since neither change reaches
them. A continuous-integration run of the head and the trial R23 ran
beside the global route, and a continuous-integration run beside the
detailed route.

2 Hold repair
=============

The tree stage found the same 1,157 endpoints under its 10 ps margin as
R21 and repaired them with 1,520 hold buffers, against R21's 1,621. After
global routing the flow's own repair added 82 (R21: 105), and
``flow/grt_post.tcl``::

  [INFO FLW-0961] Timing after global routing with the port budgets measured again:
  worst slack max 10.51
  worst slack min 10.01
  [INFO RSZ-0046] Found 2072 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 417 hold buffers.
  [INFO FLW-0963] Hold buffers after global routing: 3663.
  worst slack max 10.51
  worst slack min 14.59

The cells check on the global-route database::

  Standard-cell area, taps included                 12418.7 um2
  Utilization, cells over core less macros               55.99%  56.0%        met
  Hold buffers                                   3663, 214.8 um2
    of them BUFx2_ASAP7_75t_L                                82
    of them HB1xp67_ASAP7_75t_L                            3581

So 102 fewer hold buffers than R21, each 20% smaller, took 59.7 um2 off the
cell area, and utilization from 56.26% to 55.99%. That leaves 2.3 um2, or
about 38 ``HB1xp67``, for the ECO stage. The trial R23
(``runs/r23_grt_margins.rst``) shows where most of the 2,061 buffers of
this repair go: scan inputs, which lose little hold in detailed routing.

The setup slack after global routing, +10.51 ps, is 3.2 ps under R21's
+13.68 ps. The cause was not traced; the hold repair keeps the 10 ps setup
margin, and the slack did not change across it.

The detailed route converged in six iterations::

  iteration 0   34109 violations
  iteration 1    5088
  iteration 2    4277
  iteration 3     215
  iteration 4      11
  iteration 5       0

3 ECO stage
===========

The extraction session and the repair session timed sign-off's functional
mode on the extracted routed design::

  stage   corner setup WNS setup TNS  hold WNS  hold TNS   slew    cap
  before  slow       15.2       0.0       1.5       0.0     21      0
  before  fast      275.1       0.0       7.9       0.0     30      0

Setup at SS rose from +10.5 ps at global routing to +15.2 ps, where R21
fell from +13.7 to +3.6 ps. Hold held at +1.5 ps at SS and +7.9 ps at FF.
Unlike R21, 21 pins at SS and 30 at FF were over the 320 ps slew limit,
every one a scan-enable pin of ``u_verify_group.u_seq_dec.u_table_ml``'s
count registers (``counts[24]`` to ``counts[32]``). Their net is driven
by a ``BUFx24`` that placement inserted, with 111 loads; the slew reached
332.7 ps at SS and 354.6 ps at FF. The repair, judged by wire-load models
on the new nets (EST-0027), found 4 slew violations and put 4 buffers in 4
nets, and 8 nets lost their wires::

  [INFO FLW-0941] ECO repair: 4 cells added, 0 resized, 8 nets to reroute.

The route session read the repair's database, whose other nets kept their
wires and patches, and routed the changed nets in four iterations (120,
72, 67 and 0 violations), each of the first two over the whole die. This
is the first ECO route with the patches kept; R18 and R20, without them,
began at over a million violations. The stage then extracted the result::

  Cells added          4
  Cells resized        0
  Nets rerouted        8
  Routing violations   0

  stage   corner setup WNS setup TNS  hold WNS  hold TNS   slew    cap
  after   slow       15.1       0.0       1.4       0.0     21      0
  after   fast      274.6       0.0       8.0       0.0     30      0
  [WARNING FLW-0949] Slew or capacitance limits are still broken at slow.
  [WARNING FLW-0949] Slew or capacitance limits are still broken at fast.

The scan-enable net was left as it was, so the slew misses stayed for
sign-off to judge (section 4). The GDS completion found no joined paths in
the merge log and added nothing.

4 Sign-off
==========

``signoff run --record`` of the same ``make signoff`` ended::

  FAIL  electrical   13 of 25 items passed, 766 s
          fail slew/func/SS: 21 pins over; worst u_verify_group.u_seq_dec.u_table_ml.counts[27][5]$_SDFFCE_PN0P_/SE 0.3327 ns (at most 0.32)
          fail slew/func/FF: 30 pins over; worst ... 0.3546 ns (at most 0.32)
          (the same pins in every mode, 24 at TT)
  PASS  slack        84 of 84 items passed, 776 s
  PASS  lvs          7 of 7 items passed, 670 s
  PASS  drc          3 of 3 items passed, 2170 s
  PASS  routing      6 of 6 items passed, 2379 s
  PASS  rtl          7 of 7 items passed, 4060 s
  SIGNOFF FAIL arbroath_evl (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed: lock, placement, size, structure, design, bench
(16 of 16), coverage (95.5% of lines, 93.3% of branches), grid, gatesim
(24 of 24), crossings (11 of 11), parasitics, corners, macros, power
(53.7 mW), exceptions, constrained, clocks, sdc, ir, equiv and mutants (26
of 30, control 18 of 20). Routing, drc and lvs pass in one full
``make signoff`` for the first time since R13, so the ECO stage keeps the
router's patches and the GDS completion holds.

The worst slack in each mode, from ``runs/signoff.csv`` and sign-off's
reports, is given in the table below, in ns. The scan modes run clk at
10 ns.

=============  ==========  ==========  ==========  ==========
Mode           Setup, SS   Setup, FF   Hold, SS    Hold, FF
=============  ==========  ==========  ==========  ==========
func           +0.0151     +0.2744     +0.0014     +0.0080
mbist          +0.0151     +0.2744     +0.0014     +0.0080
scan_shift     +3.7735     +3.8606     +0.0014     +0.0080
scan_capture   +3.7735     +3.8606     +0.0014     +0.0080
=============  ==========  ==========  ==========  ==========

The worst setup at SS is u_table_ll's ``symbol[1]`` to FSE table 0's
``addr_in[4]``, and the worst hold at SS an SRAM output
(``u_buffer.g_region[2]`` ``rd_out[141]``) to ``u_buffer.ver_rd_data[141]``,
both resting on the typical-only SRAM views and therefore estimates.
Static drop: 1.56% on VDD and 2.12% on VSS, both worst at FSE table 1.

The slew misses are the scan-enable net of section 3, which the ECO
stage could not see as a violation. Commits 9890681 and fe75c44 make the
ECO stage split such a net's loads (``flow/eco.tcl``, FLW-0950); that
stage was run again on R22's routed database as R22x (section 6).

5 Own checks
============

The own checks of the same ``make signoff``:

- cells PASS: 96,893 cells, 12,419.0 um2 with taps, utilization 55.99%
  against 56%, 3,663 hold buffers (214.8 um2, 1.73%), SLVT 0.82%;
- scan-final PASS: 24 chains of 507 to 508, 46 lockups, longest link
  27.1 um;
- shift PASS, 24 chains; four-state PASS, 401 samples;
- macro pins PASS at SS and FF (worst setup +15.1 ps into FSE table 0's
  ``addr_in[4]``);
- views FAIL in three steps, with the view scripts of a287e18. Step
  place_top found the supplies with pin shapes on M8 as well::

    place_top: VSS has a pin shape on M8, only M9 expected
    place_top: VDD has 42 M9 straps, 15 pads of the lattice checked

  pdngen makes a pin of every strap end at the die edge, and the M8 straps
  reach it since a287e18. Every pad of the lattice now lies over two M9
  straps, which answers R21's pad fault. Steps time_top_slow (5 faults)
  and time_top_fast (3) found the models' faults that R21v had found and
  that the head's scripts correct (``runs/r21_views.rst``)::

    time_top: m_axis_out_tvalid setup: model 269.1 ps, sign-off 253.3 ps, +15.8 ps better
    time_top: note, hold at the outputs reads up to 305.5 ps better on the model than flat (m_axis_out_tvalid)

6 ECO stage again (R22x)
========================

The ECO stage of commit fe75c44 was run on a copy of R22's routed
database, in a clean clone of that commit, by the three steps of its make
rule. The split found the scan-enable net on the extracted wires::

  [INFO FLW-0950] Net net11771: 111 loads over the slew limit split behind 4 buffers.
  [INFO FLW-0941] ECO repair: 8 cells added, 0 resized, 13 nets to reroute.

Its route took four iterations (160, 86, 67 and 0 violations), and the
stage's extracted figures were::

  Cells added          8
  Cells resized        0
  Nets rerouted        13
  Routing violations   0

  stage   corner setup WNS setup TNS  hold WNS  hold TNS   slew    cap
  before  slow       15.2       0.0       1.5       0.0     21      0
  before  fast      275.1       0.0       7.9       0.0     30      0
  after   slow       15.1       0.0       1.4       0.0      0      0
  after   fast      274.6       0.0       8.0       0.0      0      0

A first try of the split, by STA pin names, found none of the pins
(STA-0363), since the netlist's names hold escaped brackets, and split
nothing; fe75c44 edits the database directly. The final stage of R22x
was run by hand from the engine's report and stream steps, because in a
fresh clone the engine's ``finish`` begins at synthesis (R21c).
The GDS completion found no joined paths, and the layout picture of the
README is R22x's. The abstract fix of 566ed86 (supply pins on M9 only) was
tried on R22's final database with the views check's place_top step
alone::

  [INFO FLW-0937] Supply pin shapes off M9 left out of the abstract: 90.
  place_top: VDD has 42 M9 straps, 15 pads of the lattice checked
  place_top: VSS has 39 M9 straps, 8 pads of the lattice checked
  place_top: PASS

Sign-off's electrical and slack checks alone (``signoff run --only
electrical,slack``) on R22x's final database::

  PASS  electrical   25 of 25 items passed, 438 s
  PASS  slack        84 of 84 items passed, 440 s
  SIGNOFF PARTIAL arbroath_evl (not signed off): 2 passed; not run: ...

The worst slew is now 0.3125 ns at FF on a pin that R21 also had near the
limit (``_151512_/A``), with every scan-enable pin within 0.32 ns; setup
(+15.1 ps) and hold (+1.4 ps) at SS are as in R22. Routing, DRC, LVS and
the other checks were not run on R22x in this session, and its 13
rerouted nets have not been judged by sign-off's routing and DRC checks.
No run has yet built the views of R22x.

7 R22x: full sign-off run and views
===================================

With the scripts of commit ee7696b, sign-off's full run
(``signoff run`` without ``--record``, ``-j 4``) and the views of the
head were run on R22x's final database, beside the flow of R24. The full
run passed 29 checks, among them routing (6 of 6), drc, lvs, electrical
(25 of 25), slack (84 of 84), mutants and record (16 of 16, against
R22's ``runs/signoff.csv``), and failed one::

  FAIL  rtl          5 of 6 items passed, 3861 s
          fail registers: 285 of 13292 registers' next states differ from the RTL: ...
          note: 978 registers of the RTL have no partner: ...expect_q[28], ...
  SIGNOFF FAIL arbroath_evl (not signed off): 29 passed; failed: rtl

The final netlists of R22 and R22x differ only in the four split buffers
and the scan-enable pins of the 111 loads that they now drive (a
pin-by-pin comparison of ``6_final.v``). The same check run again alone
(``signoff run --only rtl -j 1``), on R22's and on R22x's database side by
side, passed on both::

  R22   PASS  rtl          7 of 7 items passed, 2164 s
  R22x  PASS  rtl          7 of 7 items passed, 2134 s
        registers 13247 of 13350 registers' next states proved equal to the RTL

So the failure is not the database's: the same command on the same files
gave two verdicts. In the failing run the RTL side held 13,292 registers
instead of 13,350, and the merged SRAM collar registers (``expect_q``,
which synthesis shares between equal bits) found no partner. The cause
inside the command was not traced; it is listed as a weakness of the
sign-off run, and a failing ``rtl`` item in a full run is run again alone
before it is taken as a fault of the design.

The views of the head's scripts, built from R22x's final database by
``make view-files check-views`` with ``VIEWS_DB`` and ``VIEWS_GDS`` on
R22x and the sign-off folder of its electrical and slack run::

  [INFO FLW-0937] Supply pin shapes off M9 left out of the abstract: 90.
  place_top: VDD has 42 M9 straps, 15 pads of the lattice checked
  place_top: VSS has 39 M9 straps, 8 pads of the lattice checked
  time_top: model minus sign-off, input setup: 30 ports, +6.6 to +9.2 ps, median +7.8 ps     (SS)
  time_top: model minus sign-off, output setup: 348 ports, -4.0 to -0.3 ps, median -0.3 ps   (SS)
  time_top: model minus sign-off, input setup: 30 ports, +3.2 to +4.0 ps, median +3.4 ps     (FF)
  check_chains: 24 chains of 507 to 508, 12179 core flip-flops, 46 lockups, longest link 27.1 um
  check_gds: PASS
  VIEWS PASS
