# Arbroath-EVL

Arbroath-EVL is the entropy-coder verify loop of one Zstandard compression
engine, built as a flat ASAP7 block at 850 MHz. It takes a block's
literals and sequences, encodes them into a Zstandard compressed block
(four Huffman streams and FSE-coded sequences), decodes that block again
from its own buffer and sends it on the 256-bit output stream only when
the decoded literal count, literal CRC-32, sequence count and match-length
total equal the encoder's. A failing, overflowing or rejected block is
reported on the status stream for raw storage. The block has scan, March
C- memory BIST on every SRAM and an IEEE 1149.1 TAP.

![Routed layout](doc/img/routed.png)

The picture is the routed design of R41, drawn by `make image-final`.

**The repairs after release 1.1, with the BIST stop decision, are signed
off at commit eacbc71 by R41, one `make signoff NUM_CORES=12` from a clean
checkout with an empty build folder.** Six RTL repairs of release 1.1,
each with a test that fails on the RTL before it, change the ingress (a
packet start held by ENABLE 0 alone for 4,096 cycles sets ENABLE, and
reason 7 checks the decoded block size), the table checks on tables cut by
`tlast`, and the BIST crossings (CHECKERBOARD qualified by RUN, the status
handshake held across a core reset and reset with the TAP, its TAP side
cleared without a clock). Two constraint repairs follow: the capture mode
times `scan_en` into the scan enables, and the mode SDCs are delivered with
plain port delays at SS, TT and FF. Two more RTL repairs settle when a core
reset reads ABORTED (design review C6). Since 2a4408e the core side of the
BIST status crossing decides whether a core reset stopped a run, from its
state before the reset and the MBIST_CTRL writes that it orders before the
reset (interface, section 8.2), and marks the first status word after the
reset. The TAP side sets ABORTED from that mark alone. A core reset after
RUN was written 1 again over a finished run, or one that ends before a
write of RUN 0 to 1, reads MBIST_STATUS `17'h00000`, and one after a write
that started a run reads `17'h00004`. The testbench's run bist fails on
ca18a36 and on e2c1561, before each of the two repairs. The timing models'
input constraints are measured with the top's `BUFx2` on each input since
997a5f1. R41 ended `SIGNOFF PASS arbroath_evl: 30 passed` with `rebuilt`
21 of 21 and 8 of 8 own checks, and `make signoff` ended with no error
(`runs/r41_clean_pass.rst`). Its layout repeats R40's
(`runs/r40_stop_decision_layout.rst`) exactly, on the core of 132.624 by
212.22 um that R36 first laid out, at 55.60% utilization, inside the
window that the project set. `signoff run --release` was not run on R41's
build, and no release is named for eacbc71.

R39 signed off the earlier `run_pending` repair at 997a5f1
(`runs/r39_clean_pass.rst`), and R36 the repairs of release 1.1 alone at
1b84ac1 (`runs/r36_repairs_outline.rst`), with its stages before the ECO
stage at b9c951c and its ECO stage at 4807bdf, in one build folder.

**Release 1.1 is commit b9935a4, signed off by R33.** It takes the cell
area from 12,208.6 um2 to 9,986.1 um2 (-18.2%, goal 10,377) with five RTL
cuts and the kit's `xp` cells, on a die of 134.46 by 213.84 um (28,752.9
um2, from 32,949.6). R33, one `make signoff NUM_CORES=12` from a clean
checkout of b9935a4 (`runs/r33_release_pass.rst`), ended `SIGNOFF PASS
arbroath_evl: 30 passed` with `rebuilt` 13 of 13 and 7 of 7 own checks,
and `make signoff` exited 0. `signoff run --release` on its build ended
`SIGNOFF PASS arbroath_evl: 31 passed`, with an empty list of open items.
Its figures equal those of R32 (`runs/r32_area_pass.rst`), the first pass
of the same design, whose own run failed `rebuilt` and `crossings` before
its views and a crossing entry were committed. The commits after b9935a4
change documents and run records only. The open items below give what
stays open.

**Release 1.0.1 is commit 0a79e3f, signed off by R31.** R31, one `make
signoff NUM_CORES=12` from a clean checkout of 0a79e3f
(`runs/r31_release_pass.rst`), ended `SIGNOFF PASS arbroath_evl: 30
passed` (signoff 1.6d) with the committed views equal to the rebuilt ones
(`rebuilt` 13 of 13) and every own check passing (7 of 7), and `make
signoff` exited 0. `signoff run --release` on its build then ended
`SIGNOFF PASS arbroath_evl: 31 passed`, with an empty list of open items.

## Releases

The table below gives each release, the run that passed its release bars
and what it changed.

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | de5c0e5 | R25 | First release |
| 1.0.1 | 0a79e3f | R31 | The floorplan screens two zones during global placement, so that every zone of the plan ends under 65% (the hub middle at 62.8%, from 67.6%); hold after global routing is repaired by endpoint kind, which took utilization from 56.02% (R28) to 55.52%; the text views are committed in `views/` and compared with the rebuilt ones by sign-off; the TAP register description is a view |
| 1.1 | b9935a4 | R33 | Cell area 18.2% smaller: five RTL cuts (area budget rows 1 to 5), the kit's `xp` logic cells in synthesis and repair (row 6), the core redrawn at 132.30 x 211.68 um for 56%, a bump lattice of 12 VDD and 8 VSS pads for the new die, the BIST link's `fresh` flag listed with the status word's crossing |

The table below compares release 1.0.1 with release 1.1 on their clean
passes.

| Figure | 1.0.1 (R31) | 1.1 (R33) |
|---|---|---|
| Cell area, sign-off | 12,208.6 um2 | 9,986.1 um2 |
| Flip-flops, logic | 4,467.7 um2, 6,899.3 um2 | 3,985.5 um2, 5,077.6 um2 |
| Clock tree, repair buffers, hold buffers | 372.4, 320.6, 113.2 um2 | 329.1, 432.1, 126.5 um2 |
| Cells | 95,086 | 93,259 |
| Die | 143.91 x 228.96 um, 32,949.6 um2 | 134.46 x 213.84 um, 28,752.9 um2 |
| Utilization, project's figure | 55.52% | 55.88% |
| Setup slack, SS / FF | +15.8 / +268 ps | +2.1 / +278 ps |
| Hold slack, SS / FF | +8.8 / +5.9 ps | +6.8 / +6.2 ps |
| Static IR drop, VDD / VSS | 1.56% / 2.12% | 1.29% / 2.26% |
| Power at the workload | 53.6 mW | 50.6 mW |
| Wire length | 559,583 um | 503,572 um |
| Detailed route | 47 min | 52 min (58 in R32) |
| CI wall time | 19 min 24 s (0a79e3f) | 21 min 8 s (007a8dc, quiet machine) |

Each release is rebuilt from its own commit: check the commit out into
a clean folder with an empty `build/`, and run `make signoff
NUM_CORES=12` (about 2 h 20 min on 15 cores), then `signoff run
signoff/arbroath_evl.toml --release --out build/signoff/release -j 12`
(30 to 60 min). The views of a build are in `build/arbroath_evl/views/`.

## Targets

The table below gives each target of the specification against the
figure measured, with the run that measured it. Runs are recorded in
`runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off cell area, release 1.1 | 10,377 um2 (15% under R30's 12,208.6) | 10,014.0 um2, 93,371 cells (release 1.1: 9,986.1 um2) | R41 | met |
| Block interval, workload of 2,048 literals and 1,024 sequences | 3,600 cycles | 3,368 cycles | R41 | met |
| Testbench runs on the RTL | all pass | 16 of 16 bench items, every block report within release 1.1's bounds, which are tighter than the interface's (open items); the bench fails 2 of its 16 items on b9935a4 (the repairs of release 1.1), and its run bist on ca18a36 and on e2c1561 (the two repairs of the stop decision) | R41 | met |
| Line and branch coverage | 90% | 96.1% of lines, 93.9% of branches | R41 | met |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20, survivors listed in `runs/r40_stop_decision_layout.rst` | R41 | met |
| Sign-off's comparison of the final netlist with the RTL | every register matched | 7 of 7 items passed | R41 | met; gave two verdicts on R25's netlist (open items) |
| Setup slack, four modes, SS and FF, routed | 0 or better | +1.4 ps at SS (func, mbist, `u_drain.step2[32]` to the output register `m_axis_out_tdata[197]`), +291.2 ps at FF; scan modes +3.75 ns at SS, which bounds `scan_en` into the scan enables in the capture mode (+5,390.5 ps measured apart in R35) | R41 | met, with 1.4 ps of margin (R39: +27.1 ps) |
| Hold slack, four modes, SS and FF, routed | 0 or better | +4.8 ps at SS and +4.0 ps at FF, both at `scan_in[7]` into `u_drain.u_output.m_axis_out_tdata[60]/SI`, which also bound `scan_en` in the capture mode (+64.9 ps at SS measured apart in R35; paths at the SRAMs are estimates, typical-only SRAM views) | R41 | met, with 4.0 ps of margin (R39: +6.9 ps, release 1.1: +6.2 ps) |
| Slew, capacitance and fanout | within Liberty's and the SDC's limits | none over (electrical 25 of 25) | R41 | met |
| Clock-domain crossings | every crossing listed | 13 of 13 items, with CHECKERBOARD qualified by RUN and a second reset synchronizer for `jtag_trst_n`; the crossing bench passes and catches its three planted faults | R41 | met |
| Setup and hold at every SRAM input, SS and FF, routed | +5 ps or better, hold repaired at FF | `make check-macro-pins` passes at SS and FF | R41 | met |
| Utilization, cells over core less macros, final | 56%, no lower than 55.5% | 55.60% (10,106.3 um2 with taps; sign-off's figure 71.33%); R39 55.33% and R36 55.76% on the same core; release 1.1: 55.88% | R41 | met, 0.10 points over the window's floor |
| Outline | 1.6:1, taller than wide, the same pin edges | core 132.624 x 212.22 um, die 134.784 x 214.38 um (28,895.0 um2, goal 33,000) | R41 | met |
| SLVT share of cells | at most 35% | 1.06% | R41 | met |
| Hold buffers | under 8% of cell area | 1,885 buffers (1,762 `HB1xp67`), 1.11% | R41 | met |
| Static IR drop per rail | 2.4% at workload power, 3% at 1.25 times | 1.31% on VDD and 2.23% on VSS, worst at FSE table 1 (estimate, typical SRAM views); 1.64% and 2.79% at 1.25 times | R41 | met, VSS with 1.5 mV left at 1.25 times |
| Router violations, DRC, LVS | none | routing 6 of 6, DRC and LVS pass | R41 | met |
| Scan chains: 24, lengths within 2%, 30 um spacing, lockups | met | 24 of 453 to 454, 41 lockups, longest link 29.4 um | R41 | met |
| Scan shift through every chain of the final netlist | pass | pass, 24 chains | R41 | met |
| Memory BIST on the routed netlist | pass on every macro (10 at two lanes) | gate-level runs 24 of 24 at SS and FF, BIST on all 10 macros | R41 | met |
| Four-state check of control outputs after reset | none unknown | pass, 401 samples | R41 | met |
| Hand-off views read back at a top | port slacks of the models beside the flat run, and the mode SDCs' port delays equal to sign-off's | VIEWS PASS; models minus flat at SS: inputs -12.0 to +5.3 ps, outputs -3.1 to +2.7 ps; at FF inputs -8.4 to +2.4 ps, outputs -0.2 to +0.1 ps; every SDC delay equal to sign-off's (R37, before 997a5f1: VIEWS FAIL, input setup up to +10.2 ps) | R41 | met |
| Committed views equal to the built ones | `rebuilt` passes | 21 of 21 in the sign-off run of `make signoff` at eacbc71, whose `views/` are R40's | R41 | met |
| Model frames through the zstd tool | all decompress | 49 blocks, 26 frames | model | met |
| Zone density, every zone of the plan, final database | 65% | 64.2% at most (east strip), 63.2% in the hub middle | R41 | met, with 0.8 points of margin |
| Continuous integration wall time | 20 min | 16 min 59 s at ef8b55a on a quiet machine (the code of eacbc71, 10 of 10 passed, the flow to placement 14 min 31 s); 17 min 24 s at eacbc71 (10 of 10 passed, the flow to placement 14 min 23 s) beside R41's views; 17 min 29 s at e6a9268 (the code of eacbc71, 10 of 10 passed) beside R40's placement; 16 min 16 s at f09d02c (the code of 997a5f1, 10 of 10 passed, the flow to placement 13 min 56 s) beside R39's sign-off run; 21 min 8 s at commit 007a8dc on a quiet machine (9 of 9 passed, the flow to placement 17 min 35 s); 23 min 0 s at commit 16e8ca4 (9 of 9 passed, the flow to placement 19 min 40 s) with a full flow run at 12 threads beside it, in a clean clone with an empty HOME; 19 min 24 s at commit 0a79e3f and 23 min 8 s on a quiet machine at commit b233cdc; 19 min 30 s at ad87c09 (10 of 10 passed, with the crossing bench) beside R35's detailed route; 15 min 53 s at 1cf257d on a quiet machine (10 of 10 passed, the flow to placement 13 min 42 s); 15 min 57 s at 6808ed4 on a quiet machine (10 of 10 passed, the flow to placement 13 min 40 s) | CI of ef8b55a, eacbc71, e6a9268, f09d02c, 6808ed4, 1cf257d, ad87c09, 007a8dc, 16e8ca4, 0a79e3f and b233cdc | met in the last seven runs |

The R41 figures come from the sign-off run of `make signoff` at eacbc71
on R41's build, with `--record` (`runs/signoff.csv`), and its own checks
(`runs/r41_clean_pass.rst`). Release 1.1's figures are those of R32
(`runs/r32_area_pass.rst`), which R33 repeated, and release 1.0.1's are
in `runs/r31_release_pass.rst`.

## RTL freeze

The RTL is frozen at commit dc4061d, whose `rtl/` tree the
continuous-integration run of that commit placed and R10 routed. Coverage
runs in continuous integration from here on, and an RTL change from now on
names in its commit the report, review finding or failing test that calls
for it. Release 1.1 lifts the freeze for changes that save area, each
named by its row of the area budget (plan, section 4.11). The repairs after
release 1.1 each come with a test that fails on b9935a4, and the two
repairs of the stop decision with tests that fail on ca18a36 and e2c1561.

| Commit | RTL change | Reason |
|---|---|---|
| 876fd19 | `evl_ver_arbiter` reports idle only when no read is granted in the same cycle | the corrupt run's halt phase hung on the frozen RTL (R12) |
| 27861a2 | the drain's output stage holds the port register alone, with no skid register | area budget row 2 |
| 9e46f1e | the start rows of the Huffman streams are derived from their lengths and no longer stored in the region descriptor | area budget row 4 |
| 6f6d298 | the buffer registers only the requested 64-bit part of a verify read | area budget row 5 |
| 9577084 | dec_hdr reads through the row reader of Huffman lane 0 | area budget row 3 |
| ecf0199 | seq_dec builds its three tables with one builder and one count bank | area budget row 1 |
| 2514349 | `stream_rows` written out stream by stream, and lane 0's header ownership through a wire | the four-state check's Icarus run stopped at elaboration on the two constructs |
| 2b65c87 | ingress: a packet start held by ENABLE 0 alone for 4,096 cycles sets ENABLE, and reason 7 checks the decoded block size | a descriptor presented while ENABLE was 0 held the sequence stream until a core reset; a block of 131,073 bytes passed |
| 720225b | huf_build and fse_build judge weights and counts only on tables received in full | a table cut by `tlast` gave reason 3 or 4 instead of 5 |
| 9a3aaf9 | CHECKERBOARD crosses as data qualified by RUN, and the core side of the BIST status handshake is reset by `jtag_trst_n` through a second `evl_reset_sync` | RUN and CHECKERBOARD through separate synchronizers; a core reset reloaded the status word while the TAP could capture it |
| fa933ee | the TAP side's toggle synchronizer clears asynchronously with `jtag_trst_n` | a TAP reset with `jtag_tck` stopped let a stale toggle capture a changing word (design review C6) |
| 7ac8fe5 | `evl_tap_status` sets `run_pending` only on a write that changes RUN from 0 to 1 | after a finished run, a write of RUN 1 while RUN was 1 made a later core reset read ABORTED with no run in progress (design review C6); the bench run bist fails on ca18a36 |
| 2a4408e | `evl_mbist_link` decides whether a core reset stopped a run and marks the first status word after it; `evl_tap_status` sets ABORTED from that mark alone, and `run_pending` goes | a core reset that ended shortly before a write of RUN 0 to 1 read ABORTED with no run stopped or started (design review C6); the bench run bist fails on e2c1561 |

## Tools

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off (its verdict SIGNOFF PASS is the only
sign-off); OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform,
OpenROAD and Yosys (with `read_slang`); Verilator; Icarus Verilog; KLayout;
Python 3; and the `zstd` tool, which `.ci/run` installs where it is
missing.

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | The continuous-integration checks, in three lanes side by side on 15 cores, with each step's log in `build/ci/`, ending in `CI: N passed, N failed` |
| `make place` | Synthesis, floorplan, scan swap and stitch, placement and the placed report in `build/arbroath_evl/`. `make placed` stops before the report, and `make place-report` writes it |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | The clock tree with its taps, balance and repair, global routing, detailed routing with fill, the last repair of setup, hold, slew and capacitance on the extracted routed design at SS and FF with only the changed nets rerouted (`5_4_eco.odb`, record in `reports/5_4_eco.rpt`), and the final database, netlist, SPEF and GDS (`6_final.*`) from it |
| `make cts-report` | The tree's latency, branch arrivals, port-register offset, macro leads and hold buffers at SS and at FF, in `build/arbroath_evl/reports/cts_WC.rpt` and `cts_BC.rpt` |
| `make image`, `make image-final` | `build/arbroath_evl/placed.png` and the routed `final.png` |
| `make power-sources` | `signoff/arbroath_evl.power.toml`, the bump feed points for the drop analysis, from those that the power grid writes |
| `make check-floorplan`, `make check-scan` | The floorplan, zone and chain rules on the placed design (`check-floorplan-final` runs the first on the final database). `FLOORPLAN_DB` points the floorplan check at another database. `make zone-growth ZONE=hub_middle` splits a zone's growth from the placed to the final database by the cells added after placement |
| `make units` | Cells by unit of the final database and the synthesized netlist, and of the RTL mapped module by module, in `build/arbroath_evl/reports/units_*.rpt` |
| `make check-vectors` | The committed vectors against the generator |
| `python3 model/check_frames.py tests/cases/vectors` | Every passing block through the zstd tool |
| `bash tests/xcheck/run.sh` | The four-state check |
| `bash tests/cdc/run.sh` | The BIST crossing bench (Verilator): CHECKERBOARD against RUN with one clk of skew, the status word held across a core reset, and TAP resets with `jtag_tck` stopped, ending `CDC PASS` |
| `make own-checks`, or `make check-cells`, `make check-floorplan-final`, `make check-scan-final`, `make check-shift`, `make check-xcheck`, `make check-cdc`, `make check-macro-pins` | The own checks on the final database and netlist, with a summary. `CHECK_DB`, `CHECK_NETLIST` and `CHECK_CHAINS` point them at other inputs, and `SIGNOFF_DIR` at the sign-off run whose parasitics the macro pin check reads |
| `make views` | The hand-off views of the final design in `build/arbroath_evl/views/`, then their check. The views are the GDS, the LEF abstract, the netlist with and without physical cells, the SPEF, a Liberty model at SS and one at FF with their min models and clock arrival, the chain and TAP register descriptions and the SDC of each mode at SS, TT and FF, with every port delay as a number. `make view-files` writes them without running the flow, and `VIEWS_DB` and `VIEWS_GDS` point it at other inputs |
| `make release-views` | Copies the committed views (all but the GDS, the SPEF and the two netlists) from the build into `views/` |
| `make check-views` | The views read back at a small top, with the models' port slacks beside those of the sign-off run in `build/signoff/full` (`VIEWS_SIGNOFF` points it at another), and every port delay of the mode SDCs against sign-off's timing sessions |
| `make ir-report RUN=R21` | Every table and drop map of `doc/ir.rst` (`doc/ir_figures.rst`, `doc/img/ir_VDD.png` and `ir_VSS.png`) from the sign-off folder `SIGNOFF_DIR` and its run's DEF, `IR_DEF` (default `build/arbroath_evl/6_final.def`) |
| `make signoff` | The design to GDS, its views, the sign-off run with `--record` into `build/signoff/full` (whose rebuilt check compares `views/` with the views just built), every own check with the views' read-back check, and a summary |
| `signoff run signoff/arbroath_evl.toml --only lock,design,bench` | The testbench on the RTL |

`build/` may be a link to a cache folder. Everything in it is rebuilt by
make from committed files.

No ECO or metal-change script or patch of an earlier layout is kept apart
from the flow: the last repair of the routed design is the ECO stage of
`make eco` (`flow/eco_extract.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`),
which runs in every full pass and ran in R41 at eacbc71.

## Contents

| Folder | Content |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), and for the integrator the integration notes (`integration.rst`), the test description (`test.rst`) and the IR drop report (`ir.rst`) |
| `rtl/` | SystemVerilog, one module a file; `arbroath_evl` is the top, `LANES = 2` |
| `tb/` | The self-checking testbench, the SRAM models and the TAP driver (the last two held by the specification's lock), and `tb/pending`, the list of open items that sign-off reads (empty) |
| `model/` | The Python reference model and its zstd cross-check |
| `tests/` | The vector generator and sets (`tests/cases/rules/` for the block size and cut-table rules), the four-state check, the BIST crossing bench (`tests/cdc/`), the scan checks, the views check, planted faults |
| `constraints/` | One SDC for each mode, and the flow's own |
| `flow/`, `Makefile` | The flow's Tcl library and settings |
| `signoff/` | Sign-off configuration and the locked limits |
| `views/` | The committed hand-off views, generated by `make views` and copied by `make release-views`: LEF abstract, Liberty at SS and FF with min models and clock arrival, chain and TAP descriptions, the SDC of each mode at each sign-off corner |
| `runs/` | The run table and the records of the runs that decided something |

## Open items

- Utilization of R41 is 55.60%, 0.10 points over the floor of the window
  of 55.5% to 56% that the project set for the outline (the
  specification's target is 56%). It moves with the repair and hold
  buffers of each layout: R39 ended at 55.33% on the same core, under the
  window, with 48.8 um2 less cell area. The outline was sized by `make
  outline` from R35's growth from synthesis, with 0.5% allowed for a
  larger spread.
- The testbench holds block reports to release 1.1's figures (200 cycles
  for REJECT, OVERFLOW and a malformed weight description, no `t` term,
  the re-read cycles after a refused output beat counted), which are
  tighter than interface section 5.4. Every committed vector meets them.
  A block with an FSE-compressed tree of `h` = 255 and short packets would
  fail the bench while meeting the interface; no vector of that shape
  exists. The bench's checks were not loosened.
- Hold margin in R41 is +4.0 ps at FF and +4.8 ps at SS, both at
  `scan_in[7]` into the scan input of the output register
  `u_drain.u_output.m_axis_out_tdata[60]` (R39: +6.9 ps at FF at a chain
  link in `u_fse_build`; R36: +3.1 ps at SS at `scan_in[20]`).
- Two detailed routes of this design side by side exceed the machine's
  48 GB: R34's ECO route was killed at 27 GB beside R35's.
- Rows 7 and 8 of the area budget (clock-tree leaves, clock gates) were
  not taken, since rows 1 to 6 met the goal.
- Some limits are met with thin margins (R41): setup +1.4 ps at SS, at
  the drain's output register `m_axis_out_tdata[197]` from
  `u_drain.step2[32]`, which the ECO stage repaired from -14.7 ps by its
  own measure; hold +4.0 ps at FF; VSS drop 2.23% against 2.4% (1.5 mV
  left at 1.25 times); the longest chain link 29.4 um against 30 um; the
  east strip at 64.2% against 65%; and utilization 0.10 points over the
  window's floor. R39 had +27.1 ps of setup and +6.9 ps of hold on the
  same outline and flow. A lattice phase with a VSS column at the east
  edge would move drop margin from VDD (1.31%) to VSS; it changes the
  views and was not tried.
- Mutant 105 (the shared builder's `walk_valid` not cleared by `clear`,
  numbered 106 in R36 to R39) survives the testbench, and the case was not
  analysed further.
- Sign-off's `rtl` check gave two verdicts on one netlist: on the
  netlist of R22x, R24 and R25 (one database) it passed in the full runs
  of R24 and R25, in R25's release run and in two runs of `--only rtl -j 1`
  (one with patience 0.2), and failed with the same 1,373 unproved points
  in the two runs made beside a running flow (R22x's full run, R24's
  release run). The cause inside the command was not traced; patience does
  not explain it. It passed in R29, R30, R31, R31's release run, R32, R35,
  R36, R37, R39, R40 and R41.
- The timing models' input constraints are single values, measured with
  a `BUFx2` driving each input (997a5f1). A top whose drivers give a
  slower edge on these inputs reads their setup a little better than it
  is (integration notes, section 11).
- Paths at the SRAMs are timed on typical-only SRAM views, so their hold
  and setup figures are estimates.
- The hold repair by endpoint kind gives a scan input fed by a chain
  element 10 ps after global routing. In R23's comparison of R21's
  databases one scan input lost 15.5 ps between global routing and the
  extracted design; the ECO stage repairs such a miss. In R29, R30 and R31
  it found none; in R32 it repaired one scan input (-15.0 ps) and a setup
  miss of -20.1 ps on the extracted design, to +2.1 ps, short of its 10 ps
  margin; in R35 one scan input (-1.9 ps) and a setup miss of -6.2 ps, to
  +4.0 ps; in R36 it found no miss and split one scan-enable net over the
  slew limit; in R37 and R39 it found no miss and buffered three nets over
  the slew limit; in R40 and R41 it repaired a setup miss of -14.7 ps at
  two output registers of the drain to +1.4 ps, short of its 10 ps margin,
  and split one net over the slew limit. In R36, R37 and R39 its first
  detailed-route session stopped on DRT-1231 at a scan-enable pin, and the
  second, which takes the stuck net's wires off first, routed clean; in
  R40 and R41 the first session routed clean.
- CI time varies with the load: it took 16 min 59 s at ef8b55a on a quiet machine, 17 min 24 s at eacbc71 beside R41's views, 17 min 29 s at e6a9268 beside R40's placement, 16 min 16 s at f09d02c beside R39's sign-off run, 15 min 57 s at 6808ed4 and 15 min 53 s at 1cf257d on a quiet machine and 19 min 30 s at ad87c09 beside R35's detailed route, under the 20 min aimed at; earlier it took 21 min 8 s at 007a8dc on a quiet machine, 23 min 0 s at 16e8ca4
  beside a full flow run, 19 min 24 s at
  0a79e3f and 21 min 35 s at 4de2ec1, against the
  20 min aimed at, with other runs beside both; 23 min 8 s on a quiet
  machine at b233cdc, and 40 to 69 minutes earlier. The flow to
  placement, most of it timing-driven global placement, sets the time;
  why it took 35 minutes at 8eabe5f and under 20 later was not looked
  into.
