# ==============================================================================
# report_cts.tcl  Clock tree figures at one corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EVL_CTS_DB) 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner $::env(CORNER)
set report [open $::env(REPORTS_DIR)/cts_$corner.rpt w]

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Early and late arrival of the rising clock at a pin, in ps
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 920 "No clock arrival at [get_full_name $pin]."
  }
  return [list $early $late]
}

# ==============================================================================
# Core registers by branch
# ==============================================================================

set branch_of_root {
  clk                      free
  fill_clk                 fill
  u_verify_gate.gated_clk  verify
  drain_clk                drain
  bist_clk                 bist
}

set middles {}
set middle_of {}
set by_branch {}
foreach pin [all_registers -clock_pins -clock clk] {
  set name [get_full_name $pin]
  if {[string match *reset_sync* $name]} {
    continue
  }
  lassign [arrivals $pin] early late
  set middle [expr {($early + $late) / 2}]
  lappend middles $middle
  dict set middle_of [string map {\\ ""} $name] $middle
}
set mean_arrival [mean $middles]

# Registers of each branch, found down the tree from its root net
proc branch_registers {root_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $root_name]]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend found [string map {\\ ""} "[$inst getName]/CLK"]
      }
    }
  }
  return $found
}

puts $report "Clock tree at $corner, placement parasitics (ps)"
puts $report ""
puts $report [format "%-28s %8d" "Core registers" [llength $middles]]
puts $report [format "%-28s %8.1f" "Mean arrival" $mean_arrival]
puts $report [format "%-28s %8.1f" "Earliest" [tcl::mathfunc::min {*}$middles]]
puts $report [format "%-28s %8.1f" "Latest" [tcl::mathfunc::max {*}$middles]]
puts $report [format "%-28s %8.1f" "Spread" [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
puts $report ""
puts $report [format "%-10s %8s %8s %8s %8s" Branch Registers Earliest Mean Latest]
dict for {root branch} $branch_of_root {
  set values {}
  foreach name [branch_registers $root] {
    if {[dict exists $middle_of $name]} {
      lappend values [dict get $middle_of $name]
    }
  }
  if {[llength $values] == 0} {
    utl::error FLW 921 "No register found below $root."
  }
  puts $report [format "%-10s %8d %8.1f %8.1f %8.1f" $branch [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# ==============================================================================
# Port registers
# ==============================================================================

set stream_inputs  [get_ports -filter "direction == input"  {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set port_registers {}
foreach pin [get_fanout -from $stream_inputs -endpoints_only -flat] {
  set inst [get_cells -of_objects $pin]
  lappend port_registers "[get_full_name $inst]/CLK"
}
foreach pin [get_fanin -to $stream_outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend port_registers "[get_full_name [get_cells -of_objects $pin]]/CLK"
  }
}
set worst 0.0
set worst_name ""
foreach name [lsort -unique $port_registers] {
  set name [string map {\\ ""} $name]
  if {![dict exists $middle_of $name]} {
    continue
  }
  set offset [expr {[dict get $middle_of $name] - $mean_arrival}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $name
  }
}
puts $report [format "%-28s %8d" "Port registers" [llength [lsort -unique $port_registers]]]
puts $report [format "%-28s %8.1f  %s" "Worst offset from mean" $worst $worst_name]

# ==============================================================================
# Macro clock lead
# ==============================================================================

puts $report ""
puts $report "Lead of each macro clock pin: earliest driving register, early, against the macro, late"
puts $report [format "%-58s %8s %8s %8s" Macro Register Macro Lead]
foreach inst [get_cells -hierarchical *] {
  if {![string match fakeram7_* [get_property $inst ref_name]]} {
    continue
  }
  set macro [get_full_name $inst]
  set inputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set earliest 1e9
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $start]]/CLK"]
    if {$clock_pin ne ""} {
      set earliest [expr {min($earliest, [lindex [arrivals $clock_pin] 0])}]
    }
  }
  set macro_late [lindex [arrivals [get_pins $macro/clk]] 1]
  puts $report [format "%-58s %8.1f %8.1f %8.1f" $macro $earliest $macro_late [expr {$earliest - $macro_late}]]
}

# ==============================================================================
# Hold buffers
# ==============================================================================

set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $report ""
puts $report [format "%-28s %8d" "Hold buffers" $hold_count]
puts $report [format "%-28s %8.1f um2, %.2f%% of cell area" "Hold buffer area" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $report
