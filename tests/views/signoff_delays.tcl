# ==============================================================================
# signoff_delays.tcl  Port delays of one sign-off timing session
# ==============================================================================

# Sign-off's session of one mode and corner is loaded again from its own
# layout, parasitics and constraints as read (effective.sdc, which sign-off
# writes in ns), and each port delay is written as the plain number in ps
# that its reference pin gives it.

set mode    $::env(DELAYS_MODE)
set corner  $::env(DELAYS_CORNER)
set signoff $::env(DELAYS_SIGNOFF_DIR)
set table   $::env(DELAYS_TABLE)
set here    [file dirname [file normalize [info script]]]

proc verdict {message} {
  global mode corner
  puts "signoff_delays: FAIL $mode $corner, $message"
  exit 1
}

set session  $signoff/timing/$mode/$corner
set database $signoff/layout/final.odb
set spef     $signoff/parasitics/$corner.spef
foreach file [list $database $spef $session/effective.sdc $session/sta.tsv] {
  if {![file readable $file] || [file size $file] == 0} {
    verdict "no file at $file"
  }
}

# Where sign-off mended a view, it timed its own copy under liberty/
proc signoff_view {library} {
  set copy [file join $::signoff liberty {*}[lrange [file split [file normalize [file dirname $library]]] 1 end] \
    [file tail $library]]
  return [expr {[file readable $copy] ? $copy : $library}]
}

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
if {[catch {
  foreach vt {RVT LVT SLVT} {
    foreach kind {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
      lassign [split $kind _] group suffix
      read_liberty [signoff_view $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$suffix]
    }
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x21} {
    read_liberty [signoff_view $library_dir/$macro.lib]
  }
  read_db $database
} message]} {
  verdict "cannot load the design: $message"
}

proc load_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef $file
  sta::set_path_divider /
}

source [file join $here .. .. flow port_delays.tcl]
port_delays::watch

suppress_message STA 1212
if {[catch {
  load_parasitics $spef
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $session/effective.sdc
  set_cmd_units -time ps -capacitance fF -resistance kohm
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  load_parasitics $spef
} message]} {
  verdict "cannot constrain the design: $message"
}

# ==============================================================================
# Same arrivals as sign-off
# ==============================================================================

# Sign-off records the mean of the early and late rising arrival at each
# reference pin. The session stands for sign-off's only where it gives the
# same figure at every one of them.
sta::worst_slack_cmd max
set stream [open $session/sta.tsv]
set references 0
foreach line [split [read $stream] \n] {
  lassign [split $line \t] kind clock name ns
  if {$kind ne "reference"} {
    continue
  }
  incr references
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    verdict "no reference pin $name"
  }
  set mean [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  set recorded [expr {$ns * 1000.0}]
  if {abs($mean - $recorded) > 0.01} {
    verdict [format "arrival at %s is %.3f ps, and sign-off's %.3f ps" $name $mean $recorded]
  }
}
close $stream

set referenced 0
foreach call $port_delays::calls {
  if {[dict get $call reference] ne "NULL"} {
    incr referenced
  }
}
if {[llength $port_delays::calls] == 0} {
  verdict "effective.sdc sets no port delay"
}
if {$referenced > 0 && $references == 0} {
  verdict "sign-off records no reference arrival for $referenced port delays with a reference pin"
}

if {[catch {port_delays::write_table $table} message]} {
  verdict $message
}
puts "signoff_delays: PASS $mode $corner, [llength $port_delays::calls] port delays, $references reference arrivals as sign-off's"
