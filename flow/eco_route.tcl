# ==============================================================================
# eco_route.tcl  Detailed route, fill and record of the ECO stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_timing.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source $reports/5_4_eco_changes.tcl
set unchanged [expr {$added == 0 && $resized == 0 && [llength $rerouted] == 0}]

# With nothing changed the routed database itself is the stage's result, so
# that its wires keep the router's patches and are not checked again at the
# memory of a full route. Its figures are those before the stage.
if {$unchanged} {
  utl::info FLW 946 "ECO: nothing to repair, the routed database is kept."
  file copy -force $results/5_route.odb $results/5_4_eco.odb
  # The copy keeps the routed database's time, and make would then keep an
  # older final database (R21b read the one of R21a)
  file mtime $results/5_4_eco.odb [clock seconds]
  set violations 0
  set after $before
} else {

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/5_4_eco_grt.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# ==============================================================================
# Detailed route
# ==============================================================================

# Nets that kept their wires are read as routed, and the router's first
# passes route only the others
set drc_report $reports/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

file delete $drc_report

# DRT-1231 can stop the router on a pin without an access point, on a net
# that was not touched. Such nets lose their wires too, and the router runs
# again in a new session from the repaired database: run again in the
# session that stopped, R36's router kept 82 spacing violations between
# clock nets and the rails through 60 passes, which it cleared in R35 from
# a fresh start. The Makefile starts the new session, and the nets are
# listed in a file that each session reads first. The error that reaches
# Tcl holds only the message's number, so the pins are read from the
# router's own lines, which tee keeps as well as printing them.
set stuck_file $reports/5_4_eco_stuck.txt
set stuck_names {}
if {[file exists $stuck_file]} {
  set file [open $stuck_file]
  set stuck_names [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}
foreach name $stuck_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 952 "The net $name of $stuck_file is not in the database."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
if {[llength $stuck_names] > 0} {
  utl::warn FLW 943 "[llength $stuck_names] untouched nets lose their wires after DRT-1231."
}

if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set stuck {}
  set lines [regexp -all -inline -line {^.*DRT-1231.*$} $route_log]
  foreach word [regexp -all -inline {[^\s(){},]+} [join [concat [list $message] $lines] " "]] {
    foreach term [list [$block findITerm $word] [$block findBTerm $word]] {
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        dict set stuck [[$term getNet] getName] 1
      }
    }
  }
  set new_names [lsort -unique [concat $stuck_names [dict keys $stuck]]]
  if {[llength $new_names] == [llength $stuck_names]} {
    error "No new net found in the router's error: $message [join $lines { }]"
  }
  set file [open $stuck_file w]
  puts $file [join $new_names \n]
  close $file
  utl::error FLW 951 "DRT-1231: the nets of $stuck_file lose their wires in a new session."
}

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$violations > 0} {
  utl::error FLW 944 "$violations routing violations remain after the ECO, see $drc_report."
}
if {![design_is_routed]} {
  utl::error FLW 945 "The ECO leaves unrouted nets."
}

# ==============================================================================
# Fill and supplies
# ==============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/5_4_eco.odb

# ==============================================================================
# Record
# ==============================================================================

# The database is written above, before extraction drops the patches
read_extracted $results/5_4_eco.spef
set after [measure]
}

set rerouted [lsort -unique $rerouted]
set record [list \
  "Cells added          $added" \
  "Cells resized        $resized" \
  "Nets rerouted        [llength $rerouted]" \
  "Routing violations   $violations" \
  "" [figure_header]]
foreach {label figures} [list before $before after $after] {
  foreach corner $::env(CORNERS) {
    lappend record [figure_line $label $corner $figures]
  }
}
set out [open $reports/5_4_eco.rpt w]
puts $out [join $record \n]
close $out
puts [join $record \n]

# Setup may not fall below the margin, nor below its value before the stage
# where that was already less. What is left of hold, slew and capacitance
# is for sign-off to judge.
foreach corner $::env(CORNERS) {
  set floor [expr {min([dict get $before $corner setup_wns], $::env(EVL_ECO_SETUP_MARGIN))}]
  set slack [dict get $after $corner setup_wns]
  if {$slack < $floor} {
    utl::error FLW 947 "Setup at $corner fell to $slack ps in the ECO, under $floor ps."
  }
  if {[dict get $after $corner hold_wns] < 0} {
    utl::warn FLW 948 "Hold at $corner still misses by [dict get $after $corner hold_wns] ps."
  }
  if {[dict get $after $corner slew] + [dict get $after $corner cap] > 0} {
    utl::warn FLW 949 "Slew or capacitance limits are still broken at $corner."
  }
}
puts "eco: PASS"
