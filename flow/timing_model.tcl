# ==============================================================================
# timing_model.tcl  Liberty model of the final design at one corner
# ==============================================================================

set design   $::env(DESIGN_NAME)
set corner   $::env(EVL_VIEWS_CORNER)
set database $::env(EVL_VIEWS_DB)
set views    $::env(EVL_VIEWS_DIR)
set work     $::env(EVL_VIEWS_WORK)
set spef     $views/$design.spef
set sdc      $::env(EVL_VIEWS_SDC)

set lib_key [string toupper $corner]_LIB_FILES
if {![info exists ::env($lib_key)]} {
  utl::error FLW 933 "No Liberty files for the corner $corner ($lib_key)."
}
foreach file [list $database $spef $sdc {*}$::env($lib_key)] {
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 934 "No file at $file, or it is empty."
  }
}

source $::env(PLATFORM_TCL)
foreach lib $::env($lib_key) {
  read_liberty $lib
}
read_db $database
read_spef $spef

# Port budgets count from the registers' mean clock arrival on the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ==============================================================================
# Model
# ==============================================================================

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $work/${design}_$corner.lib

# ==============================================================================
# Clock arrival
# ==============================================================================

# The model holds the whole tree's earliest and latest insertion only. The
# top needs the mean arrival, from which the port budgets count.
set stream [open $views/${design}_$corner.clocks w]
puts $stream "# Mean clock arrival at the registers of $design, $corner corner, ps"
puts $stream [format "%-6s %-10s %s" # clock mean]
foreach clock {clk tck} {
  puts $stream [format "%-6s %-10s %.1f" clock $clock [mean_clock_arrival $clock]]
}
close $stream
