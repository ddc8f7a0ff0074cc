# ==============================================================================
# cts_pre.tcl  Before the clock tree: clock wires and the macro clock pins
# ==============================================================================

# The platform estimates clock wires at the M2 value. The tree routes on M4
# to M7 and mostly on M5, so the tree builder sizes it with M5's values.
set_wire_rc -clock -layer M5

# The macro clock pins are left out of the register tree and tapped after it
# from a point that arrives ahead of the registers that drive the macros
# (plan, section 9.3). Each pin is disconnected here and its branch's root
# net is kept for cts_post.tcl.
set branches [open $::env(RESULTS_DIR)/macro_branches.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 910 "Macro [$inst getName] has no connected clock pin."
  }
  puts $branches [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
close $branches
