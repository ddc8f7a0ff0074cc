# ==============================================================================
# clock_taps.tcl  Macro clock pins tapped ahead of their registers
# ==============================================================================

# Latest arrival of a rising clock at a pin over the loaded corners, in ps
proc evl_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 912 "No clock arrival at $pin."
  }
  return $value
}

proc evl_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# The nets of one branch of the tree: the root net and every net below it
# through tree buffers and inverters, stopping at registers and clock gates
proc evl_branch_nets {root_name} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 913 "Clock net $root_name is not in the design."
  }
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# The clock pins of the registers whose outputs reach the macro's inputs
proc evl_driver_clock_pins {macro} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set clock_pins {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set inst [get_cells -of_objects $start]
    set clock_pin [get_pins -quiet "[get_full_name $inst]/CLK"]
    if {$clock_pin ne ""} {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $clock_pins]
}

# Branch of each macro, as cts_pre.tcl found it
set ::evl_macro_branches {}
set branches [open $::env(RESULTS_DIR)/macro_branches.txt r]
while {[gets $branches line] >= 0} {
  lappend ::evl_macro_branches $line
}
close $branches

set lead_ss $::env(EVL_MACRO_LEAD_SS_PS)
set block [ord::get_db_block]

# Elmore delay in ps of a clock wire of dist um on M5 into a load in fF, with
# the platform's M5 values in kohm and fF per um
proc evl_wire_delay {dist load} {
  return [expr {0.0193 * $dist * (0.1716 * $dist / 2 + $load)}]
}

# Register clock pins of a branch, found down the tree from its root net
proc evl_branch_sinks {root_name} {
  set sinks {}
  foreach net [evl_branch_nets $root_name] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK" \
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The nets from a register's leaf net up to its branch root, each with the
# arrival at its driver and its nearest pin to a point
proc evl_path_up {iterm x y} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      break
    }
    set nearest 1e9
    foreach member [$net getITerms] {
      lassign [$member getAvgXY] found member_x member_y
      set nearest [expr {min($nearest, abs([evl_um $member_x] - $x) + abs([evl_um $member_y] - $y))}]
    }
    lappend path [list [$net getName] [evl_arrival "[$inst getName]/[[$driver getMTerm] getName]"] $nearest]
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

# Each macro clock pin gets a buffer of its own beside the pin, so that the
# wire from the tap loads the tree with a buffer input only
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::evl_tap_input_load  0.6
set ::evl_tap_buffer_delay 17.0

# Targets from the registers that drive each macro
set macros {}
set index 0
foreach entry $::evl_macro_branches {
  lassign $entry macro root_name
  set clock_pins [evl_driver_clock_pins $macro]
  if {[llength $clock_pins] == 0} {
    utl::error FLW 914 "No register drives macro $macro."
  }
  set reg_min 1e9
  foreach clock_pin $clock_pins {
    set reg_min [expr {min($reg_min, [evl_arrival $clock_pin])}]
  }

  # Buffer just outside the halo, on the side of the macro's pins
  set inst [$block findInst $macro]
  set box [$inst getBBox]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set gap [ord::microns_to_dbu 3.0]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $gap - [$tap_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $tap_master "macro_clock_buffer_$index"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr index

  dict set macros $macro [dict create root $root_name registers [llength $clock_pins] reg_min $reg_min \
    target [expr {$reg_min - $lead_ss}] x [evl_um $buffer_x] y [evl_um $pin_y] buffer [$buffer getName]]
}

# Each macro is tapped from the path of the nearest register of its own
# branch, at the lowest level that arrives early enough. Staying on that
# path keeps the wire short, so the lead is made of tree buffers and holds
# better at the fast corner. A measured pass moves a late tap one level up.
dict for {macro info} $macros {
  set best_iterm ""
  set best_dist 1e9
  foreach iterm [evl_branch_sinks [dict get $info root]] {
    lassign [$iterm getAvgXY] found x y
    set dist [expr {abs([evl_um $x] - [dict get $info x]) + abs([evl_um $y] - [dict get $info y])}]
    if {$dist < $best_dist} {
      set best_dist $dist
      set best_iterm $iterm
    }
  }
  set path [evl_path_up $best_iterm [dict get $info x] [dict get $info y]]
  set level [expr {[llength $path] - 1}]
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path $index] net arrival dist
    if {$arrival + [evl_wire_delay $dist $::evl_tap_input_load] + $::evl_tap_buffer_delay <= [dict get $info target]} {
      set level $index
      break
    }
  }
  dict set macros $macro path $path
  dict set macros $macro level $level
}

for {set pass 1} {$pass <= 3} {incr pass} {
  dict for {macro info} $macros {
    lassign [lindex [dict get $info path] [dict get $info level]] net arrival dist
    set input [[$block findInst [dict get $info buffer]] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$block findNet $net]
    dict set macros $macro tap $net
    dict set macros $macro dist $dist
  }
  estimate_parasitics -placement
  set moved 0
  dict for {macro info} $macros {
    set arrival [evl_arrival "$macro/clk"]
    dict set macros $macro arrival $arrival
    if {$arrival > [dict get $info target] + 8.0 && [dict get $info level] < [llength [dict get $info path]] - 1} {
      dict set macros $macro level [expr {[dict get $info level] + 1}]
      incr moved
    }
  }
  utl::info FLW 918 "Macro clock taps, pass $pass: $moved moved up."
  if {$moved == 0} {
    break
  }
}

set report [open $::env(REPORTS_DIR)/macro_clock.rpt w]
puts $report "Macro clock taps after the tree, slow corner, placement parasitics (ps)"
puts $report [format "%-58s %5s %8s %8s %7s %6s  %s" Macro Regs "Reg min" "Macro" Lead "Dist" Tap]
dict for {macro info} $macros {
  puts $report [format "%-58s %5d %8.1f %8.1f %7.1f %6.1f  %s" $macro [dict get $info registers] \
    [dict get $info reg_min] [dict get $info arrival] [expr {[dict get $info reg_min] - [dict get $info arrival]}] \
    [dict get $info dist] [dict get $info tap]]
}
close $report
