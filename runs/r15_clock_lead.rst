.. ==========================================================================
.. r15_clock_lead.rst  Macro clock lead at FF, clock tree stage
.. ==========================================================================

=========================================
R15 Macro clock lead
=========================================

1 Run
=====

The clock tree stage was run again on R13's placed database
(``3_place.odb`` and ``3_place.sdc``, copied into a build folder of its
own, ``/var/cache/arbroath-evl/lead-build/arbroath_evl``) with the tree
scripts of commit 28f0d68. Only the ORFS steps ``do-4_1_cts`` and
``do-4_cts`` ran, with the Makefile's clock-tree settings (both corners,
10 ps margins), followed by the two sessions of ``flow/report_cts.tcl``.
The tree builder's result is the same as R13's (1,322 buffers and 13 delay
buffers), so every difference below comes from the balance, the taps and
the repair after them. The stage took 16 minutes on three threads (R13:
7.3 minutes on 12).

2 Diagnosis
===========

In R13 only region 2 met the 36 ps lead at FF. The table below gives,
from R13's tree at FF, where each macro was tapped, the length of the tap
wire to the macro's own ``BUFx4``, the late arrival at the tap and at the
macro pin, and the earliest driving register (early arrival).

==================  ==========================  =====  ======  ======  ========  =====
Macro               Tap net                     Wire   Tap     Pin     Register  Lead
==================  ==========================  =====  ======  ======  ========  =====
Region 0            CTS delay net above the     196    70.1    288.0   269.2     -18.8
                    free branch's start
Region 1            same                        205    70.1    291.0   269.2     -21.9
Region 2            free branch, level 0        86     129.4   197.0   269.2     +72.2
Code table 0        fill branch, level 0        34     186.8   235.1   264.0     +28.8
Code table 1        fill branch, level 0        14     186.8   231.9   264.0     +32.1
Symbol list 0       verify branch, level 0      147    188.0   312.0   277.8     -34.2
Symbol list 1       verify branch, level 0      124    188.0   309.9   277.8     -32.1
FSE table 0         verify branch, level 0      72     188.0   254.8   277.8     +23.0
FSE table 1         verify branch, level 0      59     188.0   253.8   277.5     +23.7
FSE table 2         verify branch, level 0      46     188.0   251.6   274.3     +22.7
==================  ==========================  =====  ======  ======  ========  =====

Wire is in um and the other columns in ps. Four causes add up:

- The tree's own buffer drove the whole tap wire, and the ``BUFx4`` at its
  end took a slow edge. Wire and ``BUFx4`` together cost 48 ps on the code
  tables' 34 um and 124 ps on the first symbol list's 147 um at FF.
- The long wires loaded the verify branch's first buffer, and made the
  verify branch 30 ps deeper at SS (271.5 ps, against 241.3 ps without
  them), which the balance passed on to every branch.
- The taps were chosen for 85 ps at SS, late against late, with clock wires
  estimated at M5. The tree report compares the register's early arrival
  with the macro's late one (5% each way) and reads clock wires with the
  platform's values, which have 2.7 times M5's resistance.
- Regions 0 and 1 hung from a CTS delay net above the free branch's
  start. The balance then fed that start from its own root buffer through
  five chain buffers, so the regions' taps had been chosen against a
  register path that no longer existed.

The symbol lists were short even at the verify gate. From the gate's
output (180 ps at FF) a chain of ``BUFx12`` cells reaches a pin 146 um
away in about 120 ps, while the earliest registers that drive the lists
(the BIST address registers) arrive at 263 ps. A tap chain is no faster
than the registers' own tree, so no tap below the verify gate could lead
them by 36 ps.

3 Change
========

Three changes to the tree scripts follow from this.

- Every tap is a chain of ``BUFx12`` cells: one at the tap, one beside the
  macro's pin, and one every 50 um between them. The tree sees a single
  buffer input.
- The taps are made after the balance, against the registers' final
  arrivals. Each macro takes the latest pin of its own branch that meets
  42 ps at FF (``EVL_MACRO_LEAD_FF_PS``: 36 ps and 6 ps for legalization and
  repair), measured with the report's wire values. Since only both corners
  are loaded, the late arrival at FF is taken as the early one times
  1.05 / 0.95.
- A chain of five ``BUFx4`` right below the verify gate
  (``EVL_GATE_DELAY``) holds the verify registers back by 126 ps at SS, and
  the verify macros are tapped above it. The balance delays the other
  branches by as much.

4 Results
=========

The table below gives the lead of each macro from ``flow/report_cts.tcl``
(earliest driving register, early, against the macro pin, late), before
(R13) and after the change.

==================  ========  ========  ========  ========
Macro               R13 SS    R13 FF    R15 SS    R15 FF
==================  ========  ========  ========  ========
Region 0            +15.7     -18.8     +88.7     +38.1
Region 1            +12.2     -21.9     +91.5     +40.4
Region 2            +110.4    +72.2     +74.6     +39.7
Code table 0        +39.3     +28.8     +59.8     +38.5
Code table 1        +42.6     +32.1     +67.9     +45.1
Symbol list 0       -10.9     -34.2     +116.7    +48.3
Symbol list 1       -8.5      -32.1     +101.4    +42.4
FSE table 0         +36.9     +23.0     +83.9     +41.5
FSE table 1         +37.6     +23.7     +89.9     +46.9
FSE table 2         +37.5     +22.7     +81.3     +43.5
==================  ========  ========  ========  ========

Every macro now leads its registers by 38.1 to 48.3 ps at FF, against
36 ps required. The leads came out 2 to 5 ps below the taps' own estimate
(``macro_clock.rpt``), after legalization and repair, which the 6 ps margin
covered with 2.1 ps to spare on region 0. Code table 0 is tapped at its
gate's output, the earliest point of the fill branch, and the flow warns
that it stays 1.1 ps short of the 42 ps target there (FLW-0919).

The other figures of the stage are given below. Setup and hold are the
flow's own, with both corners loaded and clock wires at M5.

====================================  ==============  ==============
Figure                                R13             R15
====================================  ==============  ==============
Mean register arrival, SS / FF, ps    455.4 / 302.4   543.9 / 353.9
Spread of registers, SS / FF, ps      209.7 / 155.8   209.8 / 131.7
Worst port register, SS / FF, ps      +17.6 / -13.3   -14.8 / -13.7
Setup before repair, ps               -81.7           -124.4
Setup after repair, ps                +10.5           +4.2
Hold after repair, ps                 +9.1            +5.4
Hold buffers                          1,395           1,755
Hold buffer area, share of cells      0.83%           1.04%
====================================  ==============  ==============

The delay below the verify gate and the balance that follows it put every
register 88 ps later at SS and 52 ps later at FF. The uncommon part of the
tree grew with it and carries more derate, and the repair added 360 more
hold buffers than in R13 (1.04% of the cell area, against 8% allowed). The repair
closed setup to +4.2 ps, short of its 10 ps margin.

The table below gives the worst setup slack into each macro (paths to its
inputs) and out of it (paths from its clock pin) at SS, and the worst hold
slack into it at FF. Each corner was loaded alone, with the report's wire
values, so the figures differ from the flow's own.

==================  ==========  ==========  ==========  ==========  ==========  ==========
Macro               Into, R13   Into, R15   Out, R13    Out, R15    Hold, R13   Hold, R15
==================  ==========  ==========  ==========  ==========  ==========  ==========
Region 0            +171.8      +92.5       +435.7      +513.0      +30.8       +90.1
Region 1            +149.6      +64.7       +532.1      +634.1      +8.3        +86.5
Region 2            +178.6      +196.6      +645.8      +614.3      +84.2       +54.1
Code table 0        +13.0       +15.3       +656.1      +650.8      +51.0       +55.4
Code table 1        +56.1       +25.4       +670.1      +700.4      +75.1       +82.5
Symbol list 0       +32.1       +12.2       +480.7      +619.1      +22.5       +94.1
Symbol list 1       +258.1      +143.3      +577.2      +697.9      +32.7       +98.4
FSE table 0         +9.0        -4.9        +719.4      +771.7      +55.4       +72.1
FSE table 1         +14.0       +6.9        +738.6      +796.2      +48.4       +79.3
FSE table 2         +13.5       +16.2       +709.4      +762.6      +49.9       +77.6
==================  ==========  ==========  ==========  ==========  ==========  ==========

The read paths gain what the write paths lose, but they had hundreds of
picoseconds to spare. The paths into the FSE tables, which carry the
sequence decoder's three-cycle loop, are the ones that bind. In this
session the worst setup slack of the design fell from +9.0 ps (R13) to
-4.9 ps, on FSE table 0. In R13 the routed design gained about 8 ps over
the clock-tree stage, so the next full pass must show whether that is
enough. Hold into the macros at FF rose from
+8.3 ps at least (R13) to +54.1 ps. The worst hold slack of the whole design
in these sessions was -27.3 ps in R13 and -16.8 ps in R15, on paths that the
flow's repair with M5 clock wires had closed.

The chains also sharpen the clock at the macros. In the same session at SS
the slew at the macro clock pins fell from 65 to 72 ps (R13) to 28 to 29 ps,
and the worst slew at a tap chain's input is 39 ps. In R13 the input of
region 1's ``BUFx4``, at the end of its 205 um wire, saw 481 ps.

5 Not checked
=============

The leads are estimates on placement parasitics, and the macros' timing
views are typical only. The tree was not routed, and neither global route,
detailed route nor sign-off ran on it, so the leads, the hold-buffer count
and the setup into the macros after routing are still to be measured in
the next full pass.

6 Decision
==========

The tap chains are not taken into the flow. They meet the lead at every
macro, but the five buffers below the verify gate put every register
88 ps later at SS, the repair after the tree reached only +4.2 ps of its
10 ps setup margin, setup into FSE table 0 read -4.9 ps in the report's
session, and 360 more hold buffers were needed. The plan's review of the
change asked for a setup budget into the FSE tables, a derivation of the
delay chain and the insertion delay before it is used. The flow keeps the
tree of R13, whose routed timing meets setup and hold at every macro pin
with hold repaired at FF, and the plan states the lead on that basis.
