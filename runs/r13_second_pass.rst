.. ==========================================================================
.. r13_second_pass.rst  Second full pass from a clean checkout
.. ==========================================================================

=========================================
R13 Second full pass
=========================================

1 Run
=====

``make signoff NUM_CORES=12`` ran in a clean clone of commit b64e4eb,
whose RTL carries the read-arbiter correction of R12 (876fd19). The pass
was the first with four flow changes, which R10's results called for:

- the outline drawn for 56% on the final database (141.750 x 226.80 um),
  from the growth that R10 measured from synthesis to the final database;
- synthesis without Yosys's state-machine recoding (``-nofsm``);
- repair with a slew margin of 20%;
- own M5 straps, each rail every 1.08 um, over the SRAMs narrower than
  20 um (the FSE tables and the code tables and symbol lists).

The first invocation stopped in the sign-off run. Yosys refused the final
netlist in equiv, rtl and structure (``Cannot add cell
\clock_chain_clkbuf_0_clk_regs_A_0 because a signal with the same name``),
because the clock balance named each delay-chain net after its buffer.
The final report had warned 527 times that SPEF nodes of those nets named
pins of the buffers (STA-1652). Commit f4f7222 gives such nets a suffix
at the end of the route stage, and the same ``make signoff`` was run again
in the clone at that commit. It found synthesis to detailed routing up to
date, renamed 23 nets on the routed database, and ran the final stage, the
sign-off run and the own checks. The figures below come from that second
invocation.

The table below gives the time of each stage.

======================  ==========  ===========  ==============================
Stage                   Threads     Wall time    Result
======================  ==========  ===========  ==============================
Synthesis               12          3.1 min      12,369 flip-flops
Floorplan to placement  12          19.6 min     53.8% utilization, +2.3 ps
Clock tree and repair   12          7.3 min      1,395 hold buffers
Global route            12          13.1 min     0 overflow
Detailed route          12          1 h 35 min   0 violations, 31.8 GB
Fill and final report   12          5.6 min      SPEF, netlist, DEF, GDS
Sign-off run            12          31 min       SIGNOFF FAIL, see section 2
======================  ==========  ===========  ==============================

Global routing used 25.6% of the M2 to M7 resources, with 42.7% on M2 and
48.7% on M3, and repaired setup from -49.0 ps to +10.1 ps. Detailed
routing converged in eight iterations.

::

  [INFO GRT-0018] Total wirelength: 715224 um
  iteration 0   33529 violations
  iteration 1    5074
  iteration 2    3868
  iteration 3     144
  iteration 4       7
  iteration 5       1
  iteration 6       1
  iteration 7       0
  Total wire length = 555485 um.
  Total number of vias = 1001099.
  Peak memory: 31793640KB.

The routed layout, drawn by ``make image-final``, is ``doc/img/routed.png``.

2 Sign-off
==========

``signoff run signoff/arbroath_evl.toml --record -j 12`` gave the lines
below for every check that missed, and passed lock, placement, size,
structure, design, bench, coverage, grid, crossings, equiv, lvs, power,
parasitics, corners, gatesim (24 of 24, BIST on all 10 macros), macros,
exceptions, constrained, clocks, sdc, drc, routing, goals and faults.

::

  OPEN  electrical   24 of 25 items passed, 712 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]
  FAIL  slack        76 of 84 items passed, 720 s
          fail hold/func/SS: -0.003806 ns (at least 0), scan_in[4] to
            u_fill_group.u_seq_enc.u_packer.acc[0]$_SDFFE_PN0P_/SI; 1 of 25769 endpoints miss
          fail hold/func/FF: -0.000929 ns (at least 0), scan_in[22] to
            u_buffer.drain_rd_data[108]$_DFF_P_/SI; 1 of 25769 endpoints miss
          (the same in scan_shift, scan_capture and mbist)
  OPEN  ir           0 of 2 items passed, 867 s
          fail drop/VSS: 2.8967 % (at most 2.4), 20.3 mV at
            u_verify_group.u_seq_dec.g_table[1].u_sram.u_macro (140.075, 89.664)
          fail drop/VDD: 3.6096 % (at most 2.4), 25.3 mV at
            u_verify_group.u_seq_dec.g_table[1].u_sram.u_macro (140.075, 89.664)
  OPEN  mutants      1 of 2 items passed, 1576 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)
  OPEN  rtl          4 of 6 items passed, 1798 s
          fail registers: 10092 of 13365 registers' next states differ from the RTL
          fail macros: 39 of 1063 macro inputs differ from the RTL
          note: 1214 registers of the RTL have no partner
          note: 108 registers of the final netlist have no partner: _178533_, ...
  figures: bench_block_cycles=3366 cell_area_um2=12312 power_mw=53.848
           setup_slack_ns=0.01848 hold_slack_ns=-0.003806 wire_length_um=5.5549e+05
  SIGNOFF FAIL arbroath_evl (not signed off): 24 passed; failed: slack;
    open: mutants, rtl, ir, electrical

The verdict was FAIL because slack had no row in ``signoff/pending``. It
has one now, with the figures above, and the rows of electrical, ir and
rtl carry this run's figures. ``runs/signoff.csv`` holds the run's
recorded figures.

Worst slack in each mode, from sign-off's own reports (ns), is given in
the table below. The scan modes run clk at 10 ns.

=============  ==========  ==========  ==========  ==========
Mode           Setup, SS   Setup, FF   Hold, SS    Hold, FF
=============  ==========  ==========  ==========  ==========
func           +0.0185     +0.2959     -0.0038     -0.0009
mbist          +0.0185     +0.2959     -0.0038     -0.0009
scan_shift     +3.7717     +3.8573     -0.0038     -0.0009
scan_capture   +3.7717     +3.8573     -0.0038     -0.0009
=============  ==========  ==========  ==========  ==========

The own checks on ``6_final.odb`` and ``6_final.v`` gave these lines.

::

  Standard cells, without fill, decap and taps            95215
  Utilization, cells over core less macros               55.99%  56.5%        met
  Utilization, cells and macros over core                69.64%
  SLVT share of cells                                     0.54%  35.0%        met
  Hold buffers                                   1486, 108.3 um2
  Hold-buffer share of cell area                          0.87%  under 8.0%   met
  check_chains: 24 chains of 512 to 513, 12301 core flip-flops, 44 lockups,
    longest link 24.7 um
  shift: 24 chains, 577 cycles, 1571 bits checked, 0 wrong, 0 unknown
  XCHECK PASS: 401 samples, no unknown control output

The tree report of ``make cts-report`` on the clock-tree database gave
port registers within 17.6 ps of the mean at SS and 13.3 ps at FF. The
macro clock pins led their driving registers by -34.2 to +72.2 ps at FF,
and one macro of ten reached 36 ps.

3 Diagnosis
===========

Slew and capacitance pass in every mode and corner. The 20% margin left
the extracted slews under 0.32 ns, where R10 had 27 pins over at SS and
60 at FF. The one electrical miss is scan_in[4], whose chain starts at
the port with no buffer, because stitching removes a port buffer that
feeds nothing and joins the first element to the port. The two hold misses
are on the same kind of path: scan_in[4] and scan_in[22] reach their
chains' first elements, whose branches arrive later than the register
that the port budget refers to (40 ps later for scan_in[22] at FF). Commit c6500fa puts a BUFx2 at each
scan_in port ahead of its chain, which adds delay on both paths and
removes the electrical miss. It has been stitched on R10's placement and
passed the chain check there, but it is not routed yet.

Utilization is 55.99% on the final database, against the plan's 56%, with
the outline drawn from R10's growth. The placed design read 53.8%.

The own M5 straps over the narrow SRAMs took the drop on VSS from 3.36% to
2.90% but left VDD at 3.61%, against R10's 3.29%, and both rails are still
worst at the FSE table macros on the east edge (x = 140 um). The drop
there is not set by the straps over the macros, so the bump lattice's
origin, which puts no VSS pad column within 48 um of that edge, and the
M8 and M9 mesh at the edge are what remain to change.

The RTL comparison still fails on matching. State machines keep their
names with ``-nofsm``, the macro inputs that differ fell from 106 to 39,
and the netlist registers with no partner from 256 to 108. 24 flip-flops
of ``1_synth.v`` still have Yosys's names (``_178533_`` and on), which
come from the memories that synthesis maps to flip-flops. The netlist
equals ``files.synth`` in equiv and passes every bench run in gatesim.

4 Not run or not judged
=======================

The macros have no GDS in the kit, so DRC and LVS take them as their LEF
pins. DRC ran on 69 of the die's 345 windows and left 44,603 markers in 18
rules that stock blocks break too. There is no extraction corner for FF,
so the fast corner reads the same parasitics. The IR and power figures,
and every path that touches a macro, rest on typical-only macro views, so
they are estimates. The hand-off views were not written from this
database. A single ``make signoff`` of the head commit, which adds the
scan_in buffers to the flow of this pass, has not been run.
