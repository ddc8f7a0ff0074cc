# ==============================================================================
# cts_post.tcl  After the clock tree: port budgets, macro clock taps, repair
# ==============================================================================

# Port delays count from the registers' mean clock arrival, which exists only
# now. The flow's SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(EVL_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Macro clock taps (plan, section 9.3)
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
  foreach start [all_fanin -to $inputs -startpoints_only -flat] {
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

set lead_ss $::env(EVL_MACRO_LEAD_SS_PS)
set report [open $::env(REPORTS_DIR)/macro_clock.rpt w]
puts $report "Macro clock taps after the tree, slow corner, placement parasitics (ps)"
puts $report [format "%-58s %6s %8s %8s %7s %6s  %s" Macro Regs "Reg min" "Macro" Lead "Dist" Tap]

set block [ord::get_db_block]
foreach entry $::evl_macro_branches {
  lassign $entry macro root_name
  set inst [$block findInst $macro]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set clock_pins [evl_driver_clock_pins $macro]
  if {[llength $clock_pins] == 0} {
    utl::error FLW 914 "No register drives macro $macro."
  }
  set reg_min 1e9
  foreach clock_pin $clock_pins {
    set reg_min [expr {min($reg_min, [evl_arrival $clock_pin])}]
  }
  set target [expr {$reg_min - $lead_ss}]

  # Nearest tree net that arrives no later than the target; a net whose
  # driver is far away costs 0.3 ps an um of extra wire
  set best ""
  set best_cost 1e9
  foreach net [evl_branch_nets $root_name] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [evl_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$arrival > $target} {
      continue
    }
    set location [[$driver getInst] getLocation]
    set dist [expr {[evl_um [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]]}]
    set cost [expr {($target - $arrival) + 0.3 * $dist}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
      set best_dist $dist
    }
  }
  if {$best eq ""} {
    utl::error FLW 915 "No tree net of $root_name arrives $lead_ss ps ahead of the registers of $macro."
  }
  $iterm connect $best
  estimate_parasitics -placement
  set macro_arrival [evl_arrival "$macro/clk"]
  puts $report [format "%-58s %6d %8.1f %8.1f %7.1f %6.1f  %s" $macro [llength $clock_pins] $reg_min $macro_arrival \
    [expr {$reg_min - $macro_arrival}] $best_dist [$best getName]]
}
close $report

# ==============================================================================
# Repair
# ==============================================================================

# Setup at the slow corner and hold at the fast one, including the shift
# paths of the chains, since scan_en is free in the flow's SDC
estimate_parasitics -placement
repair_timing_helper
detailed_placement
utl::info FLW 916 "Placement violations after the tree's repair: [check_placement -verbose]."
estimate_parasitics -placement

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
utl::info FLW 917 "Hold buffers after the tree's repair: $hold_buffers."
report_worst_slack -max
report_worst_slack -min
report_tns

# Buffers from repair join the supplies
global_connect
