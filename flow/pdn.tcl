# ==============================================================================
# pdn.tcl  Power grid from M1 rails to the M9 bump mesh
# ==============================================================================

# ==============================================================================
# Nets
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Bump lattice
# ==============================================================================

# Each rail has 20 um pads on a 50 um lattice, VSS offset by half a pitch in
# both directions. Die coordinates in um. The phase puts a pad column of each
# rail within 35 um of the east edge, where the FSE tables draw 7.6 mW, and
# the VDD column 10 nm inside it.
set bump_pitch 50.0
set pad_size   20.0
set vdd_origin {24.45 18.9}
set vss_origin {49.45 43.9}

# M8 and M9 alternate VDD and VSS every 5 um, so two straps of each rail run
# under each of its pads, 5 um either side of the pad's centre
set mesh_pitch 10.0
set mesh_width 1.6

set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
# pdngen counts a strap's offset from the core edge to its centre line
set mesh_x [expr {fmod([lindex $vdd_origin 0] - 5.0 - $core_x + 10 * $mesh_pitch, $mesh_pitch)}]
set mesh_y [expr {fmod([lindex $vdd_origin 1] - 5.0 - $core_y + 10 * $mesh_pitch, $mesh_pitch)}]

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 of each rail every 5.4 um puts a strap of each rail over every FSE
# table, which otherwise draws its 2.5 mW through up to 9 um of M6
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.0
# The mesh runs out to the die edge, since the east column of VDD pads
# reaches 1.07 um past the core
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_y -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_x -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays stand 34 nm apart, and the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Default V8 arrays break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# SRAM grid
# ==============================================================================

# The SRAM supply pins are M4 bars across the macro, reached from the M5 straps.
# The core's M5 straps stand 5.4 um apart, so a macro 5.5 um wide got one strap
# of each rail, and in R10 the FSE tables on the east edge read 15 mV more drop
# than the cells beside them. The narrow macros get their own M5 straps, each
# rail every 1.08 um, joined to the core's M6 straps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set narrow_masters {}
set wide_masters {}
foreach master [lsort -unique $sram_masters] {
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
  if {$width < 20.0} {
    lappend narrow_masters $master
  } else {
    lappend wide_masters $master
  }
}
if {[llength $wide_masters] > 0} {
  define_pdn_grid -name sram -macro -cells $wide_masters \
    -halo {2 2 2 2} -voltage_domains CORE
  add_pdn_connect -grid sram -layers {M4 M5}
}
if {[llength $narrow_masters] > 0} {
  define_pdn_grid -name sram_narrow -macro -cells $narrow_masters \
    -halo {2 2 2 2} -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid sram_narrow -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid sram_narrow -layers {M4 M5}
  add_pdn_connect -grid sram_narrow -layers {M5 M6}
}

# ==============================================================================
# Feed points
# ==============================================================================

# Points on each rail's M9 straps under each of its pads, for the drop analysis
set die [[ord::get_db_block] getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]
set feeds [open $::env(REPORTS_DIR)/feed_points.txt w]
foreach net {VDD VSS} origin [list $vdd_origin $vss_origin] {
  lassign $origin x0 y0
  for {set x $x0} {$x + $pad_size / 2 <= $die_w} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $pad_size / 2 <= $die_h} {set y [expr {$y + $bump_pitch}]} {
      foreach dx {-5.0 5.0} {
        foreach dy {-8.0 0.0 8.0} {
          puts $feeds [format "%s M9 %.3f %.3f" $net [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
}
close $feeds

