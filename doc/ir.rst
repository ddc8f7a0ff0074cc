.. ==========================================================================
.. ir.rst  Arbroath-EVL static IR drop report
.. ==========================================================================

=========================================
Arbroath-EVL IR drop report
=========================================

1 Design
========

Arbroath-EVL has one supply, VDD, and one ground, VSS. The grid runs from
the M1 and M2 rails on the cell rows through straps on M5, M6 and M7 to a
mesh on M8 and M9, which carries power only. The M8 and M9 straps are 1.6 um
wide and alternate VDD and VSS every 5 um. The SRAM macros take their
supply on M4 bars, which the M5 straps above them reach. The grid is built
by ``flow/pdn.tcl``.

Each rail is fed from bumps on a 50 um square lattice, with VDD pads
centred at (33.9 + 50i, 18.9 + 50j) um from the block's lower-left corner
and VSS pads offset by 25 um in x and in y. A pad is 20 um square and lies
over two M9 straps of its rail. Over the 143.91 by 228.96 um outline, VDD
has 15 whole pads and VSS has 8, and a pad column of each rail lies within
35 um of the FSE tables on the east edge. *Arbroath-EVL integration
notes*, section 4, gives the pads and straps. Runs up to R13 used an
earlier phase, with VDD at (20 + 50i, 20 + 50j) um and 12 VDD pads.

2 Analysis
==========

Sign-off computes the static drop of each rail on the final database at the
power of the sustained workload run, with the activity that the run gives on
the final netlist. It feeds each rail at three points on each of the two M9
straps under each of that rail's pads. ``make power-sources`` writes these
points into ``signoff/arbroath_evl.power.toml`` from the lattice in
``flow/pdn.tcl``.

The specification allows 3% per rail at 1.25 times the sustained workload's
power. Static drop scales with current, so the limit at the workload's power
is 3% / 1.25 = 2.4%, and sign-off holds each rail to it. The bumps feed the
block with no grid of another level between, so the whole 2.4% belongs to
the block. A top that adds drop of its own between the bumps and the block's
M9 straps must share the limit out between the two levels.

3 Results
=========

The tables below are written by ``make ir-figures RUN=...`` from the folder
of a sign-off run, and the text of this section names the run it describes.

.. include:: ir_figures.rst

In run R13 both rails miss the limit, and the worst drop on each stands at
the supply pins of the FSE table macros on the east edge. Only those macro
terminals exceed 2.4%, and the worst standard cell stays within it. The
earlier phase left no VSS pad column within 48 um of the east edge. With M7
straps of each rail every 5.4 um and the phase of section 1, the grid
rebuilt on R13's routed database read 1.55% on VDD and 2.11% on VSS (run
R16, an estimate), and the closing full pass judges it.

4 Estimates
===========

The macro power in the tables comes from the SRAM models of the kit, which
are typical only, so the macro share of the power and the drop at the macro
pins are estimates. The power that the specification gives for IR analysis
(2.5 mW for each 256x256 macro, 0.6 mW for each 256x32 and 0.3 mW for each
64x21 when active) adds to 10.8 mW for the 10 macros at ``LANES = 2``.
Sign-off analyses the grid at a supply of 0.7 V with the kit's layer
resistances, and the current density of the grid is not judged.
