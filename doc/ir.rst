.. ==========================================================================
.. ir.rst  Arbroath-EVL static IR drop report
.. ==========================================================================

=========================================
Arbroath-EVL IR drop report
=========================================

1 Design
========

Arbroath-EVL has one supply, VDD, and one ground, VSS. The grid runs from
the M1 and M2 rails on the cell rows through a via stack to straps on M5,
M6 and M7, and from there to a mesh on M8 and M9, which carries power
only. Each rail has an M5, an M6 and an M7 strap every 5.4 um. The M8 and
M9 straps are 1.6 um wide and alternate VDD and VSS every 5 um. The SRAM
macros take their supply on M4 bars, which the M5 straps above them reach.
The macros under 20 um wide (256x32 and 64x21) get M5 straps of their own,
each rail every 1.08 um, joined to the M6 straps. The grid is built by
``flow/pdn.tcl``. After run R21 the M8 and M9 straps were run out to
the outline, where in R21 they ended at the core.

2 Bumps and pads
================

Each rail is fed from bumps over the block. Its pads are squares on a
square lattice, and the VSS lattice is offset from the VDD lattice by half
a pitch in x and in y. A pad lies over two M9 straps of its own rail, and
the block owns the pads that lie wholly over its outline. *Arbroath-EVL
integration notes*, section 4, gives the pads and straps that the top
must connect.

.. include:: ir_figures.rst
   :start-after: .. part pads
   :end-before: .. end pads

Sign-off feeds each rail at three points on each of the two M9 straps
under each of its pads, 8 um apart along the strap. ``make power-sources``
writes these points into ``signoff/arbroath_evl.power.toml`` from the
lattice in ``flow/pdn.tcl``.

3 Analysis and limit
====================

Sign-off computes the static drop of each rail on the final database. The
current of each cell follows from its power at the typical corner, with
the activity of the sustained workload run on the final netlist and the
extracted parasitics. Each rail is held at its ideal voltage at the feed
points, and the layer and via resistances are the kit's.

The specification allows 3% per rail at 1.25 times the sustained
workload's power. The grid is a fixed resistive network, so the drop
scales linearly with current, and the drop at 1.25 times the power is 1.25
times the drop at the workload's. The limit at the workload's power is
therefore 3% / 1.25 = 2.4%, which sign-off holds each rail to. The tables
give every drop at both powers.

The tables and maps of sections 2 and 4 to 7 are written by ``make
ir-report RUN=... SIGNOFF_DIR=...`` from the folder of one sign-off run,
with the DEF of the run's final database (``IR_DEF``). The generator takes
the DEF only from the sign-off folder or from beside the database whose
hash the run recorded, and stops on a missing file, an empty file or a line
that it cannot parse. The tables and maps below give the figures of run
R41, on the outline of 134.784 by 214.38 um.

4 Power
=======

The specification gives the macro power for IR analysis as 2.5 mW for each
256x256 macro, 0.6 mW for each 256x32 and 0.3 mW for each 64x21 when
active. These figures stand in ``[power.macro_mw]`` of the sign-off limits,
and sign-off adds them to the Liberty power of every macro. With
``LANES = 2`` the block has 10 macros (three 256x256, four 256x32 and three
64x21), so 10.8 mW is added in all.

.. include:: ir_figures.rst
   :start-after: .. part power
   :end-before: .. end power

5 Drop by rail
==============

.. include:: ir_figures.rst
   :start-after: .. part drop
   :end-before: .. end drop

The drop of each rail over the outline is shown in the two maps below.

.. include:: ir_figures.rst
   :start-after: .. part maps
   :end-before: .. end maps

In run R41 both rails meet the limit, VSS with the smaller margin (1.5 mV
left at 1.25 times the power, against 2.4 mV in R29). Both are worst at
the FSE table macros on the east edge, where the three tables draw their
power from a strip 5.5 um wide. The nearest VSS pad column stands 35.3 um
from the east edge, against 10.3 um for VDD, and VSS has two pad columns
against VDD's three. A phase that put a VSS column at the east edge would
move the margin to VDD.

6 Worst cells and macro pins
============================

.. include:: ir_figures.rst
   :start-after: .. part worst
   :end-before: .. end worst

In run R41 the worst cells of VDD stand by a clock buffer of the macros
(``macro_clock_buffer_6``) at the north edge of the hub, and those of VSS
at the row ends beside the FSE tables. Tap and filler cells are listed with the others, because their
terminals sit on the same rails.

7 Drop by grid level
====================

``flow/ir_levels.py`` splits the drop at a point by grid level. It rebuilds
the solver's network from the current of every segment that sign-off
writes, with the layer resistances of the run and the strap widths and via
cuts of its DEF, and follows the path of least drop from a feed point. The
model shares the cuts of a via layer evenly, so at a cell the M1 and M2
rails are given what the solver reports beyond the levels above them. A
macro's drop is taken at its best-fed M4 pin, since sign-off joins the
pins into one terminal.

.. include:: ir_figures.rst
   :start-after: .. part levels
   :end-before: .. end levels

In run R41 M5 and M6 are the largest levels at the worst VDD macro, and M6
and the M1 and M2 rails at the worst VSS macro. At the worst VSS cell the
via stack from M5 to M2 and the M1 and M2 rails take about three quarters
of the drop. At the worst VDD cell, at the north edge, they take about two
fifths, and the pad, the M8 and M9 mesh and the M7 straps take most of the
rest.

8 Estimates and the block's share
=================================

The SRAM Liberty views of the kit are typical only, and the powers that
sign-off adds to them are the specification's estimates. The macro power,
the drop at every macro terminal, the macro columns of section 7 and the
worst figure of each rail, which stands at a macro, are therefore
estimates. Sign-off adds the macro figures to all 10 macros at once.

The drop is computed with each rail held ideal at the block's feed points.
When the top adds no drop between the bumps and the block's M9 straps, the
whole limit (2.4% at the workload's power, 3% at 1.25 times) is the
block's. A top that adds drop of its own, in a redistribution layer or
straps above the block, must share the limit out with the block, since the
two drops add. Its share at 1.25 times the power is at most the drop left
in the table of section 5.

The percentages are of the 0.7 V supply of the typical corner at which the
power is computed. The current density of the grid is not judged, and
dynamic drop is not analysed.
