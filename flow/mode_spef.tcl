# ==============================================================================
# mode_spef.tcl  Parasitics with via resistance for the mode SDCs
# ==============================================================================

set database $::env(EVL_VIEWS_DB)
set spef     $::env(EVL_MODE_SDC_SPEF)
set rules    $::env(RCX_RULES)
set rc_file  $::env(PLATFORM_DIR)/setRC.tcl

foreach file [list $database $rules $rc_file] {
  if {![file readable $file]} {
    error "mode_spef: no file at $file"
  }
}

read_db $database

# The kit's technology LEF gives the cuts no resistance, and sign-off's
# extraction gives them the platform's figures, which setRC.tcl states in
# kohm. The clock tree's vias then count in the arrivals that the port
# delays are placed on, as they do in sign-off's timing.
set stream [open $rc_file]
set text [read $stream]
close $stream
set cuts 0
foreach {- layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set found [[ord::get_db_tech] findLayer $layer]
  if {$found eq "NULL"} {
    error "mode_spef: setRC.tcl names the layer $layer, which the technology does not hold"
  }
  $found setResistance [expr {$kohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "mode_spef: no via resistance in $rc_file"
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "mode_spef: $database has no detailed routes to extract"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
utl::info FLW 971 "Parasitics for the mode SDCs with the resistance of $cuts cut layers: $spef."
