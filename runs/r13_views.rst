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

Writing every view took about 8 minutes, most of it in the extraction and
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
lines below are from its log.

::

  place_top: 489 netlist ports, 489 abstract pins, 489 and 489 model pins
  place_top: 57 pin shapes on the south edge, M5
  place_top: 326 pin shapes on the east edge, M4
  place_top: 106 pin shapes on the west edge, M4
  place_top: VDD has 14 M9 straps, 12 pads of the lattice checked
  place_top: VSS has 14 M9 straps, 8 pads of the lattice checked
  check_chains: 24 chains of 512 to 513, 12301 core flip-flops, 44 lockups, longest link 24.7 um
  check_gds: top arbroath_evl, 143.910 x 228.960 um, 146 cells
  time_top: model minus sign-off, input setup: 30 ports, -67.8 to +50.2 ps, median +35.1 ps
  time_top: model minus sign-off, input hold: 130 ports, +17.8 to +29.3 ps, median +27.1 ps
  time_top: model minus sign-off, output setup: 348 ports, -20.1 to +12.1 ps, median -1.4 ps
  time_top: model minus sign-off, output hold: 348 ports, +41.9 to +295.7 ps, median +65.3 ps
  time_top: FAIL, 161 faults
  VIEWS FAIL, 2 faults

The two faults are the timing steps at SS and at FF. The abstract, the
netlists, the chain description and the GDS pass. Every port meets its
budget on the models, with 89.3 ps of setup and 23.5 ps of hold left at SS
and 323.6 ps and 12.6 ps at FF. The models read better than sign-off's
flat timing, however, at 159 port checks of the inputs at each corner and
2 of the outputs at SS. The figures by port group are in the integration
notes, section 11, which ``flow/view_figures.py`` writes from this check.

4 Cause
=======

A model written once with the SDC's derates and once with them set to 1.0
in the same session was the same file, so ``write_timing_model`` takes no
derate into the arcs. For hold at the outputs the single table of each
arc adds the difference between the latest and the earliest path, up to
295.7 ps on ``s_axis_lit_tready``. The derates do not explain the whole of
the inputs' setup difference: on ``s_axis_lit_tvalid`` the flat paths with
no derate give a setup constraint of -19.3 ps at the clock pin, and the
model holds -54.2 ps.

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
  place_top: FAIL, 1 faults
  time_top: s_axis_lit_tdata[5] has no setup arc in the SS model
  time_top: s_axis_lit_tdata[5] has no hold arc in the SS model
  time_top: FAIL, 162 faults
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
