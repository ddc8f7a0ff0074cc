# ==============================================================================
# model_arcs.tcl  Derated port arcs for the timing model
# ==============================================================================

# write_timing_model sets the SDC's derates aside while it computes the
# arcs, so its input constraints and clock-to-output tables miss the 5% OCV
# that sign-off applies. It also keeps only the latest clock-to-output path
# of each arc. The derated figures are measured here in the same session,
# and liberty_pg.py puts them into the model.
#
# Input constraints are in write_timing_model's terms: setup is the data
# delay from the pin less the capture clock's delay plus the library setup
# time, hold the reverse. With the input launched at 0 and no uncertainty,
# setup is the period less the setup slack and hold is the hold slack
# negated. Only captures on a rising edge are taken, which are all the
# inputs' arcs but those of the resets.
#
# The constraints are single values, so they hold for one slew at the pin.
# Each input is driven here by the top's driver that func.sdc names
# (views.sdc keeps it in ::views_input_driver), so that the data path has
# the slew that this driver gives on the block's own net, as in sign-off's
# flat run. The driver's delay is taken off again, since the top times its
# driver itself. Measured at a slew of 0, as before, the inputs' setup read
# up to 10.2 ps better in the model than in sign-off's flat run (R37).

namespace eval model_arcs {
  variable outputs {}
}

# ==============================================================================
# Clock-to-output arrivals
# ==============================================================================

# Arrivals at every output port by launching clock edge, output transition
# and side, in ps from the launching edge, with the port's external load.
# Call it before write_timing_model. That command times the ports without
# their loads but keeps the parasitics reduced with them, so its tables
# count the load twice, and the session's nets are read here as sign-off
# reads them.
proc model_arcs::measure_outputs {} {
  variable outputs
  set outputs {}
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    set found {}
    foreach output_rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $output_rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[string match "*(clock *" $tag] || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
            continue
          }
          set clock [sta::find_clock $clock]
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set delay [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
          set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
          set key [list $clock_pin $edge $side $output_rf]
          if {![dict exists $found $key] || [tcl::mathfunc::$side $delay [dict get $found $key]] != [dict get $found $key]} {
            dict set found $key $delay
          }
        }
        $paths finish
      }
    }
    dict for {key delay} $found {
      lappend outputs [list $name {*}$key $delay $load]
    }
  }
  puts "model_arcs: [llength $outputs] clock-to-output arrivals of [llength [all_outputs]] outputs measured"
}

# ==============================================================================
# Input driver
# ==============================================================================

# The arrival at the first load of each input's worst path, by side and
# transition, with the input delay of 0 and no driver: the wire's delay.
proc model_arcs::first_loads {port} {
  set name [get_full_name $port]
  set loads {}
  foreach input_rf {rise fall} {
    foreach side {max min} {
      set end [lindex [find_timing_paths -${input_rf}_from $port -path_delay $side -group_path_count 1] 0]
      if {$end eq ""} {
        continue
      }
      # The path's pins run from its end back to the input
      set pins [[$end path] pins]
      if {[llength $pins] < 2 || [get_full_name [lindex $pins end]] ne $name} {
        utl::error FLW 936 "The $side $input_rf path from input $name does not start at it."
      }
      set load [lindex $pins end-1]
      dict set loads [list $side $input_rf] [list $load [get_property $load arrival_${side}_${input_rf}]]
    }
  }
  return $loads
}

# The driver's delay at the same load, once the driver is set: the load's
# arrival less the wire's delay. OpenSTA puts a driving cell's delay on the
# wire from the port, so the port itself keeps the arrival of 0.
proc model_arcs::driver_delay {name loads side input_rf} {
  set key [list $side $input_rf]
  if {![dict exists $loads $key]} {
    return {}
  }
  lassign [dict get $loads $key] load wire
  set delay [expr {[get_property $load arrival_${side}_${input_rf}] - $wire}]
  if {$delay <= 0 || $delay > 200} {
    utl::error FLW 937 "Input $name has a driver delay of $delay ps at [get_full_name $load] ($side, $input_rf)."
  }
  return $delay
}

# ==============================================================================
# Input constraints and file
# ==============================================================================

# Changes the session's constraints, so it comes last
proc model_arcs::write {design path} {
  variable outputs
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  # Plain input delays of 0 from the edge, and no uncertainty, so that each
  # path holds only the data and clock delays and the library check
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold  0 [all_clocks]
  # The resets keep the arcs that write_timing_model gives them, since
  # their paths are bounded by exceptions and have no port budget
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {rst_n jtag_trst_n}} {
      continue
    }
    lappend inputs $port
  }

  if {![info exists ::views_input_driver] || [llength $::views_input_driver] != 2} {
    utl::error FLW 935 "No input driver from views.sdc (::views_input_driver)."
  }
  lassign $::views_input_driver driver_cell driver_pin

  set stream [open $path w]
  puts $stream "# Derated port arcs of $design, ps"
  puts $stream [format "%-6s %-24s %-10s %-5s %-6s %-6s %s" # port clock_pin edge check input margin]
  set count 0
  set driver_delays {}
  foreach port $inputs {
    set name [get_full_name $port]
    set launch [expr {[string match jtag_* $name] ? "tck" : "clk"}]
    set_input_delay 0 -clock $launch $port
    set before [model_arcs::first_loads $port]
    set_driving_cell -lib_cell $driver_cell -pin $driver_pin $port
    foreach input_rf {rise fall} {
      foreach side {max min} {
        set driver_delay [model_arcs::driver_delay $name $before $side $input_rf]
        if {$driver_delay ne ""} {
          lappend driver_delays $driver_delay
        }
        set margins {}
        foreach end [find_timing_paths -${input_rf}_from $port -path_delay $side \
                       -group_path_count 50 -endpoint_path_count 1] {
          set edge [$end target_clk_edge]
          if {![$end is_check] || [$edge transition] ne "^"} {
            continue
          }
          if {$driver_delay eq ""} {
            utl::error FLW 938 "Input $name has a $side $input_rf path with its driver and none without."
          }
          set clock [$edge clock]
          set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
          set slack [sta::time_sta_ui [$end slack]]
          if {$side eq "max"} {
            set margin [expr {[get_property $clock period] - $slack - $driver_delay}]
          } else {
            set margin [expr {$driver_delay - $slack}]
          }
          set key [list $clock_pin rise]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
        dict for {key margin} $margins {
          lassign $key clock_pin edge
          puts $stream [format "%-6s %-24s %-10s %-5s %-6s %-6s %.5f" arc $name $clock_pin $edge \
            [expr {$side eq "max" ? "setup" : "hold"}] $input_rf $margin]
          incr count
        }
      }
    }
  }

  puts $stream [format "%-6s %-24s %-10s %-5s %-6s %-6s %-10s %s" # port clock_pin edge side output delay load]
  foreach record $outputs {
    lassign $record name clock_pin edge side output_rf delay load
    puts $stream [format "%-6s %-24s %-10s %-5s %-6s %-6s %-10.5f %.5f" out $name $clock_pin $edge $side $output_rf $delay $load]
  }
  close $stream
  set driver_delays [lsort -real $driver_delays]
  puts [format "model_arcs: input driver %s/%s, delays %.1f to %.1f ps taken off the input constraints" \
    $driver_cell $driver_pin [lindex $driver_delays 0] [lindex $driver_delays end]]
  puts "model_arcs: $count derated constraints of [llength $inputs] inputs and [llength $outputs] output arrivals written to $path"
}
