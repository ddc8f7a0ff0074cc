.. ==========================================================================
.. r13_views.rst  Hand-off views of R13's final database and their check
.. ==========================================================================

=========================================
R13v Hand-off views and their check
=========================================

1 Runs
======

The views were written with ``make view-files`` from the final database and
GDS of the second full pass (R13), which were read in place, and checked
with ``tests/views/run.sh`` against R13's sign-off folder. ``make
check-views`` ran the same check once through make. The commands were the
ones below, on two cores.

::

  make -k view-files NUM_CORES=2 VIEWS_DB=.../6_final.odb VIEWS_GDS=.../6_final.gds
  make check-views NUM_CORES=2 VIEWS_DB=... VIEWS_GDS=... VIEWS_SIGNOFF=.../signoff/full

Writing every view took about 10 minutes, most of it in the extraction and
in reading the SPEF once for each model. The check took 21 s.

2 Changes from R11
==================

The views of R11 were changed as given in the table below.

=================================  ================================  ==================================
View                               R11                               R13v
=================================  ================================  ==================================
Abstract obstructions              Up to the last shape, 0.79 um     Whole outline, M1 to M9
                                   short of the north edge
Model supplies                     VDD and VSS as plain inputs       ``pg_pin``, every signal pin
                                                                     related to them
                                                                     (``flow/liberty_pg.py``)
Model area                         22,117.611, no semicolon          Outline, 32,949.634 um2
Clock arrival for the budgets      None                              ``.clocks`` view at each corner
Netlist with physical cells        None                              ``arbroath_evl_physical.v``
Chain description                  The placed design's, from the     Traced on the final database
                                   stitch                            (``flow/chains.tcl``)
Read-back check                    None                              ``tests/views/run.sh``
=================================  ================================  ==================================

3 Results
=========

The check placed the block once at a 183.91 by 268.96 um top, in R0 at
(20.016, 20.016) um, with its supplies joined by ``global_connect``. The
lines below are from its log on the final models.

::

  place_top: 489 netlist ports, 489 abstract pins, 489 and 489 model pins
  place_top: 57 pin shapes on the south edge, M5
  place_top: 326 pin shapes on the east edge, M4
  place_top: 106 pin shapes on the west edge, M4
  place_top: VDD has 14 M9 straps, 12 pads of the lattice checked
  place_top: VSS has 14 M9 straps, 8 pads of the lattice checked
  check_chains: 24 chains of 512 to 513, 12301 core flip-flops, 44 lockups, longest link 24.7 um
  check_gds: top arbroath_evl, 143.910 x 228.960 um, 146 cells
  time_top: model minus sign-off, input setup: 30 ports, -103.9 to +17.9 ps, median +11.8 ps
  time_top: model minus sign-off, input hold: 130 ports, -2.9 to +10.4 ps, median +3.0 ps
  time_top: SS worst setup 46.5 ps, worst hold 3.3 ps at the ports
  time_top: FAIL, 23 faults
  time_top: model minus sign-off, input setup: 30 ports, +1.4 to +5.9 ps, median +4.2 ps
  time_top: model minus sign-off, input hold: 130 ports, -0.4 to +6.0 ps, median +0.9 ps
  time_top: FF worst setup 298.8 ps, worst hold -1.0 ps at the ports
  time_top: the budgets miss hold by 1.0 ps
  VIEWS FAIL, 2 faults

The abstract, the netlists, the chain description and the GDS pass. At FF
the model misses hold by 1.0 ps at the scan input that misses it by 0.9 ps
in sign-off's flat run, which is a miss of the block and not of the view.
At SS 22 checks of the scan inputs and the setup of ``s_axis_lit_tready``
read 10.3 to 17.9 ps better on the model than flat. The figures by port
group are in the integration notes, section 12, which
``flow/view_figures.py`` writes from this check.

4 Cause and fix
===============

The first models read the inputs up to 50.2 ps better for setup and
29.3 ps for hold at SS than flat timing. A model written once with the
SDC's derates and once with them set to 1.0 in the same session was the
same file, and ``write_timing_model`` moves the derates aside while it
computes the arcs. On ``s_axis_lit_tvalid`` its falling setup constraint
was -19.3 ps, the figure of the flat path with no derate, against 13.9 ps
with the derates.

``flow/model_arcs.tcl`` now computes every setup and hold constraint of a
clocked input again in the model's session, from the derated paths with
the input launched at 0 and no uncertainty: setup is the period less the
setup slack, hold the hold slack negated. ``liberty_pg.py`` writes the 528
constraints of each corner into the model. A first version took the
capture clock's delay from the path end, which matched at SS but left hold
at FF 15.1 ps better than flat on ``s_axis_lit_tdata[31]``. The
differences of the inputs before and after are given in the table below,
in ps, model less sign-off.

======  ======  =================  =================
Corner  Check   Written, largest   Derated, largest
======  ======  =================  =================
SS      setup   +50.2              +17.9
SS      hold    +29.3              +10.4
FF      setup   +27.7              +5.9
FF      hold    +18.1              +6.0
======  ======  =================  =================

The remaining differences at SS grow with the port's capacitance, from
about +8 ps on the stream inputs of 1 fF to +18 ps on scan inputs of 8 to
11 fF. The models take ideal transitions at the inputs, so that no driver
is counted into the arcs, while sign-off drives each port with a
``BUFx2``. The scan inputs of R13 reach their chains with no buffer, which
commit c6500fa adds. The one input that reads 103.9 ps worse,
``m_axis_out_tready``, stands in sign-off's list only at endpoints where it
is the worst start, and its own worst endpoint is not among them, so the
flat figure comes from a lesser path.

Hold at the outputs reads 41.9 to 295.7 ps better on the model at SS,
because each clock-to-output arc has one table from the latest path. It
is reported and left to the top.

The budgets at the top take sign-off's reference for the mean arrival late
for setup and early for hold, on inputs and outputs alike, as the flat
paths show. With the mean, or the early arrival, in their place for the
outputs, their setup read 25 to 50 ps worse than flat. With propagated
clocks off, OpenSTA took the model's tree out of every arc.

5 Bad input
===========

The check was run once on a copy of the views whose SS model had lost the
pin ``s_axis_lit_tdata[5]``. It failed with the lines below.

::

  place_top: the slow model has no pin s_axis_lit_tdata[5]
  place_top: FAIL, 1 fault
  time_top: s_axis_lit_tdata[5] has no setup arc in the SS model
  time_top: s_axis_lit_tdata[5] has no hold arc in the SS model
  time_top: FAIL, 25 faults
  VIEWS FAIL, 3 faults

The raw models of ``write_timing_model``, before ``liberty_pg.py``, failed
as well, on their supply pins.

6 Not checked
=============

The models of the closing run have not been written. The GDS was read for
its outline and cells only, and no top has been routed to the abstract.
The SPEF and the physical netlist are checked only for being present and
naming the design. The mode SDCs need the sign-off tool's procedures,
which they source.
