.. ==========================================================================
.. r18_eco_trial.rst  ECO stage tried on the routed database of R13
.. ==========================================================================

=========================================
R18 ECO trial on R13's routed database
=========================================

1 Run
=====

The ECO stage of commit f6fb81b (``flow/eco.tcl`` and
``flow/eco_route.tcl``, ``make eco``) ran on a copy of R13's
``5_route.odb``, after the route stage had renamed its nets, with four
threads and a virtual-memory limit of 28 GB. It has two sessions. The
repair session reads the database with the slow and fast libraries,
extracts it, reads the SPEF for each corner and the flow's SDC, and
records timing. It then removes the fillers, starts incremental global
routing, runs ``repair_design``, ``repair_timing -setup`` and
``repair_timing -hold`` with the flow's margins of 10 ps, legalizes the new
and resized cells with every other cell locked, destroys the wires of each
net whose pins changed or whose cells moved, ends incremental global
routing and writes ``5_4_eco_grt.odb``. The route session reads that
database without parasitics, runs ``detailed_route``, fills, connects the
supplies, writes ``5_4_eco.odb``, and extracts and times it again for the
record.

The repair session finished. The route session did not: its first
router pass took the memory of a full route and was stopped (section 3).

2 Timing seen and repaired
==========================

With the flow's SDC, which leaves the scan enable free, the stage found
both hold misses of R13's sign-off on the same endpoints. The table below
compares them with sign-off's figures of R13 (every mode).

=======  ======================================================  ==============  =============
Corner   Endpoint                                                Stage, ps       Sign-off, ps
=======  ======================================================  ==============  =============
SS       ``u_fill_group.u_seq_enc.u_packer.acc[0]/SI``           -3.41           -3.81
FF       ``u_buffer.drain_rd_data[108]/SI``                      -0.78           -0.93
=======  ======================================================  ==============  =============

The stage's own record before repair is given below, in ps, with the
counts of pins over their slew and capacitance limits.

::

  stage   corner setup WNS setup TNS  hold WNS  hold TNS   slew    cap
  before  slow       -1.0      -1.4      -3.4      -3.4      0      0
  before  fast      164.5       0.0      -0.8      -0.8      0      0

The setup miss at SS is on the scan-enable pins of
``u_verify_group.u_seq_dec.u_table_ll.counts[7][*]``, which the flow's
SDC times at the functional period. Sign-off holds scan_en by case
analysis in func and mbist and times shift at 10 ns, so it saw +18.5 ps
there.

The repair gave the lines below. The slacks after repair are the
resizer's own, with the new nets unextracted (EST-0027, wire-load models
for them), so they are estimates until the route session extracts again.

::

  [INFO RSZ-0034] Found 7 slew violations.
  [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
  [INFO RSZ-0094] Found 31 endpoints with setup violations.
      final |  0 |  1 |  0 |  0 |  0 | +0.0% |  12.493 | 0.0 | 0.0 |  0 | ...counts[24][7]/SE
  [INFO RSZ-0046] Found 121 endpoints with hold violations.
      final |  0 | 131 |  0 | +0.0% |  10.001 |  0.000 | u_ingress.u_lit_skid.fifo_mem[2][5]/SI
  [INFO RSZ-0032] Inserted 131 hold buffers.
  [INFO FLW-0941] ECO repair: 138 cells added, 1 resized, 272 nets to reroute.

The seven slew buffers answer the resizer's wire-load view of seven nets
that the extracted timing passes (0 slew misses before), so they are
not needed. Since commit d0350e7 the stage runs ``repair_design`` only
when the extracted timing shows a slew or capacitance miss, which was not
rerun here. Legalization moved 139 cells by at most 5.0 um (80.1 um in
all), and ``check_placement`` passed. After incremental global routing,
all 272 nets without wires had guides, and every other net kept its wire.

3 Detailed route
================

The table below gives each session's time and memory.

==========================  ===========  ============  ===================================
Session                     Wall time    Peak RSS      Result
==========================  ===========  ============  ===================================
Repair (extract, repair,    7.6 min      4.6 GB        ``5_4_eco_grt.odb``
legalize, global route)
Route, pin access           22.8 min     1.4 GB        every instance, 54,693 groups
Route, first pass           9.5 min      23.3 GB       stopped at about 20%
Route again, pin access     39.0 min     1.4 GB        glibc arenas limited to two
Route again, first pass     5.2 min      13.0 GB       10% at 9.9 GB, stopped
==========================  ===========  ============  ===================================

Track assignment handled 428,483 vertical and 293,080 horizontal wires,
as many as the full route of R13, and the first pass reached 10% after
2 min 55 s at 9.9 GB. R13's full route reached 10% after 57 s on twelve
threads at 8.6 GB, so the work and memory per area were those of a full
route. The session grew by about 2.5 GB a minute. It was stopped at
23.3 GB, when the machine had 3 GB free, because it would have passed
the 28 GB limit before the end of the pass. R13's full route peaked at
27.4 GB in this pass. A first try that ran the router in the repair
session stopped at 13.6 GB in the same way, with 5.2 GB of that held by
the timer. A third try of the route session, with glibc's malloc limited
to two arenas (``MALLOC_ARENA_MAX=2``), reached 10% after 3 min 20 s at
9.9 GB as well, so the growth is not allocator fragmentation. Its pin
access took 39.0 min on the busier machine, and it was stopped at
13.0 GB, because no route could end before the time set for the trial.

By the router's source, it reads the kept wires as routed and, in its
first three passes, routes only the nets without them, but each worker of
the first pass still loads and checks every wire in its area. On this
design that pass grew like a full route's for 272 nets, and pin access
was done again for every instance. The stage therefore needs about the
memory of the route stage (31.8 GB in R13), which the 28 GB limit of the
trial did not allow. That it finishes there has not been shown.

The record's counters were seen to fail once on a bad input: limits of
40 ps and 3 fF in a scratch session gave 171,904 slew misses at SS and
14,874 capacitance misses at FF, and a session that ended in a Tcl error
made ``make`` fail.

No router violations, antenna figures, fill, or slack after the route
were measured, and the fail paths of the route session (router
violations, DRT-1231, unrouted nets, setup under its floor) were not
reached.

4 Open
======

- The route session must be run with the memory of a full route, or the
  changed nets routed in a scratch session with every other net held as
  a special net, to finish. Neither was tried.
- The hold margin of 10 ps added 131 buffers for 121 endpoints, of which
  two missed. A margin nearer sign-off's would touch fewer nets.
