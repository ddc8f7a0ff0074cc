.. ==========================================================================
.. r09_clock_tree.rst  First clock tree and the trials after it
.. ==========================================================================

=========================================
R09 Clock tree
=========================================

1 Run
=====

The tree was built on the placed database of the continuous-integration run
of commit dc4061d (R05's RTL and floorplan) with the settings of commit
99fb6e5. The tree builder ran with BUFx12 only and clock wires estimated at
M5, with the ten macro clock pins held back. Each macro clock pin was then
given a BUFx4 of its own beside the pin, fed from the tree net whose
arrival put the pin 85 ps ahead of the registers that drive the macro at
SS, and setup and hold were repaired with both corners loaded. The stage
took 9.5 minutes on eight threads.

::

  [INFO CTS-0011]  Clock net "clk" for macros has 4 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 2432 sinks.
  [INFO CTS-0010]  Clock net "u_verify_gate.gated_clk" has 3748 sinks.
  [INFO CTS-0010]  Clock net "fill_clk" has 5248 sinks.
  [INFO RSZ-0032] Inserted 1426 hold buffers.
  worst slack max 12.48
  worst slack min 10.01

The figures below come from ``flow/report_cts.tcl`` in one session a
corner, with placement parasitics.

================================  ======  ======
Figure                            SS      FF
================================  ======  ======
Mean register arrival, ps         403.5   254.4
Earliest to latest register, ps   191.1   140.4
Worst port register from mean     -54.1   -41.6
Hold buffers                      1,426   1,426
Hold buffer area, share of cells  0.84%   0.84%
================================  ======  ======

The branches' median arrivals at SS, read down the tree from each root, are
given below with the arrival at each gate's clock pin.

=========  =========  ==============  ===============
Branch     Registers  Median, ps      Gate clock, ps
=========  =========  ==============  ===============
Free       2,432      386.4           \-
Fill       5,250      417.0           169.6
Verify     3,753      488.9           197.3
Drain      964        438.1           267.1
BIST       36         420.5           345.3
=========  =========  ==============  ===============

2 Diagnosis
===========

The tree builder put the four clock gates on a small tree of their own and
delayed them by its own estimates. The verify gate sits near the clk pin
and feeds 3,753 registers spread over the hub's north, so its branch is six
levels deep and arrives about 100 ps after the free-running branch. The
stream port registers are on the free-running and drain branches, which is
why they sit 42 to 54 ps before the mean.

The macro clock taps met their target at SS within 25 ps for eight of ten
macros, and the symbol lists reached only 27 to 30 ps, because the
verify branch has no early net within 120 um of them. At FF the leads
fell to between -82 and +19 ps. A tap wire of 100 to 200 um has the same
RC at both corners while the registers' tree speeds up by a third, so a
lead made of wire does not hold at FF.

3 Trials
========

The top of the tree was then rebuilt on the same placement. Each trial
fed the gates from the clk pin through delay chains sized from the
measured depth of each branch, and is given below as measured before
repair (SS, placement parasitics, both corners loaded).

==============================================  ===============  =========================
Trial                                           Branch medians   Macro leads at SS
==============================================  ===============  =========================
Root buffer, chains, repeaters every 30 um on   430 to 463 ps    -12 to +92 ps
each macro tap
Root buffer, chains, macros tapped on the path  374 to 386 ps    3 to 9 ps (regions),
of the nearest register of their own branch                      57 to 95 ps (others)
Macros left to the tree builder's macro trees,  490 to 515 ps    not measured
root buffer and chains
Gates fed straight from the clk pin through     553 to 579 ps    not measured
chains, free branch as built
==============================================  ===============  =========================

The second trial was repaired and reported in full (commit f84b7c6). Its
taps were made after the balance, and the regions' long tap wires then
loaded the free-running branch's chain, which ended 64 ps behind the other
branches at SS (mean 454.9 ps against 391.1 to 422.3). Commit e445756 makes
the taps first, so that their wires are part of the depth that the balance
measures.

4 Tree of commit e445756
========================

The figures below compare the first tree with the tree of commit e445756
on the same placement, after repair, from ``flow/report_cts.tcl``.

=================================  ==============  ==============
Figure                             First tree      e445756
=================================  ==============  ==============
Branch means at SS, ps             361 to 451      437 to 460
Mean register arrival, SS / FF     403.5 / 254.4   445.9 / 292.8
Worst port register, SS / FF       -54.1 / -41.6   +15.0 / -14.9
Region leads at FF, ps             -82, -71, -25   -30, -35, +61
Code table leads at FF, ps         +16, +19        +27, +30
Symbol list leads at FF, ps        -59, -57        -41, -39
FSE table leads at FF, ps          -4, -3, -1      +13, +14, +17
Hold buffers                       1,426           1,445
Setup and hold after repair, ps    +12.5 / +10.0   +12.5 / +9.2
=================================  ==============  ==============

The new tree puts the port registers within 15 ps of the mean at both
corners, against 30 ps allowed, at 42 ps more latency. It is the tree of
the flow from commit e445756 on. The routed design of the first full pass
(R10) was started before it and carries the first tree.

5 What is still missed
======================

No macro reaches the 36 ps lead at FF except region 2. The taps that
reach far enough up their branch lie 80 to 190 um from the macro's pin,
and that wire has the same delay at both corners while the registers'
tree speeds up by a third. The symbol lists and regions 0 and 1 are
furthest from the early part of their branches. The next step is a trunk
of the tree that passes each macro's pin edge, or clock gates placed at
the centre of their branches, and both change the placement. Hold is
repaired at FF instead, with 1,445 buffers.
