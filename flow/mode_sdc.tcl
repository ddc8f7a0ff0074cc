# ==============================================================================
# mode_sdc.tcl  Mode SDC with plain port delays, one corner
# ==============================================================================

set database $::env(EVL_VIEWS_DB)
set spef     $::env(EVL_MODE_SDC_SPEF)
set sdc      [file normalize $::env(EVL_MODE_SDC)]
set corner   $::env(EVL_MODE_SDC_CORNER)
set out      [file normalize $::env(EVL_MODE_SDC_OUT)]
set project  [file normalize [file join [file dirname [info script]] ..]]

if {$corner ni {SS TT FF}} {
  error "mode_sdc: EVL_MODE_SDC_CORNER is $corner, not SS, TT or FF"
}
foreach file [list $database $spef $sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    error "mode_sdc: no file at $file, or it is empty"
  }
}

# ==============================================================================
# Session as sign-off's
# ==============================================================================

# Sign-off times each mode and corner in a session of its own, with the
# kit's RVT views beside the flavours that the layout uses, the SRAM views,
# its own extraction, the SDC read between two readings of the SPEF and the
# clocks propagated. The SDC chooses its reference pins in that session.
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

# The condition on the ICG's falling-only arc disables its default arc, so
# that OpenSTA passes no rising edge through a gate that is held open.
# Sign-off reads the sequential views without that condition, and so does
# this session, from copies of its own in the views' work folder.
set work [file join [file normalize $::env(EVL_VIEWS_WORK)] liberty_[file rootname [file tail $out]]]
file mkdir $work
set read {}
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set stream [open $library]
    set text [read $stream]
    close $stream
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      error "mode_sdc: $library has no clock gate arc with the held-open condition"
    }
    set library $work/[file tail $library]
    set stream [open $library w]
    puts -nonewline $stream $text
    close $stream
  }
  lappend read $library
}
foreach library $read {
  read_liberty $library
}
read_db $database

proc load_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef $file
  sta::set_path_divider /
}

source [file join $project flow port_delays.tcl]
port_delays::watch $sdc

suppress_message STA 1212
load_parasitics $spef
set ::clock_tree_built 1
cd $project
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
load_parasitics $spef

# ==============================================================================
# Plain delays
# ==============================================================================

# Each line of the SDC that set port delays is replaced by one line for
# each clock, edge, side, transition and value, over the ports that share
# them. A bus whose bits all share them is named by a wildcard.
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  }
}

proc port_pattern {names} {
  global buses
  set bits {}
  set single {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    } else {
      lappend single $name
    }
  }
  set words [lsort $single]
  foreach base [lsort [dict keys $bits]] {
    set held [lsort -integer -unique [dict get $bits $base]]
    if {$held eq [lsort -integer -unique [dict get $buses $base]]} {
      lappend words "$base\[*\]"
    } else {
      foreach bit $held {
        lappend words "$base\[$bit\]"
      }
    }
  }
  return $words
}

set groups {}
foreach call $port_delays::calls {
  set line [dict get $call line]
  if {$line == 0} {
    error "mode_sdc: a port delay of [dict get $call port] comes from outside $sdc"
  }
  set transition [dict get $call rf]
  foreach {side value} [port_delays::plain $call] {
    set key [list [dict get $call kind] [dict get $call clock] [dict get $call clock_rf] $side \
      $transition [dict get $call add] [format %.3f $value]]
    dict lappend groups [list $line {*}$key] [dict get $call port]
  }
}

set replaced {}
dict for {group ports} $groups {
  lassign $group line kind clock clock_rf side transition add value
  set words [list set_${kind}_delay -clock $clock]
  if {$clock_rf eq "fall"} {
    lappend words -clock_fall
  }
  if {$transition ne "rise_fall"} {
    lappend words -$transition
  }
  lappend words -$side
  if {$add} {
    lappend words -add_delay
  }
  set names [port_pattern [lsort -unique $ports]]
  set target [expr {[llength $names] == 1 && ![string match {*\[*} $names] ? $names : "\{[join $names]\}"}]
  dict lappend replaced $line "[join $words] $value \[get_ports $target\]"
}

# ==============================================================================
# Text
# ==============================================================================

set stream [open $sdc]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set kept {}
set dropped {}
set number 0
foreach line $lines {
  incr number
  if {[dict exists $replaced $number]} {
    if {![regexp {^\s*set_(input|output)_delay\s} $line] || [string index $line end] eq "\\"} {
      error "mode_sdc: $sdc line $number sets port delays but is not one whole port delay command"
    }
    lappend kept {*}[dict get $replaced $number]
  } elseif {[regexp {^\s*source\s.*sdc\.tcl\s*$} $line]} {
    continue
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line -> name]} {
    lappend dropped $name
  } else {
    lappend kept $line
  }
}

# Variables that only the replaced lines used are dropped with their set
# line, and blank lines are merged where that leaves two
set text [join $kept \n]
set used {}
foreach {- name} [regexp -all -inline {\$\{?(\w+)} $text] {
  dict set used $name 1
}
set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*set\s+(\w+)\s+\[get_ports\s.*\]\s*$} $line -> name] && ![dict exists $used $name]} {
    lappend dropped $name
    continue
  }
  if {$line eq "" && [lindex $kept end] eq ""} {
    continue
  }
  lappend kept $line
}

set text [join $kept \n]
foreach name $dropped {
  if {[regexp "\\$\\\{?$name\\M" $text]} {
    error "mode_sdc: the written SDC still uses \$$name, whose set line it leaves out"
  }
}
if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|reference_pin|sdc\.tcl} $text word]} {
  error "mode_sdc: the written SDC still holds $word"
}

# The banner names the written file, and the header says what it holds
set name [file tail $out]
set role [dict get {SS slow TT typical FF fast} $corner]
set text [regsub -line {^# \S+\.sdc  (.*)$} $text "# $name  \\1, $role corner"]
set header [list \
  "# Generated by make views (flow/mode_sdc.tcl) from [file tail [file dirname $sdc]]/[file tail $sdc] and the final database" \
  "# Each port delay is a plain number in ps from the clock edge at the clock port, for propagated" \
  "# clocks. It is the budget plus the derated clock arrival at the register nearest the mean" \
  "# arrival for an input, and the budget less it for an output, late for -max and early for -min," \
  "# as sign-off timed it at $corner."]

set stream [open $out w]
puts $stream [join $header \n]
puts $stream $text
close $stream
utl::info FLW 970 "[file tail $sdc] at $corner: [llength $port_delays::calls] port delays written to $name."
