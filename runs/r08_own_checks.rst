.. ==========================================================================
.. r08_own_checks.rst  Own final checks, each seen to fail once
.. ==========================================================================

=========================================
R08 Own final checks and their failures
=========================================

1 Runs
======

``make signoff`` ends with four own checks that sign-off does not make. They
are ``check-cells`` (utilization by the plan, SLVT share and hold-buffer
area), ``check-scan-final`` (the chain rules of ``check-scan`` on the final
database), ``check-shift`` (the scan shift simulation on the final netlist)
and ``check-xcheck`` (the four-state check). No final database exists yet,
so each target was run by hand on the latest inputs that do, through
``CHECK_DB``, ``CHECK_NETLIST`` and ``CHECK_CHAINS``, and then on a damaged
copy of one of them. Utilization is taken as the plan defines it, the area
of the standard cells with taps and tie cells but without fill and decap
over the core less the macro outlines. The SLVT share counts the instances
whose master ends in ``_ASAP7_75t_SL`` among all standard cells but fill,
decap and taps. Hold buffers are the instances named ``hold<N>``, and their
area is taken over the same cell area as utilization. The good inputs were built from commit ffb7da8 with
clock-tree settings that were not yet committed. They are given in the
table below, and each netlist was written from its database with
``write_verilog``.

=========  ==================================================================
Input      Content
=========  ==================================================================
placed     ``placed.odb``, its netlist and ``arbroath_evl.chains``
tree       ``4_1_pre_repair_hold_setup.odb``, the cts stage's database once
           the tree is built and before any repair, and its netlist, from
           an earlier run of the stage than cts
tree+hold  A copy of tree after ``repair_timing -hold -hold_margin 5
           -max_buffer_percent 0.3`` at FF, which stopped at its cap of 294
           buffers, and its netlist
cts        ``4_cts.odb``, the cts stage's result after the flow's own repair
           at both corners, and its netlist
=========  ==================================================================

That short repair was run to have hold buffers in a database before the
cts stage had finished. It confirms that the installed OpenROAD names them
``hold<N>`` (``hold11762`` and up, all ``HB4xp67_ASAP7_75t_L``). Six of
them sit between a ``scan_in`` port and the first element of its chain
(chains 0, 1, 11, 13, 14 and 17), so the shift simulation of tree+hold
passes through hold buffers as well as the clock tree's 1,299 ``clkbuf``
buffers. In cts the
flow's repair inserted 1,426 hold buffers, all ``BUFx2_ASAP7_75t_L``, and
the cell check counts the same 1,426 by name as the flow's log reports
(FLW-0917). In its netlist 556 scan inputs sit directly behind a hold
buffer. ``run_shift.py`` needed no change for the tree or the hold buffers,
and each shift run took 2 to 2.5 minutes.

The damaged inputs are given in the table below. None of them is
committed.

===========  ================================================================
Bad input    Made from
===========  ================================================================
missing      A path with no database behind it
truncated    The first 1,000,000 bytes of tree
slvt         tree+hold with 37,468 LVT logic cells swapped to their SLVT
             twins in an OpenROAD session (``swapMaster``)
hold         tree+hold with 10,778 unplaced ``HB4xp67_ASAP7_75t_L`` cells
             added under the names ``hold900000`` and up, 1,100 um2
chains       The chain file without element 200 of chain 5,
             ``u_verify_group.u_dec_hdr.u_reader.part_data[1]``
cut SI       The netlist with the ``SI`` pin of one scan flip-flop left
             open. In placed it is element 200 of chain 5, and in tree+hold
             the first element of chain 17, which a hold buffer feeds
fault patch  A copy of the project with
             ``tests/faults/xcheck_status_reset.patch`` applied
===========  ================================================================

2 Commands and output
=====================

The cell check was run as below, with the input's database in
``CHECK_DB``.

::

  make check-cells NUM_CORES=3 CHECK_DB=hold_probe.odb

On tree+hold the table reads as follows.

::

  Standard cells, without fill, decap and taps            94203
    of them LVT, SLVT, other                      93752, 451, 0
  Standard-cell area, taps included                 12346.9 um2
  Macro area, 10 macros                              9968.6 um2
  Core area                                         31317.0 um2
  Utilization, cells over core less macros               57.84%  56.5%        over
  Utilization, cells and macros over core                71.26%               sign-off's utilisation_pct, not judged
  SLVT share of cells                                     0.48%  35.0%        met
  Hold buffers                                    294, 30.0 um2
  Hold-buffer share of cell area                          0.24%  under 8.0%   met
  Clock tree buffers                                       1299
  CHECK FAIL: utilization 57.84% is over 56.5%

The fail lines of the other inputs follow.

::

  cts        CHECK FAIL: utilization 58.19% is over 56.5%
  placed     CHECK FAIL: no clock tree buffers (clkbuf_*), so hold repair has not run on this database
  tree       CHECK FAIL: a clock tree of 1299 buffers but no hold buffer (hold<N>) was found; utilization 57.69% is over 56.5%
  missing    CHECK FAIL: no readable database at /nonexistent/6_final.odb
  truncated  CHECK FAIL: .../bad/truncated.odb cannot be read: ORD-0054
  slvt       CHECK FAIL: utilization 57.84% is over 56.5%; SLVT share 40.25% is over 35.0%
  hold       CHECK FAIL: utilization 62.99% is over 56.5%; hold buffers take 8.40% of the cell area, not under 8.0%

The chain check was run as ``make check-scan-final CHECK_DB=...
CHECK_CHAINS=...``, the shift simulation as ``make check-shift
CHECK_NETLIST=... CHECK_CHAINS=...`` and the four-state check as ``make
check-xcheck``. Their output follows.

::

  placed, tree, tree+hold and cts
    check_chains: 24 chains of 515 to 516, 12379 core flip-flops, 47 lockups, longest link 23.7 um
    check_chains: PASS
  tree+hold, chains
    check_chains: u_verify_group.u_dec_hdr.u_reader.part_data\[1\]$_DFFE_PP_ is on no chain
    check_chains: chain 5 lists 515 elements against its stated length
    check_chains: chain 5: the netlist leads to element u_verify_group.u_dec_hdr.u_reader.part_data\[1\]$_DFFE_PP_
                  where u_verify_group.u_dec_hdr.u_reader.part_data\[33\]$_DFFE_PP_ is listed
    check_chains: FAIL, 3 faults

  placed, tree, tree+hold and cts
    shift: 24 chains, 580 cycles, 1565 bits checked, 0 wrong, 0 unknown
    run_shift: PASS, 24 chains of 515 to 516 flip-flops
  placed, cut SI
    chain 5 cycle 516: scan_out is x
    shift: 24 chains, 580 cycles, 1565 bits checked, 0 wrong, 65 unknown
    run_shift: FAIL, shift through 24 chains of .../bad/cut_si_placed.v
  tree+hold, cut SI
    chain 17 cycle 525: scan_out is x
    shift: 24 chains, 580 cycles, 1565 bits checked, 0 wrong, 65 unknown
    run_shift: FAIL, shift through 24 chains of .../bad/cut_si_hold.v

  clean project
    XCHECK PASS: 401 samples, no unknown control output
  fault patch
    XCHECK FAIL: 399 of 401 samples had an unknown control output

Every failing run also ended make with an error on its target, and
``tests/final/summary.sh`` counted a missing result file as a failure.

3 Result
========

The table below gives each own check on its good and its bad input.

================  ==========  =========================  ==================
Check             Good input  Good result                Bad input, result
================  ==========  =========================  ==================
check-cells       cts         FAIL, utilization 58.19%   slvt, SLVT 40.25%
                                                         hold, 8.40%
                                                         missing, truncated
check-scan-final  cts         PASS                       chains, 3 faults
check-shift       cts         PASS                       cut SI, 65 unknown
check-xcheck      clean       PASS                       fault patch, 399
                                                         of 401 unknown
================  ==========  =========================  ==================

The cell check has not passed on any input. The tree alone takes the plan's
utilization from 55.95% at placement to 57.69%, because the 1,299 tree
buffers add 303.0 um2 and the 949 dummy loads of the tree 66.5 um2. After
the flow's repair cts reads 58.19%, with 1,426 hold buffers of 104.0 um2
(0.84% of the cell area) and an SLVT share of 0.52%. The plan sizes the
outline for 56% as the high end and states no tolerance, so the check fails
above 56.5%. The floorplan check at placement keeps its own band of 1.5
points around 56%.

Not checked in this run: ``make signoff`` as a whole, ``6_final.odb`` and
``6_final.v``, which the flow has not yet built, the hold buffers that
repair after global routing may add, and the sign-off run itself.
