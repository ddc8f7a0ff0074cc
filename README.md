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

The picture is the routed design of run R20, the closing full pass, drawn
by `make image-final`.

**Release 1.0, not signed off.** Release 1.0 is the design of the closing
full pass R20, built by `make signoff` from a clean checkout: synthesis to
detailed routing at commit c60eefc, and the ECO stage, final stage,
sign-off run and own checks at commit 868c9a6, which changes nothing that
the earlier stages read. Its sign-off run passed 27 checks, among them
setup in all four modes at SS and FF, slew and capacitance, static drop
on both rails, mutants, equivalence, gate-level BIST on all ten macros,
DRC and LVS. It ended SIGNOFF FAIL on two items: a crossing entry that
named a register the new synthesis no longer has (corrected in the
configuration, section below), and one hold miss of 2.7 ps at SS from
scan_in[1] to the first element of its chain, which the ECO stage found
but could not route. The open items below give each with its figure and
cause.

## Targets

The table below gives each target of the specification against the
figure measured, with the run that measured it. Runs are recorded in
`runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Block interval, workload of 2,048 literals and 1,024 sequences | 3,600 cycles | 3,366 cycles | R20 | met |
| Testbench runs on the RTL | all pass | 16 of 16 bench items, every block report within the interface's timing bounds | R20 | met |
| Line and branch coverage | 90% | sign-off's coverage check passes | R20 | met |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | R14, R20 | met |
| Sign-off's comparison of the final netlist with the RTL | every register matched | every register and macro input proved (7 of 7 items) | R20 | met |
| Setup slack, four modes, SS and FF, routed | 0 or better | +8.6 ps at SS (func, mbist), +277 ps at FF; scan modes +3.78 ns | R20 | met |
| Hold slack, four modes, SS and FF, routed | 0 or better | -2.7 ps at SS, scan_in[1] to the first element of its chain, every mode | R20 | open |
| Slew, capacitance and fanout | within Liberty's and the SDC's limits | none over in any mode or corner, every port buffered | R20 | met |
| Clock-domain crossings | every crossing listed | one entry names a register that no longer crosses; with the corrected entry the check passes (11 of 11) | R20 | open |
| Setup and hold at every SRAM input, SS and FF, routed | +5 ps or better, hold repaired at FF | `make check-macro-pins` passes at SS and FF | R20 | met |
| Utilization, cells over core less macros, final | 56% | 55.60% (sign-off's figure 69.37%) | R20 | met |
| Placed cells, planned size corrected by unit | about 91,400 placed, 95,200 final (first estimate 52,000) | 94,971 final cells | R19, R20 | met |
| SLVT share of cells | at most 35% | 0.85% | R20 | met |
| Hold buffers | under 8% of cell area | 1,726 buffers, 1.02% | R20 | met |
| Static IR drop per rail | 2.4% at workload power, 3% at 1.25 times | 1.55% on VDD and 2.11% on VSS (1.94% and 2.64% at 1.25 times), worst at FSE table 1 (estimate, typical SRAM views) | R20 | met |
| Router violations, DRC, LVS | none | 0 router violations; DRC and LVS pass, the macros taken as their LEF pins | R20 | met |
| Scan chains: 24, lengths within 2%, 30 um spacing, lockups | met | 24 of 507 to 508, 46 lockups; one link of chain 5 at 30.3 um | R20 | open |
| Scan shift through every chain of the final netlist | pass | pass, 24 chains | R20 | met |
| Memory BIST on the routed netlist | pass on every macro (10 at two lanes) | gate-level runs 24 of 24 at SS and FF, BIST on all 10 macros | R20 | met |
| Four-state check of control outputs after reset | none unknown | pass, 401 samples | R20 | met |
| Hand-off views read back at a top | port slacks of the models beside the flat run | views built; their check ends VIEWS FAIL with 4 faults (`build/checks/check-views.log`) | R20 | open |
| Model frames through the zstd tool | all decompress | 49 blocks, 26 frames | model | met |
| Continuous integration wall time | 20 min | 40 min 52 s on a quiet machine at commit 8eabe5f (flow to placement 35 min); 38 min 54 s beside a sign-off run (R19) | CI of 8eabe5f | open |

The R20 figures come from sign-off's run with `--record`
(`runs/signoff.csv`) and the own checks of the same `make signoff`. The
head commit differs from the pass in four ways that it has not been
routed with: the stitch keeps a link within the 30 um rule first (commit
fc45e1b, checked at placement by continuous integration), the crossing
entry is corrected (commit a4beb78), the pending list names R20's
hold miss, and after global routing the flow measures the port budgets
again and repairs hold with 15 ps of margin (commit 8eabe5f, not yet run
past placement).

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

- Hold: scan_in[1] misses hold by 2.7 ps at SS in every mode on R20, at
  the first element of its chain, whose clock branch arrives after the
  register that the port budget refers to. The port buffers of c6500fa
  met scan_in[4] and scan_in[22], which missed in R13. The ECO stage
  found the miss and inserted one hold buffer on two nets, but its
  detailed route re-read the whole design and reported 1,191,934
  violations at 40% of its first pass, so it was stopped and the final
  stage ran without the buffer (R20). The stage's route needs the changed
  nets routed in the router's own session or with every other net held.
  The cause found since: the flow's port budgets count from the mean
  clock arrival that the tree stage measured on placement estimates and
  wrote into its SDC as numbers, while sign-off measures it on the routed
  tree; and R20's fast-corner hold lost 9.8 ps of the flow's 10 ps margin
  between global and detailed routing. The head (8eabe5f) reads the flow's
  SDC again after global routing, so that the reference follows the
  routed clock wires, and repairs setup and hold there with a hold margin
  of 15 ps (`flow/grt_post.tcl`). This has not been run: run R21 of
  8eabe5f was started and stopped during synthesis, because the session
  had less time left than a full pass takes (about 3 h 40 min).
- Crossings: R20's sign-off failed on a crossing entry that named the
  BIST link's fresh flag, which the new synthesis keeps as a register of
  its own. The entry is corrected in the head, and the crossings check
  passes on R20's database with it.
- Chain spacing: one link of chain 5 is 30.3 um on R20 against 30 um, so the own chain check fails. The head's stitch (fc45e1b) keeps such a link within the rule first and passed the chain check at placement in continuous integration, but it has not been routed.
- Views: the views of R20 are built, and their read-back check ends with 4 faults, not yet sorted by cause.
- CI takes 38 min 54 s beside a sign-off run (R19) and 57 min beside a
  detailed route, against the 20 min aimed at. The flow to placement
  alone takes over 20 minutes, most of it in timing-driven global
  placement on under two cores, so the lanes side by side cannot reach
  the aim.
- The hub middle zone's limit of 67.5% rests on R13's routed result
  (R19).
- The ECO stage keeps a margin of 1 ps for hold, and sign-off read the
  one miss 0.3 ps worse than the stage's extraction.
- `signoff run --release` was not run on R20, whose sign-off run already
  fails.
