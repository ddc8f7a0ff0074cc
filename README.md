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

The picture is the routed design of run R13 (the second full pass), drawn
by `make image-final`.

**Not signed off.** The second full pass (R13) was built by `make
signoff` from a clean checkout, routed with no router violations and
streamed to GDS. Its sign-off run passed 24 checks, among them setup in
all four modes at SS and FF, slew and capacitance, LVS, DRC, routing,
clocks, equivalence with the synthesized netlist and gate-level BIST on
every macro. It ended SIGNOFF FAIL on two hold misses of 3.8 ps (SS) and
0.9 ps (FF) at scan inputs, which had no pending row, and left four checks
open: static drop, the RTL comparison, mutants and one unbuffered scan
input. Every miss is now listed in `signoff/pending` with its figure, and
the open items are listed below.

## Targets

The table below gives each target of the specification against the
figure measured so far, with the run that measured it. Runs are recorded
in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Block interval, workload of 2,048 literals and 1,024 sequences | 3,600 cycles | 3,366 cycles | bench, R13 | met |
| Testbench runs on the RTL | all pass | 12 of 12, every block report within the interface's timing bounds | bench, R14 | met |
| Line and branch coverage | 90% | sign-off's coverage check passes | R12 | met |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | R14 | met |
| Sign-off's comparison of the final netlist with the RTL | every register matched | 10,092 of 13,365 registers and 39 of 1,063 macro inputs unproved; 24 flip-flops mapped from memories lose their names in synthesis | R13 | open |
| Setup slack, four modes, SS and FF, routed | 0 or better | +18.5 ps at SS (func, mbist), +296 ps at FF; scan modes +3.77 ns | R13 | met |
| Hold slack, four modes, SS and FF, routed | 0 or better | -3.8 ps at SS and -0.9 ps at FF, one scan input each, every mode | R13 | open |
| Slew, capacitance and fanout | within Liberty's and the SDC's limits | none over in any mode or corner | R13 | met |
| Port registers within 30 ps of the mean clock arrival | 30 ps | 17.6 ps at SS, 13.3 ps at FF (tree report at the clock tree) | R13 | met |
| Setup and hold at every SRAM input, SS and FF, routed | +5 ps or better, hold repaired at FF | setup +18.5 ps at SS, hold +46.3 ps at FF, all 1,053 inputs of the 10 macros timed on one nominal extraction (estimate, typical SRAM views; `make check-macro-pins`, func and mbist) | R13, R13m | met |
| Utilization, cells over core less macros, final | 56% | 55.99% (sign-off's figure 69.64%) | R13 | met |
| Placed cells | about 52,000 | 95,215 final (LANES = 2, 10 macros) | R13 | over |
| SLVT share of cells | at most 35% | 0.54% | R13 | met |
| Hold buffers | under 8% of cell area | 1,486 buffers, 0.87% | R13 | met |
| Static IR drop per rail | 2.4% at workload power | 2.11% on VSS, 1.55% on VDD with the new grid on R13's routed database (estimate) | R16 | met, full pass to confirm |
| Router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass, the macros taken as their LEF pins | R13 | met |
| Scan chains: 24, lengths within 2%, 30 um spacing, lockups | met | 24 of 512 to 513, longest link 24.7 um, 44 lockups | R13 | met |
| Scan shift through every chain of the final netlist | pass | pass, 24 chains, 1,571 bits | R13 | met |
| Memory BIST on the routed netlist | pass on every macro (10 at two lanes) | all 12 runs pass on the routed netlist at SS and FF, BIST on all 10 macros | R13 | met |
| Four-state check of control outputs after reset | none unknown | pass, 401 samples | R13 | met |
| Model frames through the zstd tool | all decompress | 49 blocks, 26 frames | model | met |

The R13 figures come from `make signoff` in a clean checkout, whose sign-off
run (`signoff run signoff/arbroath_evl.toml --record`) and own checks ran
on the routed design of the second full pass. Synthesis to detailed
routing ran at commit b64e4eb and the last stages at commit f4f7222, which
only renames nets that share an instance's name (R13). The head commit
adds a buffer at each scan input (c6500fa), which has not yet been routed.

## RTL freeze

The RTL is frozen at commit dc4061d, whose `rtl/` tree the
continuous-integration run of that commit placed and R10 routed. Coverage
runs in continuous integration from here on, and an RTL change from now on
names in its commit the report, review finding or failing test that calls
for it.

| Commit | RTL change | Reason |
|---|---|---|
| 876fd19 | `evl_ver_arbiter` reports idle only when no read is granted in the same cycle | the corrupt run's halt phase hung on the frozen RTL (R12) |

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
| `make check-floorplan`, `make check-scan` | The floorplan, zone and chain rules on the placed design. `FLOORPLAN_DB` points the floorplan check at another database |
| `make units` | Cells by unit of the final database and the synthesized netlist, and of the RTL mapped module by module, in `build/arbroath_evl/reports/units_*.rpt` |
| `make check-vectors` | The committed vectors against the generator |
| `python3 model/check_frames.py tests/cases/vectors` | Every passing block through the zstd tool |
| `bash tests/xcheck/run.sh` | The four-state check |
| `make own-checks`, or `make check-cells`, `make check-scan-final`, `make check-shift`, `make check-xcheck`, `make check-macro-pins` | The own checks on the final database and netlist, with a summary. `CHECK_DB`, `CHECK_NETLIST` and `CHECK_CHAINS` point them at other inputs, and `SIGNOFF_DIR` at the sign-off run whose parasitics the macro pin check reads |
| `make views` | The hand-off views of the final design in `build/arbroath_evl/views/`, then their check. The views are the GDS, the LEF abstract, the netlist with and without physical cells, the SPEF, a Liberty model at SS and one at FF with their clock arrival, the chain description and the SDC of each mode. `make view-files` writes them without running the flow, and `VIEWS_DB` and `VIEWS_GDS` point it at other inputs |
| `make check-views` | The views read back at a small top, with the models' port slacks beside those of the sign-off run in `build/signoff/full` (`VIEWS_SIGNOFF` points it at another) |
| `make ir-figures RUN=R20` | The figures table of `doc/ir.rst` from the sign-off folder |
| `make signoff` | The design to GDS, the sign-off run with `--record` into `build/signoff/full`, every own check with the views and their check, and a summary |
| `signoff run signoff/arbroath_evl.toml --only lock,design,bench` | The testbench on the RTL |

`build/` may be a link to a cache folder. Everything in it is rebuilt by
make from committed files.

## Contents

| Folder | Content |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), and for the integrator the integration notes (`integration.rst`), the test description (`test.rst`) and the IR drop report (`ir.rst`) |
| `rtl/` | SystemVerilog, one module a file; `arbroath_evl` is the top, `LANES = 2` |
| `tb/` | The self-checking testbench and the SRAM models |
| `model/` | The Python reference model and its zstd cross-check |
| `tests/` | The vector generator and sets, the four-state check, the scan checks, planted faults |
| `constraints/` | One SDC for each mode, and the flow's own |
| `flow/`, `Makefile` | The flow's Tcl library and settings |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | The run table and the records of the runs that decided something |

## Open items

- Hold: two scan inputs miss hold by 3.8 ps at SS and 0.9 ps at FF in
  every mode (R13), and scan_in[4] reaches its chain with no buffer.
  Commit c6500fa puts a buffer at each scan input, which lengthens both
  paths. It has been stitched and checked on a placed design, but not
  routed.
- Static drop: 2.90% on VSS and 3.61% on VDD against 2.4% (R13), worst at
  the FSE table macros on the east edge, where M6 carried most of it. M7
  straps every 5.4 um and a new bump lattice phase give 2.11% and 1.55%
  on R13's routed database with the grid rebuilt (R16). The new grid has
  not yet been placed and routed through.
- RTL comparison: 10,092 of 13,365 registers stay unproved (R13). State
  machines keep their names since R13, but 24 flip-flops that synthesis
  maps from memories still carry Yosys's names. The netlist equals the
  synthesized one and passes every bench run.
- The ECO stage (`make eco`) saw both hold misses of R13 on R13's routed
  database and repaired them with 131 hold buffers (R18), but its detailed
  route was stopped: the router's first pass took the memory of a full
  route (23 GB and rising at a fifth of the pass), so the stage needs the
  memory of the route stage. The routed result of the stage is unmeasured.
- The design is 1.8 times the planned cell count even after the area cuts
  of R03. The remaining levers are local clock gating of the FSE table
  flip-flops of the fill group, a first pass that sizes the tree
  description, and sharing the verify group's Huffman weight table
  build with the offset table's builder.
- The hub middle zone reads 67.2% on R13's final database. The plan now
  limits it to 67.5% on R13's routed result (R19), which no other routed
  design has shown yet.
- The hand-off views of R13's database pass their check at a small top
  for the abstract, netlists, chain description and GDS (R13v). The
  timing models carry the derates that `write_timing_model` leaves out
  through constraints computed again by `flow/model_arcs.tcl`, and agree
  with sign-off's flat timing within 6 ps at FF. At SS the unbuffered scan
  inputs read up to 17.9 ps better than flat, and hold at the outputs reads
  better on the models by the margin that the integration notes give, so
  the check fails; its FF step also shows the 1.0 ps hold miss at a scan
  input.
