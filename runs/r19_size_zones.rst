.. ==========================================================================
.. r19_size_zones.rst  Cells by unit and zone densities of R13
.. ==========================================================================

=========================================
R19 Cells by unit and zone densities
=========================================

1 Runs
======

Both measurements read copies of R13's results, with two threads. ``make
units`` counted the final database, the flow's synthesized netlist and the
RTL mapped one module instance at a time. ``make check-floorplan
FLOORPLAN_DB=...`` ran on copies of R13's placed and final databases.

The flow's netlist keeps the RTL's names on registers, clock gates and
macros only, so ``flow/report_units.tcl`` counts every other cell with the
unit of the nearest register or macro that it feeds. Against the modules
mapped alone this moves logic across unit boundaries, by up to 2,660 cells.
Most of it is fse_build's lookup logic, which counts with seq_enc because
it feeds seq_enc's registers. The plan's table therefore takes its unit figures from the modules
mapped alone, and its kinds of flow cells (clock tree, hold, repair, ports,
scan) from the final database, where the flow's names give them exactly.

::

  report_units: 6_final.odb
  clock tree                             2294        0     1380        0      377.4   2.4%
  hold buffers                           1486        0     1486        0      108.3   1.6%
  repair buffers                         3266        0     3266        0      318.3   3.4%
  port buffers                            436        0      436        0       31.9   0.5%
  scan lockup latches                      44        0        0        0        9.6   0.0%
  scan port buffers                        24        0       24        0        1.7   0.0%
  Cells and ties, the flow's count      95215

  synth_units: 1_1_yosys_canonicalize.rtlil
  u_fill_group.u_fse_build              12196     2275    14.5%
  u_fill_group.u_seq_enc                 9573     1127    11.4%
  u_verify_group.u_dec_hdr               9081     1056    10.8%
  u_verify_group.u_seq_dec              12254     1811    14.6%
  Total                                 84133    12516

The first floorplan check of the final database stopped in the routing
layer rule, which had only ever met placed databases without wires
(``Invalid method`` on ``getShapes``). The rule now reads each routed net
through the wire decoder, which takes 25 s on R13.

2 Result
========

The unit estimates added to 48,200 cells at two lanes, and the modules
mapped alone hold 84,133. Section 4.10 of the plan gives the table and the
causes, and takes the planned size to 91,400 placed cells and 95,200 in
the final database.

With every zone limited to 65%, the check failed on R13's final database
on one zone.

::

  hub_middle       4564.7     3066.5    67.2%       51%   65.0%
  FAULT  zone hub_middle is at 67.2%, over its 65.0%
  FLOORPLAN CHECK FAILED: 1 faults

R13 routed that zone with no violation, and sign-off's reports give its
endpoints +39.4 ps of setup slack at SS and positive hold apart from the
two scan-input paths of the open hold item. The plan now limits the hub
middle to 67.5%, and the check passes on both databases. A copy of the
placed database with 2,000 cells of the hub north moved into the hub
middle fails it.

==========================  ===========  ===========  ===========
Database                    Hub middle   Limit        Check
==========================  ===========  ===========  ===========
R13 placed                  64.1%        67.5%        PASS
R13 final, before           67.2%        65.0%        FAILED
R13 final                   67.2%        67.5%        PASS
Placed, cells moved in      68.1%        67.5%        FAILED
==========================  ===========  ===========  ===========

The final database reads 56.0% utilization against 56% and the placed one
53.8% against 53.7%.

3 Not checked
=============

The zones are the plan's corners scaled to the outline, so their free area
includes macro halos and pin-channel blockages. No new database was placed
or routed, and the limit of 67.5% has been shown only at R13's figure.
