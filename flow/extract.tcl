# ==============================================================================
# extract.tcl  Parasitics of the final design
# ==============================================================================

set design   $::env(DESIGN_NAME)
set database $::env(EVL_VIEWS_DB)
set views    $::env(EVL_VIEWS_DIR)

foreach file [list $database $::env(RCX_RULES)] {
  if {![file exists $file]} {
    utl::error FLW 931 "No file at $file."
  }
}

read_db $database

# Without detailed routes the extractor only warns (RCX-0107) and writes no
# SPEF, so the session stops here with its own error
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  utl::error FLW 932 "$database has no detailed routes to extract."
}

# ==============================================================================
# Extraction
# ==============================================================================

# The rules hold one process corner, which serves SS and FF alike
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.spef
