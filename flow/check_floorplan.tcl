# ==============================================================================
# check_floorplan.tcl  Placed database against the floorplan rules
# ==============================================================================

read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults 0

proc fault {message} {
  global faults
  incr faults
  puts "FAULT  $message"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ==============================================================================
# Utilization
# ==============================================================================

# The plan counts every standard cell, taps included, over the core less the
# macros, and sets 56% on the final database. The clock tree and hold repair
# added 2.3 points after placement in R10, so a placed database is held to
# 53.7% with a tolerance of 1.5 points either way. A database with a clock
# tree is held to 56% with half a point over, as make check-cells does.
set final 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set final 1
    break
  }
}
if {$final} {
  set target 56.0
  set below  1.5
  set above  0.5
} else {
  set target 53.7
  set below  1.5
  set above  1.5
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set plan_util [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set signoff_util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "Database: %s" [expr {$final ? "final, with a clock tree" : "placed"}]]
puts [format "Utilization, cells over core less macros   %5.1f%%  (target %.1f%%, -%.1f +%.1f)" \
  $plan_util $target $below $above]
puts [format "Utilization, cells and macros over core    %5.1f%%  (sign-off's utilisation_pct)" \
  $signoff_util]
if {$plan_util < $target - $below || $plan_util > $target + $above} {
  fault [format "utilization %.1f%% is outside %.1f%% -%.1f +%.1f" $plan_util $target $below $above]
}

# ==============================================================================
# Zones
# ==============================================================================

source [file join [file dirname [info script]] zones.tcl]

puts "Zone density, cells over the zone less its macros"
puts [format "  %-12s %10s %10s %8s %9s %7s" Zone "Free, um2" "Cells, um2" Density "Plan est." Limit]
dict for {zone figures} [zone_densities $block] {
  lassign $figures free used density estimate limit
  puts [format "  %-12s %10.1f %10.1f %7.1f%% %8.0f%% %6.1f%%" $zone $free $used $density $estimate $limit]
  if {$density > $limit} {
    fault [format "zone %s is at %.1f%%, over its %.1f%%" $zone $density $limit]
  }
}

# ==============================================================================
# Outline
# ==============================================================================

set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "Core %.2f by %.2f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]
if {abs($aspect - 1.6) > 0.01} {
  fault [format "core aspect %.3f:1 is not 1.6:1, taller than wide" $aspect]
}
if {abs([um [$core dx]] - $::env(CORE_WIDTH_UM)) > 0.001 || abs([um [$core dy]] - $::env(CORE_HEIGHT_UM)) > 0.001} {
  fault "core differs from the settings ($::env(CORE_WIDTH_UM) by $::env(CORE_HEIGHT_UM) um)"
}

# ==============================================================================
# Macros
# ==============================================================================

# The SRAM pins are M4 bars on one vertical edge. R0 and MY keep them there
# for every macro, and the 256x256 macros may take no other orientation.
set halo       [ord::microns_to_dbu [lindex $::env(MACRO_HALO_UM) 0]]
set grid       [$tech getManufacturingGrid]
set m4         [$tech findLayer M4]
set m4_tracks  [$block findTrackGrid $m4]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step

# Three regions and three FSE tables, and one code table and one symbol list
# for each of the 2 to 4 lanes
set count [dict create]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    set master [expr {[string match *fill_group* [$inst getName]] ? "code tables" : "symbol lists"}]
  }
  dict incr count $master
}
puts "Macros: [llength $macros] ($count)"
foreach {kind low high} {fakeram7_256x256 3 3 fakeram7_64x21 3 3 "code tables" 2 4 "symbol lists" 2 4} {
  set found [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  if {$found < $low || $found > $high} {
    fault "$found $kind, expected $low to $high"
  }
}
if {[dict exists $count "code tables"] && [dict exists $count "symbol lists"]
    && [dict get $count "code tables"] != [dict get $count "symbol lists"]} {
  fault "code tables and symbol lists differ in number"
}

foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]

  set allowed [expr {$master eq "fakeram7_256x256" ? {R0 MY} : {R0 MY MX R180}}]
  if {$orient ni $allowed} {
    fault "$name ($master) is $orient, allowed: $allowed"
  }
  if {![$inst isFixed]} {
    fault "$name is not fixed"
  }

  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fault "$name origin ([um $x], [um $y]) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }

  # Signal pins on M4 tracks
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($center - $track_origin) % $track_step != 0} {
      fault "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }

  # Keep-out: no row and no cell within the halo
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      fault "$name halo holds row [$row getName]"
      break
    }
  }

  # A soft blockage must stand in front of the pin edge
  set pins_east [expr {$orient in {MY R180}}]
  set edge [expr {$pins_east ? $x1 : $x0}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$blockage isSoft] && [$bbox yMin] <= [$box yMin] && [$bbox yMax] >= [$box yMax]
        && ([$bbox xMin] == $edge || [$bbox xMax] == $edge)} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "$name has no soft blockage in front of its pin edge"
  }
}

set intruders [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$box xMax] > [$mbox xMin] - $halo
        && [$box yMin] < [$mbox yMax] + $halo && [$box yMax] > [$mbox yMin] - $halo} {
      dict incr intruders [$macro getName]
    }
  }
}
dict for {name count} $intruders {
  fault "$count cells lie in the halo of $name"
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
      fault "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ==============================================================================
# Pins
# ==============================================================================

# Stream pins stay below the 256x256 macro on their edge
set west_limit [$die yMax]
set east_limit [$die yMax]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} { set west_limit [expr {min($west_limit, [$box yMin])}] }
  if {[$box xMax] == [$core xMax]} { set east_limit [expr {min($east_limit, [$box yMin])}] }
}

set edges {
  s_axis_*  west
  m_axis_*  east
  scan_*    south
  jtag_*    south
  clk       south
  rst_n     south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {pattern edge} $edges {
    if {[string match $pattern $name]} { set expected $edge }
  }
  if {$expected eq ""} {
    fault "port $name belongs to no interface"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    fault "port $name is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  switch $expected {
    west  { set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] <= $west_limit}] }
    east  { set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $east_limit}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$ok} {
    fault "port $name at ([um [$box xMin]], [um [$box yMin]]) is off its $expected edge"
  }
  foreach shape [[lindex $bpins 0] getBoxes] {
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      fault "port $name is on [[$shape getTechLayer] getName], above M7"
    }
  }
}

# clk within 1 um of the middle of the south edge
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_offset [um [expr {abs(([$clk_box xMin] + [$clk_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
if {$clk_offset > 1.0} {
  fault "clk is $clk_offset um from the middle of the south edge"
}

# ==============================================================================
# Routing layers
# ==============================================================================

# Signals on M1 to M7 in the settings, and nothing but supply above M7
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fault "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] < 1} {
  fault "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) is no routing layer"
}

# A placed database has no wires. On a routed one each path, and the layer
# that a via leads to, is read from the wire's encoding.
set decoder [odb::dbWireDecoder]
set layer_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code ni $layer_codes} continue
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > 7} {
      fault "net [$net getName] has wire on [$layer getName]"
      break
    }
  }
}
# ==============================================================================
# Supplies
# ==============================================================================

# Every supply pin of every cell and macro sits on a net of its kind
set floating [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      dict incr floating [[$inst getMaster] getName]
    }
  }
}
dict for {master count} $floating {
  fault "$count supply pins of $master cells are not on a supply net"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[llength [$net getBTerms]] == 0} {
    fault "supply net [$net getName] has no block pin"
  }
  set levels {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { lappend levels [[$shape getTechLayer] getName] }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $levels} { fault "supply net [$net getName] has no $layer mesh" }
  }
}

# ==============================================================================
# Scan chains
# ==============================================================================

# Chain lengths, element spacing and lockup latches are checked here once the
# flow stitches the chains.

# ==============================================================================
# Verdict
# ==============================================================================

if {$faults > 0} {
  puts "FLOORPLAN CHECK FAILED: $faults faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
