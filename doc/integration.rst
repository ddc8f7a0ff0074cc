.. ==========================================================================
.. integration.rst  Arbroath-EVL integration notes for the accelerator
.. ==========================================================================

=========================================
Arbroath-EVL integration notes
=========================================

1 Design
========

Arbroath-EVL is the entropy-coder verify loop of one Zstandard compression
engine. It is a flat hard block, ``arbroath_evl``, on ASAP7 at 850 MHz, and
the accelerator holds four instances of it, one for each engine. The block
has one supply pair, two clocks (``clk`` and ``jtag_tck``), two resets, four
AXI4-Stream interfaces, 24 scan chains and a TAP. Its ports, packets and
registers are specified in *Arbroath-EVL interface*, and its test access in
*Arbroath-EVL test description*.

The block is built with ``LANES = 2``, which the specification allows when
the per-lane macros follow the lane count. It therefore holds 10 SRAM
macros where the specification counts 14: three ``fakeram7_256x256`` buffer
regions, two ``fakeram7_256x32`` code tables, two ``fakeram7_256x32``
symbol lists and three ``fakeram7_64x21`` FSE tables.

Figures that come from a run name it. The tables of section 12, which a
script writes from the views, come from run R41, the repairs after release
1.1 and of the BIST stop decision on the outline of section 2, which R36
first laid out. Figures that name run R32, the first full pass of release
1.1 (five RTL cuts, the kit's xp cells), are of that release's outline of
134.46 by 213.84 um, and R41 did not measure them again. Figures that name
an earlier run describe the outline of 143.91 by 228.96 um of releases 1.0
and 1.0.1, and neither R32 nor R41 measured them again.

2 Outline
=========

The outline is a rectangle of 134.784 by 214.38 um with its origin at the
lower-left corner. The core inside it is 132.624 by 212.22 um (1.6:1) with a
margin of 1.08 um on every side. The block is delivered in R0, with the
input streams on the west edge, the output and status streams on the east
edge, and scan, TAP, clock and reset pins on the south edge. The north edge
has no pins.

The block may be placed in R0, MX, MY or R180 at the top, each with its
own origin on the chip's bump lattice (section 10). MX puts the south pins
on the north edge, and MY exchanges the west and east edges.

3 Pins
======

Every signal pin is a rectangle on the outline, on the edge and layer given
in the table below. The pins were placed by the flow next to the logic that
they serve, so their exact positions are those of the abstract, and section
12 gives their spans.

=====  ======================================================  =====  =====
Edge   Ports                                                   Pins   Layer
=====  ======================================================  =====  =====
West   ``s_axis_lit_*`` (39), ``s_axis_seq_*`` (67)            106    M4
East   ``m_axis_out_*`` (291), ``m_axis_sts_*`` (35)           326    M4
South  ``scan_*`` (50), ``jtag_*`` (5), ``clk``, ``rst_n``     57     M5
=====  ======================================================  =====  =====

*Arbroath-EVL plan*, section 7.4, allows M6 on the west and east edges and
M7 on the south edge as well, and the flow used neither. ``clk`` stands at
the centre of the south edge (x = 67.392 um). The ports
``m_axis_sts_tdata[31:30]`` and ``m_axis_sts_tlast`` are constant, as the
status format fixes them, and have no timing arcs.

4 Power
=======

The block has one supply, VDD, and one ground, VSS, with no other rail and
no power switch. Both are pins on M9 only, as straps 1.6 um wide that run
the height of the outline (y = 0 to 214.38 um). Their centres are given in
the table below, in um from the lower-left corner of the outline.

=====  ================================================  ======  ======
Rail   Strap centres, x                                  Straps  Pitch
=====  ================================================  ======  ======
VDD    9.45, 19.45, 29.45 ... 129.45                     13      10 um
VSS    14.45, 24.45, 34.45 ... 124.45                    12      10 um
=====  ================================================  ======  ======

The straps are the block's connection to the bumps. Each rail has 20 um
pads on a 50 um square lattice, with VSS offset from VDD by 25 um in x and
in y. The pads that lie wholly over the outline belong to the block, and
their centres are given in the table below, in um from the lower-left
corner of the outline.

=====  ====================  =================================  ====
Rail   Centres, x            Centres, y                         Pads
=====  ====================  =================================  ====
VDD    24.45, 74.45, 124.45  18.9, 68.9, 118.9, 168.9           12
VSS    49.45, 99.45          43.9, 93.9, 143.9, 193.9           8
=====  ====================  =================================  ====

The straps follow from this phase. The M9 mesh alternates VDD and VSS
every 5 um, and each rail's straps stand 5 um either side of its pad
centres, so the VDD straps lie at 24.45 - 5 = 19.45 um and every 10 um
from there, and the VSS straps at 49.45 - 5 = 44.45 um and every 10 um.
Within the core (x = 1.08 to 133.704 um) VDD's first strap is at 9.45 um
and VSS's at 14.45 um. Every pad therefore lies over two straps of its own
rail, and a strap of the other rail runs under its centre. The M8 mesh
follows the y phase in the same way, with VDD at 3.9 um and VSS at 8.9 um
and each every 10 um. Both meshes run out to the outline, because the east column
of VDD pads reaches 0.746 um past the core.

A VDD pad and its nearest VSS pad stand 35.4 um apart on the diagonal,
with 5 um between their corners in x and in y, so the chip's bump rules
must allow that spacing between pads of different rails. The east column
of VDD pads ends at x = 134.45 um, 0.334 um inside the outline, and the north
row of VSS pads at y = 203.90 um, 10.48 um inside. The phase therefore
holds for this outline only, and a changed outline changes the pad
counts.

The top places the block so that these pads fall on the chip's bumps
(section 10), connects every one of the 20 pads to the straps under it,
and places no other power shape over the outline. The drop figures assume
all 20 pads.

The abstract (section 11) carries the straps given above as its VDD and
VSS pins on M9, and the views check places it at a small top and checks
that two straps of the pad's rail lie under each of the 20 pads
(section 11).

The limit of 3% per rail at 1.25 times the workload's power is 2.4% at
the workload's power, and the whole of it is the block's own. Sign-off
feeds each rail at points on the M9 straps under its pads (*Arbroath-EVL
IR drop report*), so the pad, its cuts down to M9 and everything above
them lie outside the block's figure. This is an integration term. The top
must add no drop between the bumps and the block's M9 straps, or else
share the limit with the block, which must then meet its smaller share.
*Arbroath-EVL IR drop report*, section 5, gives the block's drop on each
rail and what it leaves of the limit for the top.

5 Keep-outs and halos
=====================

The abstract obstructs M1 to M9 over the whole outline, so the top routes
no wire across the block and reaches the pins from outside it. The top
keeps its standard cells 2 um from the outline, the halo that the block
gives its own macros, and keeps its M1 and M2 rails, and any power straps
of its own, off the outline. The east edge carries 326 pins, so the top
should leave a channel along it for their fan-out.

6 Clocks
========

The block has the two clocks given in the table below. ``clk`` is one
port for every mode, and ``jtag_tck`` is asynchronous to it.

============  =======================  =====================================
Port          Period                   Modes
============  =======================  =====================================
``clk``       1.176 ns (850 MHz)       func, mbist
``clk``       10 ns (100 MHz)          scan_shift, scan_capture
``jtag_tck``  40 ns (25 MHz)           all four
============  =======================  =====================================

Each clock has its own tree inside the block. The insertion delay from the
pin to the registers, and the mean arrival at the registers, are given for
both corners in section 12. After the clock tree of run R32, on placement
parasitics (``make cts-report``), the 814 stream port registers sit at
most 57.9 ps from the mean arrival at SS and 51.7 ps at FF, the worst at
``u_ingress.u_lit_skid.ready_q``. On the routed design of R41, sign-off
measures 27.6 ps of skew at the port registers. The port budgets of the mode SDCs
count from the mean arrival, and sign-off times every port register on the
routed design against them. A top that clocks its own registers on these
interfaces at the block's clock pin arrival plus that mean sees the block's
port registers as part of a balanced tree within those offsets. The Liberty models carry the block's tree, so the
top times them with propagated clocks and adds no latency for the block.

7 Resets
========

``rst_n`` and ``jtag_trst_n`` are asynchronous and active low, and each
acts alone as the table below gives. The full rules are in *Arbroath-EVL
interface*, section 7.

===============================  ======================================  ==================================
Affected                         ``rst_n``                               ``jtag_trst_n``
===============================  ======================================  ==================================
Input streams                    ``tready`` low, open packets end        Unaffected
Output and status streams        ``tvalid`` low, open packets end        Unaffected
Blocks in flight                 Dropped, with no report                 Unaffected
Configuration and counters       Reset values                            Unaffected
Memory BIST                      Run aborted, ABORTED set                Run stopped, macros returned,
                                                                         ABORTED cleared
BIST status handshake            Kept, a pending word held               Reset on both sides
TAP registers                    Kept                                    Reset, IDCODE selected
===============================  ======================================  ==================================

``rst_n`` is released inside the block through a two-stage synchronizer,
so it may rise at any time. It is also the AXI4-Stream reset of the
upstream and of the consumer, and the first status word after it is the
reset report. ``jtag_trst_n`` must be pulsed at power-up, because nothing
else initializes the TAP and the status crossing, and it is released while
``jtag_tck`` is idle.

8 Port budgets
==============

The budgets of the specification are given in the table below. Each counts
outside the block from the mean clock arrival at the block's registers, late
for setup and early for hold, as sign-off takes it.

====================================================  ============  ===========  ==========
Ports                                                 Modes         Input, max   Output, max
====================================================  ============  ===========  ==========
``s_axis_*`` and ``m_axis_*``                         func, mbist   530 ps       470 ps
``scan_in``, ``scan_out``                             scan modes    4 ns         4 ns
``jtag_tdi``, ``jtag_tms`` (from the falling edge),   all           16 ns        16 ns
``jtag_tdo``
====================================================  ============  ===========  ==========

Every minimum delay is 0. At a top with ideal clock sources and propagated
clocks, these become input delays of the budget plus the register arrival
and output delays of the budget less it, as the views check applies them.
The TDI and TMS budgets count from the arrival of the falling edge. The
arrivals of the ``.clocks`` views count from the block's clock pin with no
driver, so at a top whose tree drives the pin, the register arrival is the
tree's latency to the pin plus that figure.
In func and mbist the scan ports get the stream budgets, and in the scan
modes the streams keep theirs. ``scan_en`` has the scan budget in the
capture mode and is static in the others, and ``scan_mode`` is static in
each mode. ``rst_n`` must settle within one period of ``clk`` and
``jtag_trst_n`` within half a period of ``jtag_tck``.

9 Test access
=============

The block's TAP is compatible with IEEE 1149.1, with a 4-bit instruction
register that captures ``0101``, a 1-bit BYPASS register and IDCODE
``32'h1EB7_1001``. The chip's TAP daisy-chains the four instances: it
drives ``jtag_tck``, ``jtag_tms`` and ``jtag_trst_n`` of each in parallel,
and connects each ``jtag_tdo`` to the next ``jtag_tdi``. The chain then has
an instruction register of 16 bits, and a data path of 4 bits with all four
in BYPASS. Every instance has the same IDCODE, so the position in the chain
tells them apart. ``jtag_tdo`` is driven low outside the shift states and
has no enable, so the chip enables its own TDO pad only while shifting.
TDI and TMS are sampled on the rising edge and TDO changes on the falling
edge.

Memory BIST is started and read through MBIST_CTRL and MBIST_STATUS in
the mbist mode. The procedure and the status words for pass, fail and
abort are in *Arbroath-EVL test description*, section 3. The four
instances can run BIST together, since each keeps its own controller and
status.

Scan uses 24 chains an instance, 96 for four, with ``scan_en`` and
``scan_mode`` that the instances may share. The chain description is a view
(section 11) and the shift protocol is in *Arbroath-EVL test description*,
section 4.

10 Four instances
=================

The accelerator holds four instances of the block, one for each engine.
They are identical and share the views. Each sits on its own 20 pads, so
the drop of one does not add to another's, and each keeps the whole limit
of section 4. The chip's TAP chains the four TAPs as section 9 gives. The
four draw four times the power of one block (section 13).

10.1 Orientation
----------------

VSS stands half a pitch from VDD in both directions, so the pad lattice of
section 4 is unchanged by a flip about either axis. Each orientation in
the table below keeps the pads on a 50 um chip lattice, with VSS at
(+25, +25) um from VDD, when the block's origin is placed as given there.
The origin is the lower-left corner of the placed outline (the DEF
placement point), and (a, b) is the centre of any VDD bump of the chip.

===========  =====  =========================  =================================
Orientation  DEF    Origin, um                 Pins moved
===========  =====  =========================  =================================
R0           N      (a - 24.45, b - 18.9)      None
MX           FS     (a - 24.45, b - 45.48)     South pins to the north edge
MY           FN     (a - 10.334, b - 18.9)     West and east pins exchanged
R180         S      (a - 10.334, b - 45.48)    Both
===========  =====  =========================  =================================

The flipped offsets are the outline less the outermost pad centres
(134.784 - 124.45 = 10.334 um and 214.38 - 168.9 = 45.48 um). The block is
not rotated by 90 degrees, because that would turn the M9 straps and the
M4 and M5 pins across the preferred directions of their layers.

10.2 Placement step
-------------------

Instances of one orientation stand a multiple of 50 um apart in x and in
y, and mixed orientations shift the step by the difference of their
offsets. The smallest steps are given in the table below, with the gap
between the outlines.

==================================  ==========  =========  ==============================
Neighbours                          Direction   Step, um   Gap, um
==================================  ==========  =========  ==============================
Same orientation                    Across      150        15.22 (65.22 at 200)
R0 west of MY, MX west of R180      Across      164.12     29.33
MY west of R0, R180 west of MX      Across      135.88     1.10
Same orientation                    Up          250        35.62
MX below R0, R180 below MY          Up          226.58     12.20
R0 below MX, MY below R180          Up          223.42     9.04
==================================  ==========  =========  ==============================

Side by side in one orientation, the 326 east pins of one instance face
the 106 west pins of the next, and at 150 um the gap of 15.22 um must
carry the fan-out of both. With MY west of R0 the two west pin edges, with
106 pins each, face each other across 1.10 um. With MX below R0 the two
south pin edges face each other, and with R0 below MX the two north edges,
which have no pins. The area that four instances take is given in the
table below, against 115,580 um2 for four outlines.

=======================  ================  ================  ==========  ==========
Arrangement              Steps, um         Extent, um        Area, um2   Added
=======================  ================  ================  ==========  ==========
Row, one orientation     150               584.78 x 214.38   125,366     8.5%
Row, one orientation     200               734.78 x 214.38   157,523     36.3%
2 x 2, one orientation   150 and 250       284.78 x 464.38   132,248     14.4%
2 x 2, MX below R0       150 and 226.58    284.78 x 440.96   125,578     8.7%
2 x 2, R0 below MX       150 and 223.42    284.78 x 437.80   124,678     7.9%
2 x 2, one orientation   200 and 250       334.78 x 464.38   155,467     34.5%
=======================  ================  ================  ==========  ==========

10.3 Edge bumps
---------------

A chip lattice that continues across the block puts VSS pads across two
of its edges and VDD pads across a third, which are given in the table
below for R0. Every other pad of the chip lattice stays at least 4.67 um
clear of the outline.

=====  ================================================  ================  ================================
Edge   Pad centres, um                                   Span, um          Block's M9 under the pad
=====  ================================================  ================  ================================
West   VSS, x = -0.55, y = -6.1, 43.9, 93.9, 143.9,      x -10.55 to 9.45  West half of the VDD strap at
       193.9                                                               9.45
South  VSS, y = -6.1, x = -0.55, 49.45, 99.45            y -16.1 to 3.9    South ends of the straps, y 0 to
                                                                           3.9
North  VDD, y = 218.9, x = 24.45, 74.45, 124.45          y 208.9 to 228.9  North ends of the straps, y 208.9
                                                                           to 214.38
=====  ================================================  ================  ================================

These are ten pads, since the one at (-0.55, -6.1) lies on both the west
and the south edge. A west pad lies over a VDD strap and a north pad over
VSS straps, and the abstract obstructs M9 over the whole outline, so the
top must leave the ten sites without pads or give those pads no cut to M9
inside the outline. The block's figures count none of them. In the other
orientations they move with the flip. The VSS pads cross the west and
north edges in MX, the east and south edges in MY, and the east and north
edges in R180, and the VDD pads cross the south edge in MX and R180 and
the north edge in MY.

11 Views
========

``make views`` builds the views from the final database into
``build/arbroath_evl/views/``, and then checks them. The views and their
checks are given in the table below.

==============================  ================================================  ==========================================
View                            Content                                           Check
==============================  ================================================  ==========================================
``arbroath_evl.gds``            Final layout, streamed by the flow. Each SRAM     Read by KLayout: one top cell, the
                                is an empty cell of the macro's name at its       outline of the abstract, 10 SRAM cells
                                place, because the kit has no SRAM layout
``arbroath_evl.lef``            Abstract: outline, signal pins, VDD and VSS on    Read by OpenROAD at a small top: pins
                                the M9 straps, M1 to M9 obstructed over the       against the netlist, edges and layers,
                                outline                                           straps under every pad, obstructions,
                                                                                  block placed and supplies joined
``arbroath_evl_slow.lib``,      Timing models at SS and FF, one OpenROAD          Read at the same top, supplies as
``arbroath_evl_fast.lib``       session a corner, from func.sdc without its       ``pg_pin``, every pin related to them;
                                driving cell, with VDD and VSS as ``pg_pin``      OpenSTA times every port against the
                                                                                  budgets, beside sign-off's flat slacks
``arbroath_evl_slow_min.lib``,  The same models with the earliest                 Read with ``read_liberty -min`` for
``arbroath_evl_fast_min.lib``   clock-to-output arcs, for min analysis            hold at the same top
``arbroath_evl_slow.clocks``,   Mean, early and late clock arrival at the         Used by the timing check
``arbroath_evl_fast.clocks``    registers, for the budgets, with the falling
                                edge's early and late arrival apart
``arbroath_evl.v``              Final netlist without taps, fill and decap        Ports against the abstract and models
``arbroath_evl_physical.v``     Final netlist with every cell and supply pin      Present
``arbroath_evl.spef``           Parasitics of the final layout (OpenRCX)          Names the design
``arbroath_evl.chains``         Chain description, traced on the final database   The chain rules on the final database
``arbroath_evl.tap``            TAP registers: instruction length and capture,    Present
                                codes, data register lengths and Capture-DR
                                values, written from the TAP's RTL
``func_slow.sdc`` and the       Constraints of each mode at sign-off's slow,      Read alone by OpenSTA on the netlist;
other 11 mode SDCs              typical and fast corner, with each port delay     every port delay against sign-off's
                                as a plain number
==============================  ================================================  ==========================================

A release carries the text views in ``views/``: the abstract, the four
timing models, both ``.clocks`` views, the chain and TAP descriptions and
the twelve mode SDCs. ``make release-views`` copies them there from the
build, and sign-off's rebuilt check compares each committed view with the
one that ``make signoff`` builds before its sign-off run (timing models
within 1% or 0.5 ps, the rest equal). The GDS, the SPEF and both netlists
(11.6 and 21.1 MB in run R30) are build products of ``make views`` only.
Each generated view says in its first lines that it is generated and by
which script, and holds no date or build path.

``flow/mode_sdc.tcl`` writes one mode SDC for each of the four modes and
sign-off's three corners, named by mode and corner (``func_slow.sdc``,
``func_typical.sdc``, ``func_fast.sdc``, ``mbist_slow.sdc`` and so on). Each
is the committed SDC of its mode with the same clocks, case analysis,
derates, drivers, loads and exceptions. The committed SDCs place every port
budget on the clock arrival at the register nearest the mean arrival, by
procedures of the sign-off tool that they source. The delivered files hold
the result instead, as plain numbers in ps that count from the clock edge at
the clock port, for a timer with propagated clocks. An input delay is the
budget plus the derated arrival at that register, and an output delay is
the budget less it, late for ``-max`` and early for ``-min``. The falling
edge's arrival serves the TDI and TMS budgets. So the files read in any SDC
reader on their own, and time the block on its netlist and parasitics with
the budgets that sign-off timed.

The generator repeats sign-off's timing session at each corner, one session
a mode and corner, on parasitics that it extracts with the kit's via
resistance, as sign-off does. The delivered SPEF has no via resistance, so
on it the block's own clock arrivals differ slightly from those that the
port delays hold. A top that times the block through its models uses the
arrival in the ``.clocks`` views instead (section 8).

The timing models are written by ``write_timing_model``, which sets the
5% derates of the SDC aside while it computes the arcs and keeps one delay
table for each arc, from the latest path. It also times the outputs
without their load while it keeps the parasitics reduced with it, so its
clock-to-output tables count the 10 fF twice. ``flow/model_arcs.tcl``
therefore computes the inputs' setup and hold constraints again from the
derated paths of the same session, and measures the latest and earliest
derated arrival at every output. ``liberty_pg.py`` puts the constraints
into the models and moves each clock-to-output table to pass through the
measured arrival at 10 fF, keeping the written table's slope. OpenSTA
keeps only the first of two timing groups between the same pins, so the
earliest arcs are given in the min models, which a top reads with
``read_liberty -min`` beside the models read with ``-max``.

The clock pins are characterized with an ideal transition and no driver.
The top's own tree drives ``clk`` and ``jtag_tck``, and the top times that
last buffer itself. Sign-off's ``BUFx2`` on the clock pins, left in, would
add 17 to 23 ps at SS to the models' clock tree and to every
clock-to-output arc, and the top would read output hold and input setup
that much better than the chip. The data inputs' constraints are single
values, and ``model_arcs.tcl`` measures them with each input driven by the
``BUFx2`` that the SDCs name, so that the block's first stages see that
driver's slew on the block's own net. The driver's own delay, read at the
first load of each input's path, is taken off again, since the top drives
the data inputs with a ``BUFx2`` and times it itself. A top whose drivers
give a slower edge than a ``BUFx2`` on these nets reads the inputs'
setup a little better than they are.

Section 12 gives each port's slack on the models beside sign-off's flat
run. In run R41 inputs read up to 5.3 ps better on a model than flat at
SS and up to 2.4 ps at FF. Most of this is the clock pin's ``BUFx2`` in
sign-off's flat run, whose 5% derates spread the late arrival, from which
the budgets count, and the early capture apart (about 4.5 ps at SS in run
R21v). Measured at a slew of 0, before the driver was added to the
measurement, inputs read 2.9 to 10.2 ps better for setup at SS in run
R37, more the larger the input's net inside the block. ``jtag_tdo`` reads
a few ps worse for setup and better for hold at SS, because that
``BUFx2`` delays the rising edge of ``jtag_tck``, from which the budget
counts, more than the falling edge that launches TDO. At the top, the
top's own tree sets both spreads. In run R41 the inputs of
``s_axis_seq_*`` read worse for hold on a model than flat instead, by up to
12.0 ps at SS and 8.4 ps at FF.

The views check fails on a missing or unrelated pin, on a port with no
arc, on a port whose model slack misses its budget, and on a port whose
model slack reads more than 10 ps better than sign-off's flat slack, for
setup and hold at inputs and outputs alike.

For the mode SDCs, the check loads each of sign-off's timing sessions again
from sign-off's own layout, parasitics and constraints as read, and first
confirms that the arrival at every reference pin equals sign-off's record
within 0.01 ps. OpenSTA then reads each delivered file alone on the
delivered netlist. The check fails on a file that cannot be read so, on a
delay from a reference pin, and on a port delay of either side that the
other lacks or that differs from sign-off's by more than 0.01 ps.

12 Figures of the views
=======================

.. include:: views_figures.rst

13 Estimates
============

The SRAM views of the kit are typical only. Every timing figure that
involves a macro carries a 10% derate and is an estimate, and so are the
macro power and the drop at the macro pins. The GDS holds no SRAM layout,
so the macros must be merged in by name at the top. The power of one block
at the workload's activity is given in *Arbroath-EVL IR drop report*,
section 4 (sign-off's figure, an estimate for the same reason), and four
instances draw four times that. The cell counts of
the specification are estimates, and the block holds 93,371 standard cells
without taps, fill and decap in run R41 (95,086 in run R29).
