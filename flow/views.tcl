# ==============================================================================
# views.tcl  Abstract and netlist of the final design
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set design   $::env(DESIGN_NAME)
set database $::env(EVL_VIEWS_DB)
set views    $::env(EVL_VIEWS_DIR)

if {![file exists $database]} {
  utl::error FLW 930 "No database at $database."
}

# The Liberty only tells logic cells from physical ones here, so either
# corner serves
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $database

# ==============================================================================
# Abstract
# ==============================================================================

write_abstract_lef -bloat_occupied_layers $views/$design.lef

# ==============================================================================
# Netlist
# ==============================================================================

write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
