# ==============================================================================
# report_place.tcl  Timing, area, zones and congestion after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design placed.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place.rpt
set out [open $report w]

# ==============================================================================
# Cells and utilization
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} { incr flops }
      }
}
set plan_util [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
set signoff_util [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts $out "Placed design [$block getName]\n"
puts $out [format "  %-44s %10d" "Standard cells (no taps)" $cells]
puts $out [format "  %-44s %10d" "Flip-flops" $flops]
puts $out [format "  %-44s %9.1f%%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
puts $out [format "  %-44s %10.1f um2" "Standard cell area" $cell_area]
puts $out [format "  %-44s %10.1f um2" "Tap area" $tap_area]
puts $out [format "  %-44s %10.1f um2" "Macro area" $macro_area]
puts $out [format "  %-44s %10.1f um2" "Core area" $core_area]
puts $out [format "  %-44s %9.1f%%" "Utilization, cells over core less macros" $plan_util]
puts $out [format "  %-44s %9.1f%%" "Utilization, cells and macros over core" $signoff_util]

# ==============================================================================
# Zones
# ==============================================================================

source [file join [file dirname [info script]] zones.tcl]
puts $out "\nZone density, cells over the free area\n"
dict for {zone figures} [zone_densities $block] {
  lassign $figures free used density
  puts $out [format "  %-12s %8.1f um2 free %6.1f%%" $zone $free $density]
}

# ==============================================================================
# Timing at the slow corner
# ==============================================================================

puts $out "\nSetup and hold, slow corner, placement parasitics\n"
puts $out [format "  %-44s %10.1f ps" "Worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "  %-44s %10.1f ps" "Total negative setup slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "  %-44s %10d" "Setup violations" [sta::endpoint_violation_count max]]
puts $out [format "  %-44s %10.1f ps" "Worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "  %-44s %10d" "Hold violations" [sta::endpoint_violation_count min]]
close $out

tee -file $report -append -quiet {check_setup -verbose}
tee -file $report -append -quiet {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 1 -digits 1}

# ==============================================================================
# Congestion
# ==============================================================================

# A trial global route with congestion allowed gives the overflow estimate
source $::env(FASTROUTE_TCL)
tee -file $report -append -quiet {global_route -allow_congestion -congestion_iterations 10 -verbose}
