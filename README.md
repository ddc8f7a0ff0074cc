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

The picture is the routed design of R29, drawn by `make image-final`.

**Release 1.0.1 is commit 0a79e3f, signed off by R31.** R31, one `make
signoff NUM_CORES=12` from a clean checkout of 0a79e3f
(`runs/r31_release_pass.rst`), ended `SIGNOFF PASS arbroath_evl: 30
passed` (signoff 1.6d) with the committed views equal to the rebuilt ones
(`rebuilt` 13 of 13) and every own check passing (7 of 7), and `make
signoff` exited 0. `signoff run --release` on its build then ended
`SIGNOFF PASS arbroath_evl: 31 passed`, with an empty list of open items.
Its sign-off figures equal R30's, and `runs/signoff.csv` is unchanged.
The open items below give what stays open, with its figure and cause.

## Releases

The table below gives each release, the run that passed its release bars
and what it changed.

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | de5c0e5 | R25 | First release |
| 1.0.1 | 0a79e3f | R31 | The floorplan screens two zones during global placement, so that every zone of the plan ends under 65% (the hub middle at 62.8%, from 67.6%); hold after global routing is repaired by endpoint kind, which took utilization from 56.02% (R28) to 55.52%; the text views are committed in `views/` and compared with the rebuilt ones by sign-off; the TAP register description is a view |

Either release is rebuilt from its own commit: check the commit out into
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
| Block interval, workload of 2,048 literals and 1,024 sequences | 3,600 cycles | 3,366 cycles | R31 | met |
| Testbench runs on the RTL | all pass | 16 of 16 bench items, every block report within the interface's timing bounds | R31 | met |
| Line and branch coverage | 90% | 95.5% of lines, 93.3% of branches | R31 | met |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | R14, R31 | met |
| Sign-off's comparison of the final netlist with the RTL | every register matched | 7 of 7 items passed: 13,246 of 13,350 registers' next states, every clock, reset, output and macro input proved, no difference in 64 random runs. On R25's netlist the same check failed in R22x's full run and in R24's release run, both beside a running flow, and passed in five other runs (`runs/r24_closing_pass.rst`, section 6) | R31 | met in R29, R30, R31 and R31's release run; unstable on R25's netlist |
| Setup slack, four modes, SS and FF, routed | 0 or better | +15.8 ps at SS (func, mbist), +268 ps at FF; scan modes +3.77 ns | R31 | met |
| Hold slack, four modes, SS and FF, routed | 0 or better | +8.8 ps at SS, +5.9 ps at FF (paths at the SRAMs are estimates, typical-only SRAM views) | R31 | met |
| Slew, capacitance and fanout | within Liberty's and the SDC's limits | none over; worst slew 0.311 ns at FF (limit 0.32), worst load 11.8 fF (limit 23.0) | R31 | met |
| Clock-domain crossings | every crossing listed | 11 of 11 items | R31 | met |
| Setup and hold at every SRAM input, SS and FF, routed | +5 ps or better, hold repaired at FF | `make check-macro-pins` passes at SS and FF | R31 | met |
| Utilization, cells over core less macros, final | 56% | 55.52% (12,315.0 um2 with taps; sign-off's figure 69.31%); R28 read 56.02% at global route before the hold repair by endpoint kind | R31 | met |
| Placed cells, planned size corrected by unit | about 91,400 placed, 95,200 final (first estimate 52,000) | 95,086 final cells | R19, R31 | met |
| SLVT share of cells | at most 35% | 0.76% | R31 | met |
| Hold buffers | under 8% of cell area | 1,911 buffers (1,790 `HB1xp67`), 0.92% | R31 | met |
| Static IR drop per rail | 2.4% at workload power, 3% at 1.25 times | 1.56% on VDD and 2.12% on VSS, worst at FSE table 1 (estimate, typical SRAM views); 1.95% and 2.65% at 1.25 times | R31 | met |
| Router violations, DRC, LVS | none | routing 6 of 6, DRC and LVS pass | R31 | met |
| Scan chains: 24, lengths within 2%, 30 um spacing, lockups | met | 24 of 507 to 508, 47 lockups, longest link 23.7 um | R31 | met |
| Scan shift through every chain of the final netlist | pass | pass, 24 chains | R31 | met |
| Memory BIST on the routed netlist | pass on every macro (10 at two lanes) | gate-level runs 24 of 24 at SS and FF, BIST on all 10 macros | R31 | met |
| Four-state check of control outputs after reset | none unknown | pass, 401 samples | R31 | met |
| Hand-off views read back at a top | port slacks of the models beside the flat run | VIEWS PASS: the abstract placed at a small top with every lattice pad over two M9 straps; models minus flat at SS: inputs -16.5 to +8.2 ps setup and -3.4 to +2.9 ps hold, outputs -4.2 to 0.0 ps setup and 0.0 to +3.6 ps hold; at FF within 4 ps | R31 | met |
| Model frames through the zstd tool | all decompress | 49 blocks, 26 frames | model | met |
| Zone density, every zone of the plan, final database | 65% | 62.8% at most (hub middle); 67.6% in R24 without the zone screens | R31 | met |
| Continuous integration wall time | 20 min | 19 min 24 s at commit 0a79e3f and 21 min 35 s at commit 4de2ec1, each in a clean clone with an empty HOME; at 0a79e3f single-threaded analysis runs and at 4de2ec1 a three-job bench run (its first 8 minutes) ran beside it; 23 min 8 s on a quiet machine at commit b233cdc | CI of 0a79e3f, 4de2ec1 and b233cdc | open: met once, not with margin |

The R31 figures come from sign-off's run of R31 with `--record`
(`runs/signoff.csv`, unchanged since R29) and the own checks of the same
`make signoff` (`runs/r31_release_pass.rst`), at commit 0a79e3f, the
release. R29 and R30 gave the same figures for the same design and
flow.

## RTL freeze

The RTL is frozen at commit dc4061d, whose `rtl/` tree the
continuous-integration run of that commit placed and R10 routed. Coverage
runs in continuous integration from here on, and an RTL change from now on
names in its commit the report, review finding or failing test that calls
for it. Release 1.1 lifts the freeze for changes that save area, each
named by its row of the area budget (plan, section 4.11).

| Commit | RTL change | Reason |
|---|---|---|
| 876fd19 | `evl_ver_arbiter` reports idle only when no read is granted in the same cycle | the corrupt run's halt phase hung on the frozen RTL (R12) |
| 27861a2 | the drain's output stage holds the port register alone, with no skid register | area budget row 2 |
| 9e46f1e | the start rows of the Huffman streams are derived from their lengths and no longer stored in the region descriptor | area budget row 4 |
| 6f6d298 | the buffer registers only the requested 64-bit part of a verify read | area budget row 5 |
| 9577084 | dec_hdr reads through the row reader of Huffman lane 0 | area budget row 3 |
| ecf0199 | seq_dec builds its three tables with one builder and one count bank | area budget row 1 |
| 2514349 | `stream_rows` written out stream by stream, and lane 0's header ownership through a wire | the four-state check's Icarus run stopped at elaboration on the two constructs |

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
| `make own-checks`, or `make check-cells`, `make check-floorplan-final`, `make check-scan-final`, `make check-shift`, `make check-xcheck`, `make check-macro-pins` | The own checks on the final database and netlist, with a summary. `CHECK_DB`, `CHECK_NETLIST` and `CHECK_CHAINS` point them at other inputs, and `SIGNOFF_DIR` at the sign-off run whose parasitics the macro pin check reads |
| `make views` | The hand-off views of the final design in `build/arbroath_evl/views/`, then their check. The views are the GDS, the LEF abstract, the netlist with and without physical cells, the SPEF, a Liberty model at SS and one at FF with their min models and clock arrival, the chain and TAP register descriptions and the SDC of each mode. `make view-files` writes them without running the flow, and `VIEWS_DB` and `VIEWS_GDS` point it at other inputs |
| `make release-views` | Copies the committed views (all but the GDS, the SPEF and the two netlists) from the build into `views/` |
| `make check-views` | The views read back at a small top, with the models' port slacks beside those of the sign-off run in `build/signoff/full` (`VIEWS_SIGNOFF` points it at another) |
| `make ir-report RUN=R21` | Every table and drop map of `doc/ir.rst` (`doc/ir_figures.rst`, `doc/img/ir_VDD.png` and `ir_VSS.png`) from the sign-off folder `SIGNOFF_DIR` and its run's DEF, `IR_DEF` (default `build/arbroath_evl/6_final.def`) |
| `make signoff` | The design to GDS, its views, the sign-off run with `--record` into `build/signoff/full` (whose rebuilt check compares `views/` with the views just built), every own check with the views' read-back check, and a summary |
| `signoff run signoff/arbroath_evl.toml --only lock,design,bench` | The testbench on the RTL |

`build/` may be a link to a cache folder. Everything in it is rebuilt by
make from committed files.

## Contents

| Folder | Content |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), and for the integrator the integration notes (`integration.rst`), the test description (`test.rst`) and the IR drop report (`ir.rst`) |
| `rtl/` | SystemVerilog, one module a file; `arbroath_evl` is the top, `LANES = 2` |
| `tb/` | The self-checking testbench and the SRAM models, which the specification's lock holds, and `tb/pending`, the list of open items that sign-off reads (empty) |
| `model/` | The Python reference model and its zstd cross-check |
| `tests/` | The vector generator and sets, the four-state check, the scan checks, planted faults |
| `constraints/` | One SDC for each mode, and the flow's own |
| `flow/`, `Makefile` | The flow's Tcl library and settings |
| `signoff/` | Sign-off configuration and the locked limits |
| `views/` | The committed hand-off views, generated by `make views` and copied by `make release-views`: LEF abstract, Liberty at SS and FF with min models and clock arrival, chain and TAP descriptions, the SDC of each mode |
| `runs/` | The run table and the records of the runs that decided something |

## Open items

- Release 1.1 must bring sign-off's cell area from 12,208.6 um2 to
  10,377 um2 or less on a smaller outline, at the same function and
  clock. The plan's section 4.11 splits R30's area by kind and unit and
  budgets the changes; no change has landed yet.
- Sign-off's `rtl` check gave two verdicts on one netlist: on the
  netlist of R22x, R24 and R25 (one database) it passed in the full runs
  of R24 and R25, in R25's release run and in two runs of `--only rtl -j 1`
  (one with patience 0.2), and failed with the same 1,373 unproved points
  in the two runs made beside a running flow (R22x's full run, R24's
  release run). The cause inside the command was not traced; patience does
  not explain it. On the present netlist it passed in R29, R30, R31 and
  R31's release run.
- Hold margin is +8.8 ps at SS and +5.9 ps at FF; paths at the SRAMs are
  timed on typical-only SRAM views, so their figures are estimates.
- The hold repair by endpoint kind gives a scan input fed by a chain
  element 10 ps after global routing. In R23's comparison of R21's
  databases one scan input lost 15.5 ps between global routing and the
  extracted design; the ECO stage repairs such a miss, and in R29, R30
  and R31 it found none to repair.
- CI took 19 min 24 s at 0a79e3f and 21 min 35 s at 4de2ec1, against the
  20 min aimed at, with other runs beside both; 23 min 8 s on a quiet
  machine at b233cdc, and 40 to 69 minutes earlier. The flow to
  placement, most of it timing-driven global placement, sets the time;
  why it took 35 minutes at 8eabe5f and under 20 later was not looked
  into.
