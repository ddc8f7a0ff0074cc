# ============================================================================
# arbroath_evl.toml  Sign-off configuration of the Arbroath-EVL block
# ============================================================================

include = ["signoff/arbroath_evl.limits.toml", "signoff/arbroath_evl.power.toml"]
design  = "design.json"
patience = 6

# A stage's database can be judged early with -D final=4_cts
[vars]
final = "6_final"

[files]
synth = "build/arbroath_evl/1_synth.v"
odb   = "build/arbroath_evl/$final.odb"
gds   = "build/arbroath_evl/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# Port budgets that the specification leaves open: the scan pins while
# functional and the streams while in a scan mode, which are idle there
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "s_axis_*"
modes     = ["scan_shift", "scan_capture"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["scan_shift", "scan_capture"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Macros, with the project's own behavioural models
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# Faults that the project's own checks must catch
[[fault]]
patch   = "tests/faults/xcheck_status_reset.patch"
command = "bash tests/xcheck/run.sh"
says    = "XCHECK FAIL"

[[fault]]
patch   = "tests/faults/cdc_checker_sync.patch"
command = "bash tests/cdc/run.sh"
says    = "CDC FAIL"

[[fault]]
patch   = "tests/faults/cdc_status_reset.patch"
command = "bash tests/cdc/run.sh"
says    = "CDC FAIL"

[[fault]]
patch   = "tests/faults/cdc_toggle_reset.patch"
command = "bash tests/cdc/run.sh"
says    = "CDC FAIL"

# Scan, added by the flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and scan_mode only opens the clock gates for test"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clock branches"

[[allow]]
what   = "constant_output"
names  = ["m_axis_sts_tdata[30]", "m_axis_sts_tdata[31]", "m_axis_sts_tlast"]
reason = "the status kind in bits 31:28 is 1 to 3, and every status word is a packet of one beat"

# Crossings between tck and clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_run", "u_tap.mbist_write", "u_mbist.u_link.status_toggle", "u_tap.u_status.status_ack"]
reason = "RUN, the MBIST_CTRL write flag and the status toggle and acknowledge, each through an evl_sync of two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.mbist_checker"]
reason = "CHECKERBOARD changes on the tck edge that changes RUN and the TAP holds it until the next MBIST_CTRL update. The controller loads it into checkerboard_q only in the first cycle of a run request, after RUN has passed u_run_sync, so it has been stable for at least one clk period"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.u_link.status_word"]
reason = "the BIST status word is held from its toggle until the TAP side acknowledges it, through a core reset too, and is read only when the synchronized toggle differs from the acknowledge. A TAP reset clears both sides, the toggle synchronizer asynchronously, so no stale toggle reads a word that the reset is changing"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1_n", "u_reset_sync.stage2_n"]
reason = "the core reset is asserted asynchronously and released through evl_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["jtag_trst_n"]
to     = ["u_tap.u_status.u_toggle_sync.stage1", "u_tap.u_status.u_toggle_sync.sync_out"]
reason = "the TAP reset clears the status toggle synchronizer asynchronously with the rest of the TAP, because it may come while tck is stopped"

[[crossing]]
scheme = "reset"
from   = ["jtag_trst_n"]
to     = ["u_mbist.u_link.u_tap_reset_sync.stage1_n", "u_mbist.u_link.u_tap_reset_sync.stage2_n"]
reason = "the TAP reset also resets the core side of the status handshake, asserted asynchronously and released in the clk domain through evl_reset_sync"

[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
reason = "TRST resets the TAP registers asynchronously, as IEEE 1149.1 defines it, and is released while tck is idle"

# Registers that synthesis removes
[[retimed]]
registers = ["u_verify_group.u_seq_dec.u_reader.base", "u_fill_group.u_seq_enc.of_state[5]"]
reason    = "no reset, and loaded only with a constant (the tied base_row, bit 5 of of_next), so synthesis puts the constant in their place"

# Hand-off views committed in views/, against those that make views builds
# from the final database
[[rebuilt]]
committed = "views/*.lef"
built     = "build/arbroath_evl/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/arbroath_evl/views/*.lib"

[[rebuilt]]
committed = "views/*.clocks"
built     = "build/arbroath_evl/views/*.clocks"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/arbroath_evl/views/*.sdc"

[[rebuilt]]
committed = "views/*.chains"
built     = "build/arbroath_evl/views/*.chains"

[[rebuilt]]
committed = "views/*.tap"
built     = "build/arbroath_evl/views/*.tap"
