# ==============================================================================
# synth_units.tcl  Synthesis by module for cells by unit
# ==============================================================================

# Run in Yosys on the RTLIL that the flow reads before it flattens:
#   UNITS_RTLIL=1_1_yosys_canonicalize.rtlil UNITS_LIBS="..." UNITS_SEQ_LIB=... \
#     UNITS_DONT_USE="..." yosys -c flow/synth_units.tcl

# The flow flattens the design before mapping, so its netlist keeps unit
# names only on registers. Here every module instance is mapped on its own
# with the flow's cells, which gives exact unit boundaries at the cost of
# the few percent that optimization across them saves.

proc fail {message} {
  puts "synth_units: FAIL: $message"
  exit 1
}

foreach name {UNITS_RTLIL UNITS_LIBS UNITS_SEQ_LIB UNITS_DONT_USE} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(UNITS_RTLIL) $::env(UNITS_LIBS) $::env(UNITS_SEQ_LIB)] {
  if {![file readable $file]} { fail "no readable file at $file" }
}

# ==============================================================================
# Synthesis
# ==============================================================================

# The cells barred as in the flow's synthesis
set dont_use $::env(UNITS_DONT_USE)

yosys read_rtlil $::env(UNITS_RTLIL)
yosys hierarchy -check -top arbroath_evl
yosys synth -top arbroath_evl -nofsm -noabc
yosys dfflibmap -liberty $::env(UNITS_SEQ_LIB) {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
yosys abc {*}[concat {*}[lmap lib $::env(UNITS_LIBS) {list -liberty $lib}]] \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
yosys opt_clean -purge

set stat_file [file join [pwd] synth_units.stat]
if {[info exists ::env(UNITS_WORK)]} {
  file mkdir $::env(UNITS_WORK)
  set stat_file [file join $::env(UNITS_WORK) synth_units.stat]
}
yosys tee -q -o $stat_file stat

# ==============================================================================
# Cells by unit
# ==============================================================================

# A module instance counts with its top-level instance, or one level further
# inside the two groups. The SRAM wrappers and their collars form a unit.
proc unit_of {path} {
  set parts [lrange [split $path .] 1 end]
  if {[llength $parts] == 0} { return "top level" }
  foreach part $parts {
    if {[regexp {^u_(region|code_table|sram)$} $part]} { return "SRAM wrappers" }
  }
  set top [lindex $parts 0]
  if {[string match u_*_gate $top]} { return "clock gates" }
  if {$top in {u_fill_group u_verify_group}} {
    if {[llength $parts] == 1} { return "$top (own)" }
    regsub {\[[0-9]+\]$} [lindex $parts 1] {} inner
    return "$top.$inner"
  }
  return $top
}

set input [open $stat_file]
set text [read $input]
close $input

set cells [dict create]
set flops [dict create]
set module ""
foreach line [split $text \n] {
  if {[regexp {^=== (.*) ===$} $line -> module]} {
    set local 1
    continue
  }
  if {[string match "*Count including submodules*" $line]} {
    set local 0
    continue
  }
  if {$module eq "" || $module eq "design hierarchy" || !$local} continue
  if {![regexp {^\s+([0-9]+)\s+(\S+_ASAP7_75t_\S+)\s*$} $line -> count cell]} continue
  set path [expr {[string first \$ $module] >= 0 ? [string range $module [string first \$ $module]+1 end] : $module}]
  set unit [unit_of $path]
  dict incr cells $unit $count
  if {[regexp {^(DFF|SDF)} $cell]} { dict incr flops $unit $count }
}
if {[dict size $cells] == 0} { fail "no mapped cells in $stat_file" }

set total 0
set total_flops 0
dict for {unit count} $cells {
  incr total $count
  if {[dict exists $flops $unit]} { incr total_flops [dict get $flops $unit] }
}

set line [string repeat - 62]
puts "synth_units: $::env(UNITS_RTLIL)"
puts [format "%-34s %8s %8s %8s" Unit Cells Flops Share]
puts $line
foreach unit [lsort [dict keys $cells]] {
  set unit_flops [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts [format "%-34s %8d %8d %7.1f%%" $unit [dict get $cells $unit] $unit_flops \
    [expr {100.0 * [dict get $cells $unit] / $total}]]
}
puts $line
puts [format "%-34s %8d %8d" Total $total $total_flops]
puts "synth_units: done"
