# ==============================================================================
# port_delays.tcl  Port delays as the timer receives them
# ==============================================================================

# set_input_delay and set_output_delay reach the timer one pin at a time
# through these two commands, after the sign-off procedures have chosen a
# reference pin. Each call is kept with the line of the SDC that made it.
namespace eval port_delays {
  variable calls {}
  variable sdc_file ""
}

proc port_delays::watch {{sdc_file ""}} {
  set ::port_delays::sdc_file [expr {$sdc_file eq "" ? "" : [file normalize $sdc_file]}]
  foreach kind {input output} {
    rename ::sta::set_${kind}_delay_cmd ::port_delays::real_$kind
    interp alias {} ::sta::set_${kind}_delay_cmd {} ::port_delays::record $kind
  }
}

proc port_delays::record {kind pin rf clock clock_rf reference source network side add delay} {
  variable calls
  if {$source || $network} {
    error "[sta::get_full_name $pin]: a port delay that includes clock latency cannot be written as a plain number"
  }
  lappend calls [dict create kind $kind line [sdc_line] pin $pin port [sta::get_full_name $pin] \
    rf $rf clock [expr {$clock eq "NULL" ? "" : [sta::get_name $clock]}] clock_rf $clock_rf \
    reference $reference side $side add $add delay $delay]
  ::port_delays::real_$kind $pin $rf $clock $clock_rf $reference $source $network $side $add $delay
}

proc port_delays::sdc_line {} {
  variable sdc_file
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $sdc_file} {
      return [dict get $frame line]
    }
  }
  return 0
}

# {side value} of a call, in the session's time unit from the clock edge at
# its source. With a
# reference pin the timer counts an input delay from that pin's arrival and
# an output delay back from it, late for -max and early for -min, on the
# clock's edge of the delay.
proc port_delays::plain {call} {
  # Arrivals need the timing graph, which only a timing query builds
  sta::worst_slack_cmd max
  set sides [dict get $call side]
  if {$sides eq "min_max"} {
    set sides {min max}
  }
  set found {}
  foreach side $sides {
    set value [sta::time_sta_ui [dict get $call delay]]
    set reference [dict get $call reference]
    if {$reference ne "NULL"} {
      set edge [dict get $call clock_rf]
      set clock [sta::find_clock [dict get $call clock]]
      set arrival [get_property $reference arrival_${side}_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        error "[sta::get_full_name $reference], the reference of [dict get $call port], has no clock arrival"
      }
      set latency [expr {$arrival - [sta::time_sta_ui [$clock time $edge]]}]
      set value [expr {[dict get $call kind] eq "input" ? $value + $latency : $value - $latency}]
    }
    lappend found $side $value
  }
  return $found
}

# One line for each port, side and transition, as the timer holds them at
# the end: a delay without -add_delay replaces the port's delays of other
# clocks, and one with it joins them
proc port_delays::table {} {
  variable calls
  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    error "port_delays: the session's time unit is not ps"
  }
  set held {}
  foreach call $calls {
    set port [dict get $call port]
    set own [list [dict get $call kind] [dict get $call clock] [dict get $call clock_rf]]
    if {![dict get $call add] && [dict exists $held $port]} {
      dict for {key value} [dict get $held $port] {
        if {[lrange $key 0 2] ne $own} {
          dict unset held $port $key
        }
      }
    }
    set transitions [expr {[dict get $call rf] eq "rise_fall" ? {rise fall} : [dict get $call rf]}]
    foreach {side value} [plain $call] {
      foreach rf $transitions {
        dict set held $port [list {*}$own $side $rf] $value
      }
    }
  }
  set lines {}
  dict for {port keys} $held {
    dict for {key value} $keys {
      lappend lines [join [list $port {*}$key [format %.3f $value]] \t]
    }
  }
  return [lsort $lines]
}

proc port_delays::write_table {file} {
  set stream [open $file w]
  puts $stream [join [list port kind clock clock_edge side transition ps] \t]
  foreach line [table] {
    puts $stream $line
  }
  close $stream
}
