# ==============================================================================
# scan_capture.sdc  Scan capture mode, sign-off constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name tck -period 40000 [get_ports jtag_tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# Capture, with scan_en and scan_mode free. scan_en changes within its
# budget after a clock edge, so its paths into the scan enables are timed
# here. scan_mode stays free because OpenSTA passes no clock edge through an
# ASAP7 ICG whose SE is held at 1.

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ==============================================================================
# Core clock interfaces
# ==============================================================================

set outside [at_mean_arrival clk]

# Scan pins
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# The streams are idle in test and keep their functional budgets
set stream_inputs  [get_ports -filter "direction == input"  {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay  {*}$outside -max 530 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 470 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

# ==============================================================================
# TAP interface
# ==============================================================================

set tap_outside [at_mean_arrival tck]

# The upstream TAP launches TDI and TMS on the falling edge of tck
set_input_delay  {*}$tap_outside -clock_fall -max 16000 [get_ports {jtag_tdi jtag_tms}]
set_input_delay  {*}$tap_outside -clock_fall -min 0     [get_ports {jtag_tdi jtag_tms}]

# jtag_tdo leaves on the falling edge and is captured on the next rising edge
set_output_delay {*}$tap_outside -max 16000 [get_ports jtag_tdo]
set_output_delay {*}$tap_outside -min 0     [get_ports jtag_tdo]

# ==============================================================================
# Crossings and asynchronous inputs
# ==============================================================================

# Every crossing between tck and clk passes an evl_sync, and data is read
# only after its synchronized flag. Bound the skew between flag and data to
# one core period and drop the hold checks that the asynchronous clocks make
# meaningless.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# rst_n is asserted asynchronously and released through evl_reset_sync, so
# its delay is bounded to one core period and its hold check is dropped.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# jtag_trst_n resets the TAP and, through its own evl_reset_sync, the core
# side of the BIST status handshake. It must settle within half a tck period,
# and its hold check is dropped for the same reason.
set_max_delay 20000 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]
