# ==============================================================================
# report_units.tcl  Cells by unit in a database or netlist
# ==============================================================================

# Run in OpenROAD, on a database or on a netlist with its LEFs:
#   UNITS_DB=6_final.odb openroad -no_init -no_splash -exit flow/report_units.tcl
#   UNITS_NETLIST=1_synth.v UNITS_LEFS="tech.lef cells.lef ..." openroad ... flow/report_units.tcl

# Synthesis keeps the RTL's hierarchy only in the names of registers, clock
# gates and macros. Every other cell of the design is counted with the unit
# of the nearest register or macro that it feeds, through any flow buffer,
# and failing that with the unit of the nearest one that feeds it.

proc fail {message} {
  puts "report_units: FAIL: $message"
  exit 1
}

proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# ==============================================================================
# Design
# ==============================================================================

if {[info exists ::env(UNITS_DB)]} {
  set source $::env(UNITS_DB)
  if {![file readable $source]} { fail "no readable database at $source" }
  if {[catch {read_db $source} message]} { fail "$source cannot be read: $message" }
} elseif {[info exists ::env(UNITS_NETLIST)]} {
  set source $::env(UNITS_NETLIST)
  if {![file readable $source]} { fail "no readable netlist at $source" }
  if {![info exists ::env(UNITS_LEFS)]} { fail "UNITS_LEFS is not set" }
  suppress_message ORD 2011
  foreach lef $::env(UNITS_LEFS) {
    if {[catch {read_lef $lef} message]} { fail "$lef cannot be read: $message" }
  }
  if {[catch {read_verilog $source; link_design arbroath_evl} message]} {
    fail "$source cannot be linked: $message"
  }
} else {
  fail "neither UNITS_DB nor UNITS_NETLIST is set"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$source holds no block" }

# ==============================================================================
# Classes by name
# ==============================================================================

# Names given by the flow's own stages. Buffers of timing repair, hold repair
# and the ports pass the cones through to the logic behind them.
set flow_classes {
  {^(clkbuf_|clkload|clock_chain_|clock_root_buffer|delaybuf_|macro_clock_buffer_)} "clock tree" 0
  {^hold[0-9]+$}                                                    "hold buffers"             1
  {^(place|rebuffer|wire|load_slew|split|max_cap|max_length)[0-9]}  "repair buffers"           1
  {^(input|output)[0-9]+$}                                          "port buffers"             1
  {^scan_lockup_}                                                   "scan lockup latches"      0
  {^scan_(in|out)_buffer_}                                          "scan port buffers"        1
}

# A top-level instance, or one level further inside the two groups.
# UNITS_DEPTH gives a fixed depth instead, for a closer look at one unit.
set depth [expr {[info exists ::env(UNITS_DEPTH)] ? $::env(UNITS_DEPTH) : 0}]

proc unit_of {name} {
  global depth
  regsub {\$.*} [string map {\\ {}} $name] {} name
  set parts [split $name .]
  set path [lrange $parts 0 end-1]
  if {[llength $path] == 0 || ![string match u_* [lindex $path 0]]} {
    return ""
  }
  set top [lindex $path 0]
  if {[string match u_*_gate $top]} {
    return "clock gates"
  }

  # The SRAM wrappers hold the BIST collars
  if {$depth == 0} {
    foreach part $path {
      if {[regexp {^u_(region|code_table|sram)$} $part]} { return "SRAM wrappers" }
    }
  }

  set levels $depth
  if {$levels == 0} {
    set levels [expr {$top in {u_fill_group u_verify_group} ? 2 : 1}]
  }
  set unit [join [lmap part [lrange $path 0 [expr {$levels - 1}]] {
    regsub {\[[0-9]+\]$} $part {}
  }] .]
  if {[llength $path] < $levels} {
    append unit " (own)"
  }
  return $unit
}

proc field {row key} {
  if {[dict exists $row $key]} { return [dict get $row $key] }
  return 0
}

proc is_flop {master_name} {
  regexp {^(DFF|SDF)} $master_name
}

# ==============================================================================
# Instances
# ==============================================================================

set physical [dict create taps 0 fill 0 "tie cells" 0]
set anonymous {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set name [$inst getName]

  if {[$master isBlock]} {
    set unit [unit_of $name]
    if {$unit eq ""} { lappend unknown $name }
    set class($inst) macro
    set label($inst) $unit
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    dict incr physical taps
    continue
  }
  if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $master_name]} {
    dict incr physical fill
    continue
  }
  if {[string match CORE_TIE* $type] || [regexp {^TIE(HI|LO)} $master_name]} {
    dict incr physical "tie cells"
    continue
  }

  set class($inst) cell
  set matched 0
  foreach {pattern flow_class pass} $flow_classes {
    if {[regexp $pattern $name]} {
      set class($inst) [expr {$pass ? "pass" : "flow"}]
      set label($inst) $flow_class
      set matched 1
      break
    }
  }
  if {$matched} continue

  set unit [unit_of $name]
  if {$unit ne ""} {
    set label($inst) $unit
  } elseif {[regexp {^\\?_[0-9_]+$} $name]} {
    lappend anonymous $inst
  } else {
    lappend unknown $name
    set label($inst) "other"
  }
}
if {[llength $unknown] > 0} {
  puts "report_units: [llength $unknown] instances of no known name, for example [lrange $unknown 0 4]"
}

# ==============================================================================
# Connections
# ==============================================================================

# Clock pins and supplies carry no logic cone
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![info exists class($inst)]} continue
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    } elseif {[$iterm isInputSignal] && [string toupper [[$iterm getMTerm] getName]] ne "CLK"} {
      lappend loads $inst
    }
  }
  foreach load $loads {
    lappend fanin($load) {*}$drivers
  }
  foreach driver $drivers {
    lappend fanout($driver) {*}$loads
  }
}

# ==============================================================================
# Cones
# ==============================================================================

# Breadth first from every named register and macro at once, so that a cell
# takes the unit that reaches it in the fewest stages. Ties go to the unit
# whose name sorts first.
proc spread {edges} {
  global label class
  upvar $edges next
  set front {}
  foreach inst [array names label] {
    if {$class($inst) in {cell macro}} {
      lappend front [list $label($inst) $inst]
    }
  }
  set front [lsort -index 0 $front]
  while {[llength $front] > 0} {
    set following {}
    foreach entry $front {
      lassign $entry unit inst
      if {![info exists next($inst)]} continue
      foreach neighbour $next($inst) {
        if {$class($neighbour) eq "pass"} {
          if {![info exists seen($neighbour)]} {
            set seen($neighbour) 1
            lappend following [list $unit $neighbour]
          }
        } elseif {$class($neighbour) eq "cell" && ![info exists label($neighbour)]} {
          set label($neighbour) $unit
          lappend following [list $unit $neighbour]
        }
      }
    }
    set front $following
  }
}

spread fanin
set backward 0
foreach inst $anonymous {
  if {[info exists label($inst)]} { incr backward }
}
spread fanout
set forward [expr {-$backward}]
foreach inst $anonymous {
  if {[info exists label($inst)]} {
    incr forward
  } else {
    set label($inst) "no register or macro"
  }
}

# ==============================================================================
# Table
# ==============================================================================

set rows [dict create]
foreach inst [array names class] {
  if {$class($inst) eq "macro"} {
    dict update rows $label($inst) row { dict incr row macros }
    continue
  }
  set master [$inst getMaster]
  dict update rows $label($inst) row {
    dict incr row cells
    if {[is_flop [$master getName]]} { dict incr row flops }
    if {[string match BUF* [$master getName]]} { dict incr row buffers }
    dict set row area [expr {[field $row area] + [area $master]}]
  }
}

set flow_names [lmap {pattern flow_class pass} $flow_classes {set flow_class}]
set design_rows [lsort [lmap unit [dict keys $rows] {
  if {$unit in $flow_names} continue
  set unit
}]]

set line [string repeat - 87]
puts "report_units: $source"
puts [format "%-34s %8s %8s %8s %8s %10s %6s" Unit Cells Flops Buffers Macros "Area, um2" Share]
puts $line
set total_cells 0
set total_flops 0
set total_buffers 0
set total_area 0.0
foreach unit [concat $design_rows $flow_names] {
  if {![dict exists $rows $unit]} continue
  set row [dict get $rows $unit]
  incr total_cells [field $row cells]
  incr total_flops [field $row flops]
  incr total_buffers [field $row buffers]
  set total_area [expr {$total_area + [field $row area]}]
}
set flow_seen 0
foreach unit [concat $design_rows $flow_names] {
  if {![dict exists $rows $unit]} continue
  set row [dict get $rows $unit]
  if {$unit in $flow_names && !$flow_seen} {
    puts $line
    set flow_seen 1
  }
  puts [format "%-34s %8d %8d %8d %8d %10.1f %5.1f%%" $unit [field $row cells] [field $row flops] \
    [field $row buffers] [field $row macros] [field $row area] [expr {100.0 * [field $row cells] / $total_cells}]]
}
puts $line
puts [format "%-34s %8d %8d %8d %8s %10.1f" "Cells, taps, fill and ties apart" $total_cells $total_flops $total_buffers "" $total_area]
dict for {kind count} $physical {
  puts [format "%-34s %8d" "  [string totitle $kind 0 0]" $count]
}
puts [format "%-34s %8d" "Cells and ties, the flow's count" [expr {$total_cells + [dict get $physical "tie cells"]}]]
puts ""
puts "Unnamed cells [llength $anonymous]: $backward by the registers they feed, $forward by those feeding them"
if {$total_cells == 0} { fail "no cells counted" }
puts "report_units: done"
exit 0
