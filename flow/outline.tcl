# ==============================================================================
# outline.tcl  Core outline for the target utilization
# ==============================================================================

proc cell_areas {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $macros]
}

lassign [cell_areas $::env(RESULTS_DIR)/1_synth.odb] synth_area macro_area

# The plan's target holds on the final database, whose cell area adds the
# clock tree and hold buffers to the placement's. Growth is the ratio of the
# last final (else placed) cell area to the synthesized one; with neither, the
# two are taken as equal.
set growth 1.0
foreach stage {6_final placed} {
  if {[file exists $::env(RESULTS_DIR)/$stage.odb]} {
    set grown_area [lindex [cell_areas $::env(RESULTS_DIR)/$stage.odb] 0]
    set growth [expr {$grown_area / $synth_area}]
    puts "Growth read from $stage.odb"
    break
  }
}

# The final cell area of one outline does not carry over exactly to the
# next: a new outline moves the placement, and with it the clock tree and
# the repairs. Growth from synthesis to the routed database was 1.164 in
# R34 and 1.166 in R35 (0.2% apart, on nearly the same netlist and outline),
# and the outline allows 0.5% of the final area for that spread, so that
# the utilization ends under the target and not on it.
set target    0.56
set allowance 1.005
set site   0.054
set row    0.27
set core_area [expr {$synth_area * $growth * $allowance / $target + $macro_area}]

# Whole sites and rows, 1.6:1 within 0.5%, the smallest core that gives
# the area needed, so that the utilization ends at or under the target
set best {}
for {set rows 600} {$rows <= 1400} {incr rows} {
  set height [expr {$rows * $row}]
  set sites [expr {round($height / 1.6 / $site)}]
  set width [expr {$sites * $site}]
  if {abs($height / $width - 1.6) > 0.008} continue
  set miss [expr {$width * $height - $core_area}]
  if {$miss < 0} continue
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $width $height]
  }
}
lassign $best miss width height
set util [expr {100.0 * $synth_area * $growth / ($width * $height - $macro_area)}]

puts [format "Synthesized cell area     %10.1f um2" $synth_area]
puts [format "Growth to final           %10.3f" $growth]
puts [format "Allowance for spread      %10.3f" $allowance]
puts [format "Macro area                %10.1f um2" $macro_area]
puts [format "CORE_WIDTH_UM  = %.3f" $width]
puts [format "CORE_HEIGHT_UM = %.2f" $height]
puts [format "Utilization, final        %10.1f%%" $util]
