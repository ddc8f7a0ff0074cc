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

![Placed layout](doc/img/placed.png)

The picture is the placed design of run R05 (commit f620db2, the continuous-integration run on a clean clone), drawn by `make image`.

**Not signed off.** The design is placed on its floorplan with scan chains
stitched, and placed setup and hold are met at the slow corner with ideal
clocks. Clock tree, routing, GDS and the full sign-off run have not been
done yet, and the open items are listed below and in `signoff/pending`.

## Targets

The table below gives each target of the specification against the
figure measured so far, with the run that measured it. Runs are recorded
in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Block interval, workload of 2,048 literals and 1,024 sequences | 3,600 cycles | 3,366 cycles | bench, RTL | met |
| Testbench runs on the RTL | all pass | 12 of 12 | bench, RTL | met |
| Line and branch coverage | 90% | 94.2% lines, 92.2% branches | R06 | met |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 / 18 of 20 | R07 | open |
| Placed setup slack at SS (5% OCV, 35 ps, ideal clocks) | -59 ps or better | +21.1 ps, TNS 0 | R05 | met at placement |
| Placed hold slack at SS | 0 or better | +0.6 ps | R05 | met at placement |
| Setup and hold, four modes, SS and FF | met | not run | | open |
| Utilization, cells over core less macros | 56% | 55.8% at placement (sign-off's figure 69.9%) | R05 | open on the final database |
| Placed cells | about 52,000 | 91,269 (LANES = 2, 10 macros) | R05 | over |
| SLVT share of cells | at most 35% | 0.0% at placement | R05 | open until final |
| Hold buffers | under 8% of cell area | not run | | open |
| Static IR drop per rail | 2.4% at workload power | not run | | open |
| Scan chains: 24, lengths within 2%, 30 um spacing | met | 24 of 515 to 516, longest link 23.1 um, 40 lockups | R05 | met at placement |
| Memory BIST on the routed netlist | pass | RTL passes, netlist not run | bench | open |
| Four-state check of control outputs after reset | none unknown | pass, 401 samples | xcheck | met |
| Model frames through the zstd tool | all decompress | 49 blocks, 26 frames | model | met |

The placement figures come from commit f620db2 (run R05), the bench and
coverage figures from the runs that R06 names, and the mutant figures
from R07.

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
| `make image` | `build/arbroath_evl/placed.png` |
| `make check-floorplan`, `make check-scan` | The floorplan and chain rules on the placed design |
| `make check-vectors` | The committed vectors against the generator |
| `python3 model/check_frames.py tests/cases/vectors` | Every passing block through the zstd tool |
| `bash tests/xcheck/run.sh` | The four-state check |
| `make check-cells`, `make check-scan-final`, `make check-shift`, `make check-xcheck` | The own checks on the final database and netlist. `CHECK_DB`, `CHECK_NETLIST` and `CHECK_CHAINS` point them at other inputs |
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

- Placed slack is met with ideal clocks only; the paths closest to zero
  (status counters from `m_axis_sts_tready`, the sequence encoder's state
  loop) have tens of picoseconds, which the clock tree can take away.
- The hub middle zone is at 66.1%, over the plan's 65%.
- The design is 1.8 times the planned cell count even after the area cuts
  of R03. The remaining levers are local clock gating of the FSE table
  flip-flops of the fill group, a first pass that sizes the tree
  description, and sharing the verify group's Huffman weight table
  build with the offset table's builder.
- Mutants: 25 of 30 caught against 26 (R07). Three of the five survivors
  change only the time of a report, and their reasons are in R07.
- Clock tree, routing, GDS, the full sign-off in every mode and corner,
  IR drop, hold buffers and gate-level BIST are not done yet.
- Utilization is sized to 56% at placement, while the plan sets the
  target on the final database, which will read higher.
- A one-hot register for the FSE build's lookup-port select is in the
  head commit after f620db2. The CI run of that commit placed at WNS
  +11.6 ps, TNS 0 and worst hold -4.2 ps (ideal clocks, before any hold
  repair), within the placement noise seen between runs.
