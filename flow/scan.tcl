# ==============================================================================
# scan.tcl  Scan flop swap and chain stitching
# ==============================================================================

namespace eval scan {
  variable clock_port      clk
  variable enable_port     scan_en
  variable in_port         scan_in
  variable out_port        scan_out
  variable chain_count     24
  variable band_heights    {2.0 4.0 8.0}

  # Links are ordered to 25 um, inside the 30 um rule, because legalization
  # and repair still move cells after stitching
  variable spacing_limit   25.0
  variable spacing_rule    30.0

  variable excluded        {u_reset_sync.* *reset_sync*}
  variable sync_first      {*_sync.stage1$* *_sync.stage1}
  variable lockup_prefix   scan_lockup
  variable clock_cache     {}
}

# ==============================================================================
# Netlist helpers
# ==============================================================================

proc scan::vt_of {master_name} {
  regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt
  return $vt
}

proc scan::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no master $name in the database"
  }
  return $master
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan::is_buffer {master_name} {
  return [regexp {^(BUF|HB[0-9])} $master_name]
}

proc scan::is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

proc scan::excluded {name} {
  variable excluded
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan::sync_first_stage {name} {
  variable sync_first
  if {[excluded $name]} {
    return 0
  }
  foreach pattern $sync_first {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Walks a clock pin back to its port through buffers, inverters and clock
# gates. Returns {port branch inversions}, where branch is the clock gate
# nearest the port (the top-level branch) or the port itself.
proc scan::clock_branch {inst} {
  variable clock_cache
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  set start [$net getName]
  if {[dict exists $clock_cache $start]} {
    return [dict get $clock_cache $start]
  }

  set branch ""
  set inversions 0
  set port ""
  while {$port eq ""} {
    set bterms [$net getBTerms]
    set source [driver $net]
    if {$source eq "NULL" && [llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    if {$source eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set cell [$source getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match ICG* $master_name]} {
      set branch [$cell getName]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $master_name] || [is_inverter $master_name]} {
      if {[is_inverter $master_name]} {
        incr inversions
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      error "scan: clock net [$net getName] is driven by $master_name [$cell getName]"
    }
  }

  if {$branch eq ""} {
    set branch $port
  }
  set result [list $port $branch [expr {$inversions % 2}]]
  dict set clock_cache $start $result
  return $result
}

proc scan::on_core_clock {inst} {
  variable clock_port
  lassign [clock_branch $inst] port branch inversions
  if {$port ne $clock_port} {
    return 0
  }
  if {$inversions} {
    error "scan: [$inst getName] is clocked on the falling edge"
  }
  return 1
}

# Removes the cells that drove a net nobody reads any more, back to the
# first net that still has a reader.
proc scan::remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set source [driver $net]
  odb::dbNet_destroy $net
  if {$source eq "NULL"} {
    return
  }
  set cell [$source getInst]
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $cell
  foreach input $inputs {
    remove_dangling $input
  }
}

proc scan::place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ==============================================================================
# Swap, after the floorplan
# ==============================================================================

proc scan::swap {} {
  variable enable_port
  variable clock_cache {}
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    error "scan: no net on port $enable_port"
  }
  set enable_net [$enable_term getNet]

  # Temporary low level on every scan input until the chains are stitched
  set tie [odb::dbInst_create $block [master TIELOx1_ASAP7_75t_L] scan_si_tie]
  set low [odb::dbNet_create $block scan_si_low]
  [$tie findITerm L] connect $low

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      continue
    }
    if {![on_core_clock $inst] || [excluded $name]} {
      incr kept
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      error "scan: $name is a $master_name, which has no scan twin"
    }

    set connections {}
    foreach pin {CLK D QN} {
      dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [master SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $low
    if {$status ni {NONE UNPLACED}} {
      $scan_inst setOrient $orientation
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  puts "scan: $swapped flip-flops swapped for scan flip-flops, $kept kept off the chains"
}

# ==============================================================================
# Element collection and grouping
# ==============================================================================

# Each unit is {x y weight branch names}. A synchronizer's two stages form one
# unit, so that they stay adjacent and the first stage never ends a chain.
proc scan::collect_units {block} {
  set elements {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      continue
    }
    if {![on_core_clock $inst] || [excluded $name]} {
      continue
    }
    if {![string match SDFH* $master_name]} {
      error "scan: $name ($master_name) is on the core clock but not a scan flip-flop"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "scan: $name is not placed"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set elements $name [list $x $y [lindex [clock_branch $inst] 1]]
  }

  # Synchronizer pairs by instance prefix
  set paired {}
  set units {}
  dict for {name element} $elements {
    if {![sync_first_stage $name]} {
      continue
    }
    set prefix [string range $name 0 [string last stage1 $name]-1]
    set partners {}
    foreach other [dict keys $elements] {
      if {$other ne $name && [string first $prefix $other] == 0} {
        lappend partners $other
      }
    }
    if {[llength $partners] != 1} {
      error "scan: synchronizer $name has [llength $partners] second stages ($partners)"
    }
    set partner [lindex $partners 0]
    lassign $element x y branch
    if {[lindex [dict get $elements $partner] 2] ne $branch} {
      error "scan: synchronizer stages $name and $partner are on different branches"
    }
    lappend units [list $x $y 2 $branch [list $name $partner]]
    lappend paired $name $partner
  }
  dict for {name element} $elements {
    if {$name ni $paired} {
      lassign $element x y branch
      lappend units [list $x $y 1 $branch [list $name]]
    }
  }
  return $units
}

proc scan::weight {units} {
  set total 0
  foreach unit $units {
    incr total [lindex $unit 2]
  }
  return $total
}

# Recursive bisection across the longer side, into groups whose weights
# differ by at most one, or two where a cut would split a synchronizer pair
proc scan::partition {units count} {
  if {$count == 1} {
    return [list $units]
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $units]

  set total [weight $units]
  set lower_count [expr {$count / 2}]
  set target [expr {($total * $lower_count + $count / 2) / $count}]
  set sum 0
  set cut 0
  foreach unit $sorted {
    set next [expr {$sum + [lindex $unit 2]}]
    if {$next > $target} {
      if {$next - $target < $target - $sum} {
        set sum $next
        incr cut
      }
      break
    }
    set sum $next
    incr cut
  }
  return [concat \
    [partition [lrange $sorted 0 $cut-1] $lower_count] \
    [partition [lrange $sorted $cut end] [expr {$count - $lower_count}]]]
}

# ==============================================================================
# Ordering inside a group
# ==============================================================================

# Boustrophedon over bands of the given height. The bands run along the
# longer side of the group, or across it if turned.
proc scan::serpentine {units band_height turned} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]
  if {($width >= $height) != $turned} {
    set along 0
    set across 1
    set origin $y0
  } else {
    set along 1
    set across 0
    set origin $x0
  }

  set bands {}
  foreach unit $units {
    set band [expr {int(([lindex $unit $across] - $origin) / $band_height)}]
    dict lappend bands $band $unit
  }
  set ordered {}
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index $along [dict get $bands $band]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc scan::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Cost of one link as {over long lockup length}: a link over the rule, a
# link on one branch longer than the limit, a branch change, and the wire
# on one branch. A group of one branch can fall apart into clusters more
# than the limit apart, so that every order holds a long link, and the
# first figure keeps that link inside the rule where the cells allow it.
proc scan::link_cost {from to} {
  variable spacing_limit
  variable spacing_rule
  if {[lindex $from 3] ne [lindex $to 3]} {
    return {0 0 1 0.0}
  }
  set step [distance $from $to]
  return [list [expr {$step > $spacing_rule}] [expr {$step > $spacing_limit}] 0 $step]
}

proc scan::add_costs {a b} {
  lmap x $a y $b {expr {$x + $y}}
}

proc scan::score {order} {
  set total {0 0 0 0.0}
  for {set i 1} {$i < [llength $order]} {incr i} {
    set total [add_costs $total [link_cost [lindex $order $i-1] [lindex $order $i]]]
  }
  return $total
}

proc scan::better {score best} {
  if {$best eq ""} {
    return 1
  }
  foreach value $score reference $best {
    if {$value != $reference} {
      return [expr {$value < $reference}]
    }
  }
  return 0
}

# Mends links that are still too long by reversing the stretch after them
# up to the element that joins best (2-opt), one link at a time
proc scan::untangle {order} {
  set count [llength $order]
  for {set pass 0} {$pass < 4} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set first [lindex $order $i]
      set second [lindex $order $i+1]
      if {[lindex [link_cost $first $second] 1] == 0} {
        continue
      }
      set best ""
      set best_j -1
      set best_k -1
      for {set j -1} {$j < $count} {incr j} {
        if {$j > $i + 1} {
          # Reverse i+1 .. j
          set old [link_cost $first $second]
          set new [link_cost $first [lindex $order $j]]
          if {$j < $count - 1} {
            set old [add_costs $old [link_cost [lindex $order $j] [lindex $order $j+1]]]
            set new [add_costs $new [link_cost $second [lindex $order $j+1]]]
          }
          set from [expr {$i + 1}]
        } elseif {$j < $i} {
          # Reverse j+1 .. i
          set old [link_cost $first $second]
          set new [link_cost [lindex $order $j+1] $second]
          if {$j >= 0} {
            set old [add_costs $old [link_cost [lindex $order $j] [lindex $order $j+1]]]
            set new [add_costs $new [link_cost [lindex $order $j] $first]]
          }
          set from [expr {$j + 1}]
        } else {
          continue
        }
        set gain [lmap x $new y $old {expr {$x - $y}}]
        if {[better $gain {0 0 0 0.0}] && [better $gain $best]} {
          set best $gain
          set best_j [expr {$j > $i ? $j : $i}]
          set best_k $from
        }
      }
      if {$best_j >= 0} {
        set order [lreplace $order $best_k $best_j {*}[lreverse [lrange $order $best_k $best_j]]]
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# Tries serpentines of several band heights in both directions, over the
# whole group or one branch after another, mends each, and keeps the order
# with the fewest long links, then the fewest lockups, then the shortest wire
proc scan::order_group {units} {
  variable band_heights
  set best ""
  set best_order $units
  foreach band_height $band_heights {
    foreach turned {0 1} {
      set mixed [serpentine $units $band_height $turned]
      set by_branch {}
      foreach unit $mixed {
        dict lappend by_branch [lindex $unit 3] $unit
      }
      set split {}
      dict for {branch members} $by_branch {
        lappend split {*}[serpentine $members $band_height $turned]
      }
      foreach order [list $mixed $split] {
        set score [score $order]
        if {[lindex $score 1] > 0} {
          set order [untangle $order]
          set score [score $order]
        }
        if {[better $score $best]} {
          set best $score
          set best_order $order
        }
      }
    }
  }
  return $best_order
}

# ==============================================================================
# Stitch, after global placement
# ==============================================================================

proc scan::stitch {} {
  variable chain_count
  variable spacing_limit
  variable in_port
  variable out_port
  variable lockup_prefix
  variable clock_cache {}
  set block [ord::get_db_block]

  set units [collect_units $block]
  set total [weight $units]
  if {$total < $chain_count} {
    error "scan: $total scan flip-flops for $chain_count chains"
  }
  set groups [lmap group [partition $units $chain_count] {order_group $group}]

  # Chains to groups, nearest free group to each input pin
  set pins {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set term [$block findBTerm "$in_port\[$k\]"]
    if {$term eq "NULL"} {
      error "scan: no port $in_port\[$k\]"
    }
    lassign [$term getFirstPinLocation] placed x y
    if {$placed} {
      lappend pins [list $k [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    } else {
      lappend pins [list $k 0 0]
    }
  }
  set chains {}
  foreach pin [lsort -real -index 1 $pins] {
    lassign $pin k x y
    set best -1
    set best_distance 0
    set reverse 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set group [lindex $groups $g]
      foreach end {0 end} {
        set d [distance [list $x $y] [lindex $group $end]]
        if {$best < 0 || $d < $best_distance} {
          set best $g
          set best_distance $d
          set reverse [expr {$end eq "end"}]
        }
      }
    }
    set group [lindex $groups $best]
    set groups [lreplace $groups $best $best]
    dict set chains $k [expr {$reverse ? [lreverse $group] : $group}]
  }

  set low [$block findNet scan_si_low]
  set lockup_count 0
  dict for {k group} $chains {
    set port [$block findBTerm "$in_port\[$k\]"]
    set source_net [$port getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block [$port getName]]
      $port connect $source_net
    }

    # A port buffer that feeds nothing yet is removed
    foreach iterm [$source_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            remove_dangling [$output getNet]
          }
        }
      }
    }

    # Each chain input gets its own buffer beside the port
    set first [$block findInst [lindex [lindex [lindex $group 0] 4] 0]]
    set vt [vt_of [[$first getMaster] getName]]
    set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_$vt] scan_in_buffer_$k]
    set buffered_net [odb::dbNet_create $block scan_in_net_$k]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $buffered_net
    lassign [$port getFirstPinLocation] placed x y
    if {$placed} {
      place_near $buffer $x $y
    } else {
      place_near $buffer {*}[$first getLocation]
    }
    set source_net $buffered_net

    set source_inst NULL
    set source_branch ""
    set link 0
    foreach unit $group {
      foreach name [lindex $unit 4] {
        set inst [$block findInst $name]
        set branch [lindex [clock_branch $inst] 1]

        # Negative-level latch on the launching clock, so that the data
        # holds through the high phase while the next branch clocks
        if {$source_inst ne "NULL" && $branch ne $source_branch} {
          set master_name [[$source_inst getMaster] getName]
          set latch [odb::dbInst_create $block [master DLLx1_ASAP7_75t_[vt_of $master_name]] \
            ${lockup_prefix}_${k}_$link]
          set latch_net [odb::dbNet_create $block ${lockup_prefix}_${k}_${link}_q]
          [$latch findITerm D] connect $source_net
          [$latch findITerm CLK] connect [[$source_inst findITerm CLK] getNet]
          [$latch findITerm Q] connect $latch_net
          place_near $latch {*}[$source_inst getLocation]
          set source_net $latch_net
          incr lockup_count
        }

        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source_net

        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
          set qn_net [odb::dbNet_create $block scan_chain_${k}_$link]
          $qn connect $qn_net
        }
        set source_net [$qn getNet]
        set source_inst $inst
        set source_branch $branch
        incr link
      }
    }

    # scan_out leaves the RTL tied low: drop that driver and buffer the port
    set port [$block findBTerm "$out_port\[$k\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
      $port disconnect
      remove_dangling $old_net
    }
    set port_net [odb::dbNet_create $block "$out_port\[$k\]"]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block ${out_port}_net_$k]
    }
    $port connect $port_net
    set vt [vt_of [[$source_inst getMaster] getName]]
    set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_$vt] scan_out_buffer_$k]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $port_net
    lassign [$port getFirstPinLocation] placed x y
    if {$placed} {
      place_near $buffer $x $y
    } else {
      place_near $buffer {*}[$source_inst getLocation]
    }
  }

  if {$low ne "NULL"} {
    remove_dangling $low
  }
  global_connect

  set lengths [lmap {k group} $chains {weight $group}]
  set long_links [tcl::mathop::+ {*}[lmap {k group} $chains {lindex [score $group] 1}]]
  puts "scan: $total scan flip-flops on $chain_count chains of\
    [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockup_count lockup latches"
  if {$long_links > 0} {
    puts "scan: warning, $long_links links on one branch are longer than $spacing_limit um"
  }
}

# ==============================================================================
# Chain description
# ==============================================================================

# Follows a net through buffers and inverters to the next scan input, lockup
# latch or scan_out port. Returns {kind object inversions}.
proc scan::next_stop {net} {
  variable lockup_prefix
  variable out_port
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach term [$net getBTerms] {
      if {[string match "$out_port\\\[*" [$term getName]]} {
        lappend found [list port $term $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master_name]} {
        lappend found [list element $inst $inversions]
      } elseif {$pin eq "D" && [string match ${lockup_prefix}_* [$inst getName]]} {
        lappend found [list lockup $inst $inversions]
      } elseif {[is_buffer $master_name] || [is_inverter $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] \
              [expr {$inversions + [is_inverter $master_name]}]]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: net [$net getName] leads to [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc scan::write_chains {path} {
  variable chain_count
  variable in_port
  variable clock_cache {}
  set block [ord::get_db_block]

  set stream [open $path w]
  puts $stream "# Scan chains of [$block getName], from scan_in to scan_out."
  puts $stream "# Every SDFH element inverts (QN only). Parity is the number of inversions"
  puts $stream "# from scan_in to an element's QN, or to scan_out, modulo 2. A lockup is a"
  puts $stream "# DLLx1 latch, transparent while its branch clock is low, and adds no shift cycle."
  for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm "$in_port\[$k\]"] getNet]
    set lines {}
    set length 0
    set parity 0
    while 1 {
      lassign [next_stop $net] kind object inversions
      set parity [expr {($parity + $inversions) % 2}]
      if {$kind eq "port"} {
        set out_name [$object getName]
        break
      }
      set branch [lindex [clock_branch $object] 1]
      if {$kind eq "lockup"} {
        lappend lines [format "  lockup    %-6s %-60s %s" - [$object getName] $branch]
        set net [[$object findITerm Q] getNet]
      } else {
        incr length
        set parity [expr {1 - $parity}]
        lappend lines [format "  element   %-6d %-60s %-24s %d" $length [$object getName] $branch $parity]
        set net [[$object findITerm QN] getNet]
      }
    }
    puts $stream ""
    puts $stream "chain $k"
    puts $stream "  scan_in   $in_port\[$k\]"
    puts $stream [join $lines \n]
    puts $stream "  scan_out  $out_name"
    puts $stream "  length    $length"
    puts $stream "  parity    $parity"
    puts $stream "end"
  }
  close $stream
  puts "scan: chain description written to $path"
}
