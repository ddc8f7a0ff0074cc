# ==============================================================================
# read_sdc.tcl  A delivered mode SDC against sign-off's port delays
# ==============================================================================

# Read by OpenSTA alone on the delivered netlist, as an integrator would,
# without sign-off's procedures. Every port delay must be a plain number
# within the tolerance of the one that sign-off timed, and none may be
# missing on either side.

set sdc       $::env(DELAYS_SDC)
set expected  $::env(DELAYS_TABLE)
set netlist   $::env(DELAYS_NETLIST)
set corner    $::env(DELAYS_CORNER)
set here      [file dirname [file normalize [info script]]]
set name      [file tail $sdc]

# The writer rounds to 0.001 ps
set tolerance 0.01

set failures {}
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 20} {
    puts "read_sdc: $message"
  }
}
proc verdict {} {
  global failures name
  if {[llength $failures] > 0} {
    puts "read_sdc: FAIL $name, [llength $failures] faults"
    exit 1
  }
  puts "read_sdc: PASS $name"
  exit 0
}

foreach file [list $sdc $expected $netlist] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "no file at $file"
    verdict
  }
}

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach kind {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    lassign [split $kind _] group suffix
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$suffix
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x21} {
  read_liberty $library_dir/$macro.lib
}
read_verilog $netlist
link_design arbroath_evl

source [file join $here .. .. flow port_delays.tcl]
port_delays::watch

# An integrator's reader has no other file to source, such as sign-off's
# procedures, which this machine holds
rename ::source {}
proc ::source {args} {
  error "it sources [lindex $args end]"
}
if {[catch {read_sdc $sdc} message]} {
  fail "cannot be read alone: $message"
  verdict
}
foreach call $port_delays::calls {
  if {[dict get $call reference] ne "NULL"} {
    fail "[dict get $call port] has a delay from a reference pin"
  }
}

# ==============================================================================
# Delays against sign-off's
# ==============================================================================

proc load_table {lines} {
  set found {}
  foreach line $lines {
    set fields [split $line \t]
    if {[llength $fields] != 7 || [lindex $fields 0] eq "port"} {
      continue
    }
    dict set found [join [lrange $fields 0 5] " "] [lindex $fields 6]
  }
  return $found
}

set stream [open $expected]
set signoff [load_table [split [read $stream] \n]]
close $stream
set delivered [load_table [port_delays::table]]

if {[dict size $signoff] == 0} {
  fail "sign-off's table $expected holds no port delay"
}
set worst 0.0
dict for {key value} $signoff {
  if {![dict exists $delivered $key]} {
    fail "no delay for $key, sign-off's is $value ps"
    continue
  }
  set difference [expr {abs([dict get $delivered $key] - $value)}]
  set worst [expr {max($worst, $difference)}]
  if {$difference > $tolerance} {
    fail "$key is [dict get $delivered $key] ps, sign-off's $value ps"
  }
}
dict for {key value} $delivered {
  if {![dict exists $signoff $key]} {
    fail "$key is $value ps, and sign-off has no such delay"
  }
}
puts [format "read_sdc: %s, %d port delays, largest difference from sign-off %.3f ps" \
  $name [dict size $delivered] $worst]
verdict
