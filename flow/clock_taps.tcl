# ==============================================================================
# clock_taps.tcl  Macro clock pins tapped ahead of their registers
# ==============================================================================

set block [ord::get_db_block]
set lead_ff $::env(EVL_MACRO_LEAD_FF_PS)

# The lead is measured with the platform's clock wire values, as the tree
# report reads it. They are about twice as slow on a long wire as the M5
# values that the tree was built with, so a tap that meets the lead here
# also meets it in the report.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Only both corners together are loaded. The early arrival is the fast
# corner's, and the late arrival at the fast corner follows from it through
# the 5% derates, since every delay on a clock path carries them.
set ::evl_late_over_early [expr {1.05 / 0.95}]

proc evl_early {pin} {
  set value [get_property [get_pins $pin] arrival_min_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 912 "No clock arrival at $pin."
  }
  return $value
}

proc evl_late_ff {pin} {
  return [expr {[evl_early $pin] * $::evl_late_over_early}]
}

proc evl_late_ss {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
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

# ==============================================================================
# Tap chains
# ==============================================================================

# A tap is a chain of strong buffers from a pin of the tree to the macro's
# clock pin. The first buffer stands at the tap, so that the tree sees one
# buffer input and no long wire, and the last beside the macro's pin, which
# loads about 12 fF. Others divide the run into segments of 50 um at most.
set ::evl_tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::evl_tap_segment 50.0

set ::evl_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::evl_macro_boxes [list [evl_um [$box xMin]] [evl_um [$box yMin]] [evl_um [$box xMax]] [evl_um [$box yMax]]]
  }
}

# A point inside a macro or its halo moves to the nearest side outside it
proc evl_clear_of_macros {x y} {
  foreach box $::evl_macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - 3.0}]
    set y0 [expr {$y0 - 3.0}]
    set x1 [expr {$x1 + 3.0}]
    set y1 [expr {$y1 + 3.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] moved x y
    }
  }
  return [list $x $y]
}

proc evl_tap_segments {dist} {
  if {$dist < 12.0} {
    return 0
  }
  return [expr {max(1, int(ceil($dist / $::evl_tap_segment)))}]
}

proc evl_remove_tap {index} {
  set block [ord::get_db_block]
  for {set stage 0} {1} {incr stage} {
    set inst [$block findInst "macro_clock_buffer_${index}_$stage"]
    if {$inst eq "NULL"} {
      break
    }
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Chain from tree pin tap (an ITerm) to the clock pin of macro index
proc evl_build_tap {index tap macro_iterm spot_x spot_y} {
  set block [ord::get_db_block]
  evl_remove_tap $index
  lassign [$tap getAvgXY] found tap_x tap_y
  set tap_x [evl_um $tap_x]
  set tap_y [evl_um $tap_y]
  set dist [expr {abs($spot_x - $tap_x) + abs($spot_y - $tap_y)}]
  set segments [evl_tap_segments $dist]
  set upstream [$tap getNet]
  for {set stage 0} {$stage <= $segments} {incr stage} {
    set fraction [expr {$segments == 0 ? 0.0 : double($stage) / $segments}]
    lassign [evl_clear_of_macros [expr {$tap_x + $fraction * ($spot_x - $tap_x)}] \
      [expr {$tap_y + $fraction * ($spot_y - $tap_y)}]] x y
    set buffer [odb::dbInst_create $block $::evl_tap_master "macro_clock_buffer_${index}_$stage"]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block "macro_clock_${index}_$stage"]
    $upstream setSigType CLOCK
    [$buffer findITerm Y] connect $upstream
  }
  $macro_iterm connect $upstream
  return [list $dist [expr {$segments + 1}]]
}

# Late arrival at the fast corner from the tap to the macro's pin, in ps,
# from a measured 19 ps a buffer and the platform's clock wire values
proc evl_chain_delay {dist} {
  set segments [evl_tap_segments $dist]
  if {$segments == 0} {
    return [expr {19.0 + 0.0514 * $dist * (0.0723 * $dist + 12.0)}]
  }
  set length [expr {$dist / $segments}]
  return [expr {19.0 + $segments * (19.0 + 0.0514 * $length * (0.0723 * $length + 0.7)) + 2.0}]
}

# ==============================================================================
# Targets and candidate taps
# ==============================================================================

# Branch of each macro, as cts_pre.tcl found it
set macro_branches {}
set branches [open $::env(RESULTS_DIR)/macro_branches.txt r]
while {[gets $branches line] >= 0} {
  lappend macro_branches $line
}
close $branches

# Every pin of the macro's own branch is a candidate tap, with the late
# arrival at the fast corner that a chain from it would give
set macros {}
set index 0
foreach entry $macro_branches {
  lassign $entry macro root_name
  set clock_pins [evl_driver_clock_pins $macro]
  if {[llength $clock_pins] == 0} {
    utl::error FLW 914 "No register drives macro $macro."
  }
  set reg_early 1e9
  set reg_late_ss 1e9
  foreach clock_pin $clock_pins {
    set reg_early [expr {min($reg_early, [evl_early $clock_pin])}]
    set reg_late_ss [expr {min($reg_late_ss, [evl_late_ss $clock_pin])}]
  }

  # Chain end just outside the halo, on the side of the macro's pins
  set inst [$block findInst $macro]
  set box [$inst getBBox]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set spot_x [expr {[evl_um [$box xMin]] - 3.0}]
  } else {
    set spot_x [expr {[evl_um [$box xMax]] + 3.0}]
  }
  set spot_y [evl_um $pin_y]

  set candidates {}
  foreach net [evl_branch_nets $root_name] {
    set best ""
    set best_dist 1e9
    foreach member [$net getITerms] {
      if {[string match macro_clock_buffer* [[$member getInst] getName]]} {
        continue
      }
      lassign [$member getAvgXY] found x y
      set dist [expr {abs([evl_um $x] - $spot_x) + abs([evl_um $y] - $spot_y)}]
      if {$dist < $best_dist} {
        set best_dist $dist
        set best $member
      }
    }
    if {$best eq ""} {
      continue
    }
    set pin_name "[[$best getInst] getName]/[[$best getMTerm] getName]"
    set arrival [evl_late_ff $pin_name]
    lappend candidates [list [expr {$arrival + [evl_chain_delay $best_dist]}] $best $best_dist]
  }

  dict set macros $macro [dict create index $index iterm $iterm x $spot_x y $spot_y \
    registers [llength $clock_pins] reg_early $reg_early reg_late_ss $reg_late_ss \
    target [expr {$reg_early - $lead_ff}] correction 0.0 \
    candidates [lsort -real -index 0 $candidates]]
  incr index
}

# ==============================================================================
# Tap choice
# ==============================================================================

# Each macro takes the latest candidate that is estimated to meet its target,
# so that the lead costs the paths into the macro as little as possible. A
# pass measures every tap and corrects each estimate by its error. After the
# first pass, only a macro that misses its target moves, and always earlier.
proc evl_choose {info} {
  set chosen [lindex [dict get $info candidates] 0]
  foreach candidate [dict get $info candidates] {
    if {[lindex $candidate 0] + [dict get $info correction] <= [dict get $info target]} {
      set chosen $candidate
    }
  }
  return $chosen
}

dict for {macro info} $macros {
  dict set macros $macro choice [evl_choose $info]
}

for {set pass 1} {$pass <= 6} {incr pass} {
  dict for {macro info} $macros {
    lassign [dict get $info choice] estimate tap dist
    lassign [evl_build_tap [dict get $info index] $tap [dict get $info iterm] [dict get $info x] [dict get $info y]] dist count
    dict set macros $macro built [list $tap $dist $count]
  }
  estimate_parasitics -placement
  set moved 0
  dict for {macro info} $macros {
    set late_ff [evl_late_ff "$macro/clk"]
    dict set macros $macro late_ff $late_ff
    dict set macros $macro late_ss [evl_late_ss "$macro/clk"]
    lassign [dict get $info choice] estimate tap dist
    if {$pass == 1} {
      dict set info correction [expr {$late_ff - $estimate}]
    } elseif {$late_ff > [dict get $info target]} {
      dict set info correction [expr {max([dict get $info correction] + 1.0, $late_ff - $estimate)}]
    }
    if {$pass == 1 || $late_ff > [dict get $info target]} {
      set choice [evl_choose $info]
      dict set macros $macro correction [dict get $info correction]
      if {$choice ne [dict get $info choice]} {
        dict set macros $macro choice $choice
        incr moved
      }
    }
  }
  utl::info FLW 918 "Macro clock taps, pass $pass: $moved moved."
  if {$moved == 0} {
    break
  }
}

dict for {macro info} $macros {
  if {[dict get $info late_ff] > [dict get $info target]} {
    utl::warn FLW 919 [format "Macro %s clock arrives %.1f ps after its target." $macro \
      [expr {[dict get $info late_ff] - [dict get $info target]}]]
  }
}

set report [open $::env(REPORTS_DIR)/macro_clock.rpt w]
puts $report "Macro clock taps after the tree, placement parasitics, platform clock wires (ps)"
puts $report [format "%-58s %5s %8s %8s %7s %7s %6s %6s  %s" Macro Regs "Reg FF" "Clk FF" "FF" "SS" "Dist" Stages Tap]
dict for {macro info} $macros {
  lassign [dict get $info built] tap dist stages
  puts $report [format "%-58s %5d %8.1f %8.1f %7.1f %7.1f %6.1f %6d  %s" $macro [dict get $info registers] \
    [dict get $info reg_early] [dict get $info late_ff] [expr {[dict get $info reg_early] - [dict get $info late_ff]}] \
    [expr {0.95 / 1.05 * [dict get $info reg_late_ss] - [dict get $info late_ss]}] $dist $stages \
    "[[$tap getInst] getName]/[[$tap getMTerm] getName]"]
}
close $report

# Back to the tree's own wire values for the repair that follows
set_wire_rc -clock -layer M5
estimate_parasitics -placement
