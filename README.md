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

The picture is the routed design of run R10 (the first full pass), drawn
by `make image-final`.

**Not signed off.** The first full pass is routed with no router
violations and streamed to GDS, and the whole sign-off run on it (R10)
met setup and hold in all four modes at SS and FF, with LVS, DRC,
routing, clocks, equivalence with the synthesized netlist and gate-level
BIST passing. It ended SIGNOFF FAIL, because seventeen checks that passed
still had rows in `signoff/pending` from before the routed design. Those
rows are removed, and the checks that failed (slew, static drop, mutants
and the RTL comparison) are listed there with their figures, beside the
project's own misses. The open items are listed below.

## Targets

The table below gives each target of the specification against the
figure measured so far, with the run that measured it. Runs are recorded
in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Block interval, workload of 2,048 literals and 1,024 sequences | 3,600 cycles | 3,366 cycles | bench, R10 | met |
| Testbench runs on the RTL | all pass | 12 of 12, the corrupt run with its halt phase | bench, R12 | met |
| Line and branch coverage | 90% | sign-off's coverage check passes | R12 | met |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 / 18 of 20 | R12 | open |
| Sign-off's comparison of the final netlist with the RTL | every register matched | 8,897 of 13,089 registers unmatched, names lost in synthesis | R10 | open |
| Setup slack, four modes, SS and FF, routed | 0 or better | +3.4 ps at SS (func, mbist), +289 ps at FF; scan modes +3.78 ns | R10 | met |
| Hold slack, four modes, SS and FF, routed | 0 or better | +4.0 ps at FF, +5.9 ps at SS, every mode | R10 | met |
| Slew, capacitance and fanout | within Liberty's and the SDC's limits | 27 pins over 0.32 ns at SS, 60 at FF | R10 | open |
| Port registers within 30 ps of the mean clock arrival | 30 ps | -54.1 ps at SS in the routed design's tree (sign-off's clocks check, whose ASAP7 bar is 5% of the period, passes); +15.0 ps in the tree of e445756 | R09, R10 | open |
| SRAM clock pins ahead of their registers at FF | 36 ps | -82 to +19 ps (first tree), -41 to +61 ps (tree of e445756) | R09 | open |
| Utilization, cells over core less macros, final | 56% | 58.23% (sign-off's figure 71.52%) | R10 | open |
| Placed cells | about 52,000 | 95,452 final (LANES = 2, 10 macros) | R10 | over |
| SLVT share of cells | at most 35% | 0.55% | R10 | met |
| Hold buffers | under 8% of cell area | 1,532 buffers, 0.90% | R10 | met |
| Static IR drop per rail | 2.4% at workload power | 3.36% on VSS, 3.29% on VDD (estimate) | R10 | open |
| Router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass, the macros taken as their LEF pins | R10 | met |
| Scan chains: 24, lengths within 2%, 30 um spacing, lockups | met | 24 of 515 to 516, longest link 23.7 um, 47 lockups | R10 | met |
| Scan shift through every chain of the final netlist | pass | pass, 24 chains | R10 | met |
| Memory BIST on the routed netlist | pass on every macro (10 at two lanes) | all 12 runs pass on the routed netlist, BIST on all 10 macros | R10 | met |
| Four-state check of control outputs after reset | none unknown | pass, 401 samples | R10 | met |
| Model frames through the zstd tool | all decompress | 49 blocks, 26 frames | model | met |

The R10 figures come from the sign-off run `signoff run
signoff/arbroath_evl.toml --record` and `make own-checks` on the routed
design of the first full pass. Its RTL is that of commit dc4061d, frozen
below, and its flow settings are those of commit dddaaa6. The clock tree
of the flow changed after it (R09), so `make signoff` at the head commit
builds a different tree, which has been measured through global routing
but not yet routed.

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
| `bash .ci/run` | The continuous-integration checks, ending in `CI: N passed, N failed` |
| `make place` | Synthesis, floorplan, scan swap and stitch, placement and the placed report in `build/arbroath_evl/` |
| `make cts`, `make grt`, `make route`, `make final` | The clock tree with its taps, balance and repair, global routing, detailed routing with fill, and the final database, netlist, SPEF and GDS (`6_final.*`) |
| `make cts-report` | The tree's latency, branch arrivals, port-register offset, macro leads and hold buffers at SS and at FF, in `build/arbroath_evl/reports/cts_WC.rpt` and `cts_BC.rpt` |
| `make image`, `make image-final` | `build/arbroath_evl/placed.png` and the routed `final.png` |
| `make power-sources` | `signoff/arbroath_evl.power.toml`, the bump feed points for the drop analysis, from those that the power grid writes |
| `make check-floorplan`, `make check-scan` | The floorplan and chain rules on the placed design |
| `make check-vectors` | The committed vectors against the generator |
| `python3 model/check_frames.py tests/cases/vectors` | Every passing block through the zstd tool |
| `bash tests/xcheck/run.sh` | The four-state check |
| `make own-checks`, or `make check-cells`, `make check-scan-final`, `make check-shift`, `make check-xcheck` | The own checks on the final database and netlist, with a summary. `CHECK_DB`, `CHECK_NETLIST` and `CHECK_CHAINS` point them at other inputs |
| `make views` | The hand-off views of the final design in `build/arbroath_evl/views/`, which are the GDS, the LEF abstract, the netlist without physical cells, the SPEF, a Liberty model at SS and one at FF, and the SDC of each mode. `make view-files` writes them without running the flow, and `VIEWS_DB` and `VIEWS_GDS` point it at other inputs |
| `make signoff` | The design to GDS, the sign-off run with `--record` into `build/signoff/full`, every own check and a summary |
| `signoff run signoff/arbroath_evl.toml --only lock,design,bench` | The testbench on the RTL |

`build/` may be a link to a cache folder. Everything in it is rebuilt by
make from committed files.

## Contents

| Folder | Content |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface (`interface.rst`) and the design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module a file; `arbroath_evl` is the top, `LANES = 2` |
| `tb/` | The self-checking testbench and the SRAM models |
| `model/` | The Python reference model and its zstd cross-check |
| `tests/` | The vector generator and sets, the four-state check, the scan checks, planted faults |
| `constraints/` | One SDC for each mode, and the flow's own |
| `flow/`, `Makefile` | The flow's Tcl library and settings |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | The run table and the records of the runs that decided something |

## Open items

- RTL comparison: 256 flip-flops lose their names in synthesis, so
  sign-off cannot match 8,897 of 13,089 registers of the final netlist to
  the RTL (R10). The netlist equals the synthesized one and passes every
  bench run. Synthesis is to keep the flip-flop names.
- Slew: 27 pins are over the 0.32 ns limit at SS and 60 at FF on the
  routed design (R10). An ECO stage that runs `repair_design` on the routed
  database and routes the change is the next step.
- The SRAM clock pins do not lead their registers by 36 ps at FF. The tree
  of commit e445756 brings the port registers within 15 ps of the mean and
  the branches within 23 ps of each other, but the macros' taps lie 80 to
  190 um from their pins, and wire delay does not scale with the corner
  (R09). A trunk past the macros' pin edges, or clock gates placed at the
  centre of their branches, is the next step. Hold is repaired at FF
  instead.
- The head commit's clock tree has been measured through global routing
  (R09) but not yet routed. The routed figures are from the first tree.
- Utilization is 58.23% on the final database against the plan's 56%,
  because the clock tree and hold buffers add 2.3 points. The outline is
  to be redrawn for the final cell area.
- The design is 1.8 times the planned cell count even after the area cuts
  of R03. The remaining levers are local clock gating of the FSE table
  flip-flops of the fill group, a first pass that sizes the tree
  description, and sharing the verify group's Huffman weight table
  build with the offset table's builder.
- Mutants: 25 of 30 caught against 26 (R12), with the five survivors of
  R07. No passing test reaches them: two change only the time of a FAIL,
  one cannot fire, one changes only power, and the in-flight count shows
  only in the read-port fault that commit 876fd19 corrected.
- The hub middle zone is at 66.1%, over the plan's 65% (R05).
- The hand-off views are written from the final database (R11), but no
  top has read them yet, and the Liberty models list the supplies as plain
  inputs.
