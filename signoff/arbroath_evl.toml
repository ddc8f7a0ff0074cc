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
