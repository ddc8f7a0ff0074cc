# ==============================================================================
# place_top.tcl  Abstract and models read back at a small top
# ==============================================================================

set design   arbroath_evl
set views    $::env(VIEWS_DIR)
set work     $::env(VIEWS_CHECK_DIR)
set platform $::env(PLATFORM_DIR)

# Pin sides of the specification, by port name
set sides {
  s_axis_* west
  m_axis_* east
  scan_*   south
  jtag_*   south
  clk      south
  rst_n    south
}
set side_layers {west {M4 M6} east {M4 M6} south {M5 M7}}

# Bump lattice of each rail, die coordinates in um, as the power grid
# script draws it
set grid_file [file join [file dirname [file normalize [info script]]] .. .. flow pdn.tcl]
set grid_stream [open $grid_file]
set grid_text [read $grid_stream]
close $grid_stream
foreach name {bump_pitch pad_size vdd_origin vss_origin} {
  if {![regexp -line "^set $name +(.+)$" $grid_text -> value]} {
    puts "place_top: FAIL, no $name in $grid_file"
    exit 1
  }
  set $name [string map {"\{" "" "\}" ""} [string trim $value]]
}
set pad_origin [list VDD $vdd_origin VSS $vss_origin]

set margin 20.0

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "place_top: $message"
}

foreach file [list $views/$design.lef $views/$design.v $views/${design}_slow.lib $views/${design}_fast.lib] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "place_top: FAIL, no view at $file"
    exit 1
  }
}

# ==============================================================================
# Views
# ==============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $views/$design.lef
foreach corner {slow fast} {
  read_liberty $views/${design}_$corner.lib
}

set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "place_top: FAIL, the abstract holds no macro $design"
  exit 1
}
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "place_top: %s is %.3f x %.3f um, class %s" $design $width $height [$master getType]]

# ==============================================================================
# Port lists
# ==============================================================================

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Netlist ports, with buses expanded
set netlist_ports {}
set text [read_text $views/$design.v]
foreach {whole direction high low name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $text] {
  if {$high ne ""} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set netlist_ports "$name\[$bit\]" $direction
    }
  } else {
    dict set netlist_ports $name $direction
  }
}

# Abstract pins
set lef_signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  switch [$mterm getSigType] {
    POWER - GROUND { dict set supplies $name $mterm }
    default        { dict set lef_signals $name $mterm }
  }
}

# Model pins, each of both corners
foreach corner {slow fast} {
  set text [read_text $views/${design}_$corner.lib]
  set pins [lmap {whole name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $text] {set name}]
  set related_power [regexp -all {related_power_pin\s*:\s*"VDD"} $text]
  set related_ground [regexp -all {related_ground_pin\s*:\s*"VSS"} $text]
  set pg_pins [lmap {whole name type} [regexp -all -inline {pg_pin\("([^"]+)"\)\s*\{[^\}]*pg_type\s*:\s*(\w+)} $text] {
    list $name $type
  }]
  if {[lsort $pg_pins] ne [lsort {{VDD primary_power} {VSS primary_ground}}]} {
    fail "the $corner model's supply pins are [list $pg_pins], not VDD and VSS as pg_pins"
  }
  if {$related_power != [llength $pins] || $related_ground != [llength $pins]} {
    fail "the $corner model relates $related_power and $related_ground of [llength $pins] pins to VDD and VSS"
  }
  foreach name $pins {
    if {$name in {VDD VSS}} {
      fail "the $corner model lists $name as a signal pin"
    }
  }
  dict set model_pins $corner [lsort $pins]
}

# ==============================================================================
# Port agreement
# ==============================================================================

set netlist_names [lsort [dict keys $netlist_ports]]
set lef_names [lsort [dict keys $lef_signals]]
foreach {label names} [list abstract $lef_names "slow model" [dict get $model_pins slow] \
                           "fast model" [dict get $model_pins fast]] {
  foreach name $netlist_names {
    if {$name ni $names} {
      fail "the $label has no pin $name"
    }
  }
  foreach name $names {
    if {![dict exists $netlist_ports $name]} {
      fail "the $label has a pin $name that the netlist lacks"
    }
  }
}
puts "place_top: [llength $netlist_names] netlist ports, [llength $lef_names] abstract pins,\
  [llength [dict get $model_pins slow]] and [llength [dict get $model_pins fast]] model pins"

# ==============================================================================
# Signal pins by side and layer
# ==============================================================================

proc side_of {name} {
  foreach {pattern side} $::sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return none
}

set edge_count {}
dict for {name mterm} $lef_signals {
  set expected [side_of $name]
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$x0 == 0} {
        lappend found [list west $layer]
      } elseif {$x1 == $width} {
        lappend found [list east $layer]
      } elseif {$y0 == 0} {
        lappend found [list south $layer]
      } elseif {$y1 == $height} {
        lappend found [list north $layer]
      } else {
        lappend found [list inside $layer]
      }
    }
  }
  if {[llength $found] == 0} {
    fail "pin $name has no shape"
    continue
  }
  foreach item $found {
    lassign $item side layer
    if {$side ne $expected} {
      fail "pin $name is on the $side edge, the specification puts it $expected"
    } elseif {$layer ni [dict get $side_layers $side]} {
      fail "pin $name is on $layer, the plan allows [dict get $side_layers $side] on the $side edge"
    }
    dict incr edge_count "$side $layer"
  }
}
dict for {key count} $edge_count {
  puts "place_top: $count pin shapes on the [lindex $key 0] edge, [lindex $key 1]"
}

# ==============================================================================
# Supply pins under the bump lattice
# ==============================================================================

foreach net {VDD VSS} type {POWER GROUND} {
  if {![dict exists $supplies $net]} {
    fail "the abstract has no $net pin"
    continue
  }
  set mterm [dict get $supplies $net]
  if {[$mterm getSigType] ne $type} {
    fail "$net is a [$mterm getSigType] pin, $type expected"
  }
  set straps {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M9"} {
        fail "$net has a pin shape on $layer, only M9 expected"
        continue
      }
      lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
      }]
    }
  }
  lassign [dict get $pad_origin $net] x_origin y_origin
  set pads 0
  set half [expr {$pad_size / 2}]
  for {set x $x_origin} {$x + $half <= $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y_origin} {$y + $half <= $height} {set y [expr {$y + $bump_pitch}]} {
      incr pads
      set under 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 >= $x - $half && $x1 <= $x + $half && $y0 <= $y - $half && $y1 >= $y + $half} {
          incr under
        }
      }
      if {$under < 2} {
        fail [format "%d %s straps under the %s pad at %.1f, %.1f um, 2 expected" $under $net $net $x $y]
      }
    }
  }
  puts "place_top: $net has [llength $straps] M9 straps, $pads pads of the lattice checked"
}

# ==============================================================================
# Obstructions
# ==============================================================================

set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    dict set covered [$layer getName] 1
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $covered $layer]} {
    fail "the obstruction on $layer does not cover the outline"
  }
}

# ==============================================================================
# Top with one instance
# ==============================================================================

# The top is written as Verilog from the abstract's pins and linked, as an
# integrator would, with the same ports as the block
set buses {}
dict for {name mterm} $lef_signals {
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set bits [dict get $buses $base]
  set range ""
  if {[llength $bits] > 0} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
file mkdir $work
set stream [open $work/evl_top.v w]
puts $stream "module evl_top ([join [lsort [dict keys $buses]] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design u_block ("
puts $stream [join $connections ",\n"]
puts $stream "  );"
puts $stream "endmodule"
close $stream

read_verilog $work/evl_top.v
link_design evl_top
set top [ord::get_db_block]
set inst [$top findInst u_block]

set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1 1 [expr {$die_width - 1}] [expr {$die_height - 1}]]
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0

add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect

if {![$inst isPlaced]} {
  fail "u_block is not placed"
}
set box [$inst getBBox]
set core [$top getCoreArea]
if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
  fail "u_block lies outside the top's core"
}
foreach net {VDD VSS} {
  set iterm [$inst findITerm $net]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
    fail "u_block/$net is not joined to the top's $net"
  }
}
set unconnected 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] eq "NULL"} {
    incr unconnected
  }
}
if {$unconnected > 0} {
  fail "$unconnected pins of u_block are unconnected"
}
puts [format "place_top: u_block placed at %.3f, %.3f um in a %.3f x %.3f um top, %s" \
  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $die_width $die_height [$inst getOrient]]

write_def $work/evl_top.def

# ==============================================================================
# Result
# ==============================================================================

if {[llength $failures] > 0} {
  puts "place_top: FAIL, [llength $failures] [expr {[llength $failures] == 1 ? "fault" : "faults"}]"
  exit 1
}
puts "place_top: PASS"
exit 0
