# ==============================================================================
# clock_balance.tcl  Five top-level branches balanced from the root
# ==============================================================================

# The tree builder gives the four clock gates a small tree of their own and
# delays them by its estimates, which left the verify branch about 100 ps
# behind the free-running one at SS. Each branch start (a gate's clock pin,
# or the first buffer of the free-running tree) is fed instead from one
# root buffer at the clk pin through a delay chain sized from the measured
# depth of its branch, so that the branches' median arrivals agree.

set ::evl_block [ord::get_db_block]
set ::evl_chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Latest arrival over the loaded corners, in ps
proc evl_late {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 930 "No clock arrival at $pin."
  }
  return $value
}

# Register clock pins below a net, through tree buffers
proc evl_registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

proc evl_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ==============================================================================
# Branch starts
# ==============================================================================

# {start pin, net below the start}; the free-running tree starts at the
# buffer that drives its clk_regs net's first level
set starts {}
foreach inst [$::evl_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set starts "[$inst getName]/CLK" [[$inst findITerm GCLK] getNet]
  }
}
set free_net [$::evl_block findNet clk_regs]
if {$free_net eq "NULL" || [dict size $starts] != 4} {
  utl::error FLW 931 "Expected the clk_regs net and four clock gates after the tree."
}
foreach iterm [$free_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [string match clkbuf* [[$iterm getInst] getName]]} {
    dict set starts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {[dict size $starts] != 5} {
  utl::error FLW 932 "The free-running tree has no single first buffer."
}

# Depth of each branch below its start
set depth {}
dict for {pin net} $starts {
  set arrivals {}
  foreach clock_pin [evl_registers_below $net] {
    lappend arrivals [evl_late $clock_pin]
  }
  dict set depth $pin [expr {[evl_median $arrivals] - [evl_late $pin]}]
  utl::info FLW 933 [format "Branch at %s: %d registers, %.1f ps deep." $pin [llength $arrivals] [dict get $depth $pin]]
}

# ==============================================================================
# Root buffer and delay chains
# ==============================================================================

set clock_net [$::evl_block findNet clk]
set clock_port [$::evl_block findBTerm clk]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[[$::evl_block getCoreArea] yMin] + [ord::microns_to_dbu 2.0]}]

set root [odb::dbInst_create $::evl_block $root_master clock_root_buffer]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set ::evl_root_net [odb::dbNet_create $::evl_block clock_root]
$::evl_root_net setSigType CLOCK
[$root findITerm Y] connect $::evl_root_net

[$root findITerm A] connect $clock_net

# Chain of count buffers from the root net into one start pin
proc evl_build_chain {pin count} {
  set target [$::evl_block findITerm $pin]
  if {[$target getNet] ne "NULL"} {
    $target disconnect
  }
  lassign [$target getAvgXY] found x y
  set name [string map {/ _ . _ \[ _ \] _} $pin]
  set upstream $::evl_root_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $::evl_block $::evl_chain_master "clock_chain_${name}_$index"]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    set upstream [odb::dbNet_create $::evl_block "clock_chain_${name}_$index"]
    $upstream setSigType CLOCK
    [$buffer findITerm Y] connect $upstream
  }
  $target connect $upstream
}

proc evl_remove_chain {pin count} {
  set name [string map {/ _ . _ \[ _ \] _} $pin]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_destroy [$::evl_block findInst "clock_chain_${name}_$index"]
    odb::dbNet_destroy [$::evl_block findNet "clock_chain_${name}_$index"]
  }
}

# First estimate: 17 ps a chain buffer at SS
set step 17.0
set deepest [tcl::mathfunc::max {*}[dict values $depth]]
dict for {pin below} $depth {
  if {$below == $deepest} {
    set deepest_pin $pin
  }
}
set counts {}
dict for {pin below} $depth {
  set count [expr {max(1, int(round(($deepest - $below) / $step)) + 1)}]
  dict set counts $pin $count
  evl_build_chain $pin $count
}

# Tree buffers that drove only the old starts now drive nothing
set removed 1
set dead 0
while {$removed} {
  set removed 0
  foreach inst [$::evl_block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      set removed 1
      incr dead
    }
  }
}
utl::info FLW 934 "Old gate tree buffers removed: $dead."

# ==============================================================================
# Measured correction
# ==============================================================================

# Three passes: each chain is resized by the error of its branch's median
# against the deepest branch, which keeps one buffer, at the measured delay
# a buffer
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set medians {}
  dict for {pin net} $starts {
    set arrivals {}
    foreach clock_pin [evl_registers_below $net] {
      lappend arrivals [evl_late $clock_pin]
    }
    dict set medians $pin [evl_median $arrivals]
  }
  set latest [dict get $medians $deepest_pin]
  set changed 0
  dict for {pin median} $medians {
    set count [dict get $counts $pin]
    set measured_step [expr {max(8.0, ([evl_late $pin] - [evl_late clock_root_buffer/Y]) / $count)}]
    set extra [expr {int(round(($latest - $median) / $measured_step))}]
    utl::info FLW 935 [format "Pass %d, %s: median %.1f ps, %d chain buffers, %+d." $pass $pin $median $count $extra]
    if {$extra != 0} {
      evl_remove_chain $pin $count
      dict set counts $pin [expr {max(1, $count + $extra)}]
      evl_build_chain $pin [dict get $counts $pin]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
estimate_parasitics -placement
