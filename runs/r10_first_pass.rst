.. ==========================================================================
.. r10_first_pass.rst  First full pass to GDS and the whole sign-off run
.. ==========================================================================

=========================================
R10 First full pass
=========================================

1 Run
=====

The first full pass took the placed database of R05's RTL and floorplan
(the continuous-integration run of commit dc4061d) through the clock tree
of R09's first tree, global routing, detailed routing, fill and GDS, with
the flow settings of commit dddaaa6. The clock tree of commit e445756
(R09) came after the routing had started, so this routed design carries
the first tree. The engine's last stage was run on its own, with the
settings that the Makefile passes from the clock tree on, because the
Makefile's own stamp had moved on to the new tree.

======================  ==========  ===========  ======================
Stage                   Threads     Wall time    Result
======================  ==========  ===========  ======================
Clock tree and repair   8           9.5 min      1,426 hold buffers
Global route            8           27.6 min     0 overflow
Detailed route          8           2 h 44 min   0 violations
Fill and final report   12          7.3 min      SPEF, netlist, DEF
GDS                     1           0.4 min      6_final.gds
======================  ==========  ===========  ======================

Global routing used 26.2% of the M2 to M7 resources, with 43.0% on M2 and
50.4% on M3, and repaired setup to +4.0 ps and hold to +10.0 ps with its
own parasitics. Pin access took 13 minutes in each of the two routing
stages. Detailed routing converged in six iterations.

::

  [INFO GRT-0018] Total wirelength: 710381 um
  iteration 0   34399 violations
  iteration 1    5264
  iteration 2    4346
  iteration 3     207
  iteration 4      10
  iteration 5       0
  Total wire length = 550372 um.
  Total number of vias = 1001997.
  Peak memory: 29094488KB.

The routed layout, drawn by ``make image-final``, is ``doc/img/routed.png``.

2 Sign-off
==========

``signoff run signoff/arbroath_evl.toml --record -j 10`` ran every check
on the final database, netlist and GDS. Its verdict and the lines of each
check that missed are below, with the own checks of ``make own-checks``
on the same database.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 104 s
  PASS  structure    7 of 7 items passed, 112 s
  PASS  bench        16 of 16 items passed, 129 s
  PASS  coverage     3 of 3 items passed, 176 s
  PASS  crossings    11 of 11 items passed, 429 s
  OPEN  electrical   12 of 25 items passed, 806 s
          fail slew/func/SS: 27 pins over; worst place10134/A 0.3492 ns (at most 0.32)
          fail slew/func/FF: 60 pins over; worst place10134/A 0.385 ns (at most 0.32)
          (the same in scan_shift, scan_capture and mbist, and at TT)
  PASS  exceptions   3 of 3 items passed, 1656 s
  PASS  constrained  33 of 33 items passed, 1658 s
  PASS  sdc          39 of 39 items passed, 1661 s
  OPEN  ir           0 of 2 items passed, 1672 s
          fail drop/VSS: 3.3579 % (at most 2.4), 23.5 mV at u_verify_group.u_seq_dec.g_table[1].u_sram.u_macro (138.239, 89.664)
          fail drop/VDD: 3.2893 % (at most 2.4), 23 mV at u_verify_group.u_seq_dec.g_table[1].u_sram.u_macro (138.239, 89.664)
  OPEN  mutants      1 of 2 items passed, 2187 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)

  OPEN  rtl          4 of 6 items passed, 3418 s
          fail registers: 8897 of 13089 registers' next states differ from the RTL
          fail macros: 106 of 1063 macro inputs differ from the RTL
          note: 1288 registers of the RTL have no partner
          note: 256 registers of the final netlist have no partner: _177995_, _177996_, ...
  PASS  goals        1 of 1 items passed, 0 s
  figures: bench_block_cycles=3366 cell_area_um2=12330 power_mw=53.853
           setup_slack_ns=0.003384 hold_slack_ns=0.00401
  SIGNOFF FAIL arbroath_evl (not signed off): 10 passed; failed: gatesim, size,
    equiv, placement, macros, grid, routing, antenna, power, drc, lvs, corners,
    parasitics, slack, clocks, faults, record; open: mutants, rtl, ir, electrical

The run took 63 minutes on ten jobs and wrote ``runs/signoff.csv``.
In the same run antenna, placement, size, grid, macros, parasitics,
corners, slack, lvs, power, clocks, gatesim, equiv, drc, routing, faults
and record passed every item of their own and failed only on their rows
in the pending list, which came from before the routed design. Those rows
are removed, which is why the verdict was FAIL and not OPEN.
The kit has no antenna rules. DRC ran on 69 of the die's 345 windows and
left 43,888 markers in 14 rules that stock blocks break too.

Worst slack in each mode, from sign-off's own reports (ns), is given in
the table below. The scan modes run clk at 10 ns.

=============  ==========  ==========  ==========  ==========
Mode           Setup, SS   Setup, FF   Hold, SS    Hold, FF
=============  ==========  ==========  ==========  ==========
func           +0.0034     +0.2894     +0.0059     +0.0040
mbist          +0.0034     +0.2894     +0.0059     +0.0040
scan_shift     +3.7764     +3.8662     +0.0059     +0.0040
scan_capture   +3.7764     +3.8662     +0.0059     +0.0040
=============  ==========  ==========  ==========  ==========

The worst setup path at SS runs from the offset FSE table's fill symbol
into its entry register (``u_verify_group.u_seq_dec.u_table_of``), and the
next two end on the FSE table macros, which lead their registers by about
36 ps at SS in this tree. The worst hold path at FF is inside the Huffman
decoder lane's reader. Every path that touches a macro is an estimate,
because the SRAM views are typical only.

The own checks on ``6_final.odb`` and ``6_final.v`` gave these lines.

::

  Standard cells, without fill, decap and taps            95452
  Utilization, cells over core less macros               58.23%  56.5%        over
  Utilization, cells and macros over core                71.52%
  SLVT share of cells                                     0.55%  35.0%        met
  Hold buffers                                   1532, 111.7 um2
  Hold-buffer share of cell area                          0.90%  under 8.0%   met
  check-scan-final   PASS     check_chains: PASS
  check-shift        PASS     run_shift: PASS, 24 chains of 515 to 516 flip-flops
  check-xcheck       PASS     XCHECK PASS: 401 samples, no unknown control output

3 Diagnosis
===========

The RTL comparison fails on matching, not on a difference that a test
shows. 256 flip-flops of ``1_synth.v`` already carry Yosys's own names
(``_177995_`` and on), so 1,288 RTL registers have no partner and every
register whose next state reads one of them stays unproved. The final
netlist equals ``files.synth`` in the equiv check and passes every bench
run in gatesim. Synthesis is to keep the flip-flop names before the cell
mapping.

The slew misses are on long signal nets that placement's buffers left
and that routing lengthened, 27 pins at SS and 60 at FF in each mode.
Repair at global routing used its own estimates, and sign-off reads the
extracted wires, so an ECO on the routed database (``repair_design``
against sign-off's parasitics, then incremental routing) is the fix. It
is not written yet.

The drop reaches 3.36% on VSS and 3.29% on VDD, against 2.4%, at the FSE
table macros on the east edge. The die is 142 um wide, so each rail has
only two or three pad columns, and the nearest VSS pads stand 43 um from
the east edge. The lattice's origin is the project's choice, and moving it
so that a column of each rail lies within 25 um of both edges, or
widening the M8 and M9 mesh there, is the fix for the next pass.

Utilization is 58.23% against 56%, because the tree (1,299 buffers and 949
dummy loads) and the hold buffers add 2.3 points to the placed 55.9%. The
outline is to be drawn for the final cell area.

4 Not run or not judged
=======================

The macros have no GDS in the kit, so DRC and LVS take them as their LEF
pins and the DRC of their inside is not judged. There is no extraction
corner for FF, so the fast corner reads the same parasitics. The IR and
power figures rest on typical-only macro views and the macro powers that
the specification states, so they are estimates. The hand-off views of
R11 were written from this database after the run (R11).
