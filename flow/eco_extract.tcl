# ==============================================================================
# eco_extract.tcl  Extraction of the routed design for the ECO stage
# ==============================================================================

# Extraction rewrites every wire and drops the router's patches (the metal
# that it adds for minimum area and end-of-line rules), so it runs here, in a
# session that writes no database. The repair session reads the SPEF, and
# the routed database keeps its patches (R21: an ECO database written after
# extraction had none, and sign-off's routing and DRC checks found the
# missing metal).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_timing.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
read_extracted $::env(RESULTS_DIR)/5_4_eco_before.spef
puts "eco_extract: PASS"
