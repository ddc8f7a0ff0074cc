.. ==========================================================================
.. r32_area_pass.rst  Release 1.1 candidate: area cuts on the new outline
.. ==========================================================================

=========================================================
R32 Release 1.1 candidate: area cuts on the new outline
=========================================================

1 Run
=====

R32 is the first full pass of release 1.1 at commit 344b725: the five RTL
cuts of the area budget (plan, section 4.11, rows 1 to 5), the kit's
``xp`` logic cells in synthesis and repair (row 6), the core redrawn at
132.30 by 211.68 um and the bump lattice fitted to the new die.
``make signoff NUM_CORES=12`` ran in a clean clone with an empty build
folder from 16:23 to 19:06, with single-threaded document work beside it.
The stages took the wall times in the table below.

======================================  ============  ==========================================
Stage                                   Wall time     Result
======================================  ============  ==========================================
Synthesis to placement                  16 min        9,521.9 um2 placed, 53.3%, setup +2.1 ps
Clock tree                              6 min         1,852 hold buffers after the tree
Global route with hold repair           11 min        no overflow, 2,130 hold buffers
Detailed route                          58 min        0 violations after eight iterations
ECO stage, final database, GDS          37 min        setup at ``u_dec_hdr.u_parse.threshold``
                                                      and one scan hold miss repaired, 13 nets
                                                      routed again
Views                                   6 min
Sign-off run with ``--record``          24 min        28 of 30 checks pass (section 2)
Own checks                              5 min         7 of 7 pass
======================================  ============  ==========================================

A placement trial before the run (synthesis with the ``xp`` cells on a
core of 130.25 by 208.44 um) placed 9,488.5 um2 at 55.8%, with setup
-0.1 ps on placement parasitics, no overflow in the trial route, and every
pin with access points (0 of 323,424). The outline of the run was drawn
from it for a final cell area of 10,000 um2.

2 Sign-off
==========

The sign-off run ended ``SIGNOFF FAIL`` on two checks::

  FAIL  rebuilt      5 of 13 items passed, 1 s
  FAIL  crossings    8 of 11 items passed, 124 s
        fail unlisted/func: 2 crossings with no [[crossing]] entry:
        u_mbist.u_link.fresh (clk) to u_tap.u_status.run_pending (tck).
  PASS  rtl          7 of 7 items passed, 1418 s
  SIGNOFF FAIL arbroath_evl (not signed off): 28 passed; failed: crossings, rebuilt

``rebuilt`` compared the committed views of release 1.0.1 with the views
of the new design, as expected. The crossing is the BIST status word's
qualified crossing under another register name. In the RTL the link's
``fresh`` flag and bit 18 of ``status_word`` have the same reset value and
the same load, so synthesis keeps one of them. The stock list kept bit 18
and the ``xp`` cells keep ``fresh``. The sign-off configuration now lists
``fresh`` with the status word (commit a47fb4d), and ``signoff run --only
crossings`` on R32's build then passed 11 of 11. The views of R32 are
committed (commit d72c57d), so a clean pass of that commit is needed to
judge ``rebuilt``. Every other check passed.

The table below compares R32 with R31, the pass of release 1.0.1. The
figures are sign-off's (``runs/signoff.csv`` and the run's report), with
utilization from ``make check-cells`` and zones from
``check-floorplan-final``.

==================================  ==============  ==============
Figure                              R31             R32
==================================  ==============  ==============
Cell area, um2                      12,208.6        9,986.1
Cells, without taps, fill, decap    95,086          93,259
Flip-flops                          12,247          10,926
Hold buffers                        1,911           2,131
Die, um                             143.91 x        134.46 x
                                    228.96          213.84
Die area, um2                       32,949.6        28,752.9
Utilization, project's figure       55.52%          55.88%
Densest zone, final                 62.8%           64.7% (east)
Setup, SS / FF, ps                  +15.8 / +268    +2.1 / +278
Hold, SS / FF, ps                   +8.8 / +5.9     +6.8 / +6.2
IR drop, VDD / VSS                  1.56% / 2.12%   1.29% / 2.26%
Power, mW                           53.6            50.6
Wire length, um                     559,583         503,572
Detailed route                      47 min          58 min
Block interval, cycles              3,366           3,368
Lines / branches covered            95.5% / 93.3%   95.6% / 93.5%
Mutants, all / control              26 / 18 of 20   27 of 30 /
                                    of 30           16 of 20
==================================  ==============  ==============

The table below splits the final cell area by kind, with the rules of
the plan's section 4.11 (the flow's cells by instance name, the rest by
master; logic includes the lockup latches, clock gates and ties). The
repair buffers grew from 3,315 to 5,082. The ``xp`` cells drive less, and
repair mends slew and capacitance, but the new buffers were not split by
cause.

======================  ==============  ==============  =========
Kind                    R31, um2        R32, um2        Change
======================  ==============  ==============  =========
Flip-flops              4,467.7         3,985.5         -482.2
Logic                   6,899.3         5,077.6         -1,821.7
Clock tree              372.4           329.1           -43.3
Timing repair buffers   320.6           432.1           +111.5
Hold buffers            113.2           126.5           +13.3
Port buffers            35.4            35.4            0
Total                   12,208.6        9,986.1         -2,222.5
======================  ==============  ==============  =========

The worst setup path at SS runs from ``u_drain.step2[32]`` to
``u_drain.u_realign.held[207]``, the realigner's held row, whose enable
now follows ``m_axis_out_tready`` (section 4.7 of the plan).

3 Mutants
=========

The draw on the new RTL leaves three survivors over all modules and four
in control logic. The locked testbench is unchanged, so each is listed
with its reason.

===========================================  ===============================================
Mutant                                       Reason it survives
===========================================  ===============================================
1, huf_lane ``too_long[8]`` stuck at 0,      Only the time of the FAIL changes, as in R12
lane 0
13, ver_arbiter in-flight count,             It matters only for a read granted in the halt
``ver_rd_valid`` stuck at 1                  cycle, as in R12
14, buffer ``verify_skip``, ``!(|ver_sel)``  The skip cannot fire while a region is being
stuck at 1                                   verified, as in R12
95, huf_build ``last_beat`` loaded while     ``last_beat`` is read only in ``HB_WEIGHTS``,
idle, without ``blk_start``                  whose one entry, on ``blk_start``, loads it, so
                                             the mutant changes no output
100, dec_hdr weight-stream error             Needs a corrupted weight stream in the tree
(control)                                    rows, as in R07 and R12
104, huf_build ``HB_ROW_ONE`` (control)      The description is still taken in ``HB_DONE``,
                                             as in R07 and R12
105, shared builder's ``walk_valid`` not     New with the shared builder. No run of the
cleared by ``clear`` (control)               locked testbench reaches a state in which it
                                             changes an output; the case was not analysed
                                             further
===========================================  ===============================================

4 Weaknesses
============

R32 meets every limit, but with less margin than release 1.0.1 in four
places: setup +2.1 ps at SS (+15.8 in R31), VSS drop 2.26% against 2.4%
(1.2 mV left at 1.25 times the power), the east strip at 64.7% against
65%, and the project's utilization at 55.88%, in a window of 55.5% to
56.0%. The ECO stage found setup at -20.1 ps on the extracted design
(``u_dec_hdr.u_parse.threshold[6]``) and reached +2.1 ps with two Vt swaps,
short of its 10 ps margin, where R31's found nothing to repair.
