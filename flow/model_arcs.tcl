# ==============================================================================
# model_arcs.tcl  Derated input constraints for the timing model
# ==============================================================================

# write_timing_model sets the SDC's derates aside while it computes the
# arcs, so its setup and hold constraints on the inputs miss the 5% OCV
# that sign-off applies. They are computed again here from the derated
# paths, in the same terms: setup is the data delay from the pin less the
# capture clock's delay plus the library setup time, hold the reverse. With
# the input launched at 0 and no uncertainty, setup is the period less the
# setup slack and hold is the hold slack negated. Only captures on a rising
# edge are taken, which are all the inputs' arcs but those of the resets.
# liberty_pg.py puts the constraints into the model.

namespace eval model_arcs {}

proc model_arcs::write {design path} {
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

  set stream [open $path w]
  puts $stream "# Derated input constraints of $design, ps"
  puts $stream [format "%-6s %-24s %-10s %-5s %-6s %-6s %s" # port clock_pin edge check input margin]
  set count 0
  foreach port $inputs {
    set name [get_full_name $port]
    set launch [expr {[string match jtag_* $name] ? "tck" : "clk"}]
    set_input_delay 0 -clock $launch $port
    foreach input_rf {rise fall} {
      foreach side {max min} {
        set margins {}
        foreach end [find_timing_paths -${input_rf}_from $port -path_delay $side \
                       -group_path_count 50 -endpoint_path_count 1] {
          set edge [$end target_clk_edge]
          if {![$end is_check] || [$edge transition] ne "^"} {
            continue
          }
          set clock [$edge clock]
          set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
          set slack [sta::time_sta_ui [$end slack]]
          if {$side eq "max"} {
            set margin [expr {[get_property $clock period] - $slack}]
          } else {
            set margin [expr {-$slack}]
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
  close $stream
  puts "model_arcs: $count derated constraints of [llength $inputs] inputs written to $path"
}
