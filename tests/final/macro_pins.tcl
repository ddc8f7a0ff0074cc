# ==============================================================================
# macro_pins.tcl  Setup, hold and clock lead at SRAM inputs
# ==============================================================================

# Run in OpenROAD, one corner a session:
#   MACRO_PINS_DB=6_final.odb MACRO_PINS_PARASITICS=<sign-off out>/parasitics \
#   MACRO_PINS_CORNER=FF PLATFORM_DIR=... openroad -no_init -no_splash -exit tests/final/macro_pins.tcl

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc verdict {corner} {
  global failures
  if {[llength $failures] > 0} {
    puts "MACRO_PINS FAIL $corner: [join $failures {; }]"
    exit 1
  }
  puts "MACRO_PINS PASS $corner"
  exit 0
}

proc ps {value} {
  format %.1f $value
}

# ==============================================================================
# Inputs
# ==============================================================================

set corner ?
foreach name {MACRO_PINS_DB MACRO_PINS_PARASITICS MACRO_PINS_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures] > 0} {
  verdict $corner
}
set corner $::env(MACRO_PINS_CORNER)
set project [file normalize [file join [file dirname [info script]] .. ..]]
set sdc_file [file normalize [expr {[info exists ::env(MACRO_PINS_SDC)] ? $::env(MACRO_PINS_SDC) : "$project/constraints/func.sdc"}]]
set spef_file [file normalize [file join $::env(MACRO_PINS_PARASITICS) $corner.spef]]
set database [file normalize $::env(MACRO_PINS_DB)]

if {$corner ni {SS FF}} {
  fail "MACRO_PINS_CORNER is $corner, not SS or FF"
}
foreach file [list $database $spef_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $failures] > 0} {
  verdict $corner
}

# ==============================================================================
# Libraries, database and parasitics
# ==============================================================================

# The SS and FF views stand for the WC and BC lists of the platform. The
# flow places LVT and SLVT cells, and the RVT views are read as well so that
# no cell goes without a view.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach kind {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    lassign [split $kind _] group suffix
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$suffix
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x21} {
  lappend libraries $library_dir/$macro.lib
}

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
} message]} {
  fail "cannot load the design: $message"
  verdict $corner
}

proc load_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef $file
  sta::set_path_divider /
}

# The SDC places the port delays on measured clock arrivals, so parasitics
# are read first. The timer then keeps the nets it has reduced, which the
# SDC's later set_load does not reach, so the SPEF is read again after it.
suppress_message STA 1010
if {[catch {
  load_parasitics $spef_file
  set ::clock_tree_built 1
  cd $project
  source $sdc_file
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  load_parasitics $spef_file
} message]} {
  fail "cannot constrain the design: $message"
  verdict $corner
}

# Parasitics of this design
# The clock tree's dummy loads (clkload) leave their outputs unconnected,
# and the timer lists such outputs as unannotated drivers, so a driver
# without a net is counted apart and does not fail the check.
if {[catch {with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }} message]} {
  fail "cannot report the parasitic annotation: $message"
  verdict $corner
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} {
  fail "no driver counts in the annotation report"
  verdict $corner
}
set unannotated_drivers 0
set open_outputs 0
set section {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match Found* $name]} {
    set section [expr {[string match "*partially*" $name] ? "partial" : "whole"}]
    continue
  }
  if {$name eq {} || $section ne "whole"} {
    continue
  }
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm ne "NULL" && $iterm ne {} && [$iterm getNet] eq "NULL"} {
    incr open_outputs
  } else {
    incr unannotated_drivers
  }
}
if {$unannotated_drivers + $open_outputs != $listed} {
  fail "$listed unannotated drivers reported, [expr {$unannotated_drivers + $open_outputs}] listed"
}
if {$unannotated_drivers + $partial_drivers > 0} {
  fail "$unannotated_drivers unannotated and $partial_drivers partially unannotated drivers in [file tail $spef_file]"
}

# ==============================================================================
# Macros
# ==============================================================================

set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros [$instance getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] == 0} {
  fail "no macro in the database"
  verdict $corner
}

set macro_names [string map {\\ {}} $macros]

# Macro input pins of the design, clocks included, from the database
set design_inputs 0
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr design_inputs
    }
  }
}
set design_inputs [expr {$design_inputs - [llength $macros]}]
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

# Worst path of one kind into a set of pins: slack, startpoint and endpoint
proc worst_path {pins side} {
  set worst {}
  foreach path [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Clock arrival at a register or macro clock pin
proc clock_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    return {}
  }
  return $value
}

# ==============================================================================
# Report
# ==============================================================================

# The macro derate scales the SRAM's own delays, not its flat 50 ps setup
# and hold checks, so every macro input must keep 10% of them as slack.
set margin 5.0

# The lead is the earliest driving register's early clock arrival less the
# macro clock pin's late arrival, so it is positive when the macro is clocked
# first. It omits the pessimism removal that the slacks include.
puts [format "Macro input timing at %s, %s, %s" $corner [file tail $sdc_file] [file tail $spef_file]]
puts ""
puts [format "%-56s %6s %9s %9s %9s %9s %9s" Macro Inputs Setup Hold "Clock" "Register" Lead]
set rows {}
set timed_inputs 0
set held_inputs 0
foreach macro $macros {
  set cell [get_cells $macro]
  set macro [get_full_name $cell]
  set clock_pin [expr {[dict exists $clock_pin_of [get_full_name $cell]] ? [dict get $clock_pin_of [get_full_name $cell]] : {}}]
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || $pin eq $clock_pin} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held_inputs
    } else {
      lappend inputs $pin
    }
  }
  if {$clock_pin eq {} || [llength $inputs] == 0} {
    fail "$macro has no clock or no timed input"
    continue
  }

  set untimed 0
  foreach pin $inputs {
    set timed 1
    foreach side {max min} {
      if {![string is double -strict [get_property $pin slack_$side]] || abs([get_property $pin slack_$side]) > 1e6} {
        incr untimed
        set timed 0
      }
    }
    incr timed_inputs $timed
  }
  set setup [worst_path $inputs max]
  set hold  [worst_path $inputs min]
  if {$untimed > 0 || $setup eq {} || $hold eq {}} {
    fail "$macro has $untimed input checks without a path"
    continue
  }

  set earliest {}
  set first_register {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set register [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $clock_pin_of $register] || $register in $macro_names} {
      continue
    }
    set arrival [clock_arrival [dict get $clock_pin_of $register] min]
    if {$arrival ne {} && ($earliest eq {} || $arrival < $earliest)} {
      set earliest $arrival
      set first_register $register
    }
  }
  set macro_clock [clock_arrival $clock_pin max]
  if {$earliest eq {} || $macro_clock eq {}} {
    fail "$macro has no clocked driving register"
    continue
  }

  set setup_slack [lindex $setup 0]
  set hold_slack  [lindex $hold 0]
  puts [format "%-56s %6d %9s %9s %9s %9s %9s" $macro [llength $inputs] \
    [ps $setup_slack] [ps $hold_slack] [ps $macro_clock] [ps $earliest] [ps [expr {$earliest - $macro_clock}]]]
  lappend rows [list $macro $setup $hold $first_register]
  if {$setup_slack < $margin} {
    fail "setup [format %+.1f $setup_slack] ps into $macro, under +$margin"
  }
  if {$hold_slack < $margin} {
    fail "hold [format %+.1f $hold_slack] ps into $macro, under +$margin"
  }
}

puts ""
puts [format "Macro inputs in the design   %6d" $design_inputs]
puts [format "Timed at setup and hold      %6d" $timed_inputs]
puts [format "Held by case analysis        %6d" $held_inputs]
puts [format "Unannotated drivers          %6d" $unannotated_drivers]
puts [format "Partially unannotated        %6d" $partial_drivers]
puts [format "Outputs without a net        %6d" $open_outputs]
if {$timed_inputs != $design_inputs} {
  fail "$timed_inputs of $design_inputs macro inputs timed, $held_inputs held by case analysis"
}

puts ""
foreach row $rows {
  lassign $row macro setup hold first_register
  puts $macro
  foreach {label path} [list Setup $setup Hold $hold] {
    lassign $path slack start end
    puts [format "  %-6s %9s  %s to %s" $label [ps $slack] $start [file tail $end]]
  }
  puts [format "  %-6s %9s  %s" Lead "" $first_register]
}
puts ""

verdict $corner
