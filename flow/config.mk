# ==============================================================================
# config.mk  Flow settings of arbroath_evl, by stage
# ==============================================================================

export DESIGN_NAME     = arbroath_evl
export DESIGN_NICKNAME = arbroath_evl
export PLATFORM        = asap7

# ==============================================================================
# Sources and views
# ==============================================================================

MACROS = fakeram7_256x256 fakeram7_256x32 fakeram7_64x21

export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/flow.sdc
export ADDITIONAL_LEFS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Estimated wires use the platform's layer values plus M8 and M9
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/rc.tcl

# ==============================================================================
# Synthesis
# ==============================================================================

# LVT first gives the flops and clock buffers, SLVT is for repair only
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock adder map and Yosys's own ABC pass give slow arithmetic. Yosys's
# state-machine recoding gives the state registers new codes and new names,
# which leaves the RTL comparison without partners for them: state machines
# keep the RTL's encoding (-nofsm).
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc -nofsm
export ABC_AREA       = 1

# Register arrays are mapped to flip-flops before synthesis, so that each
# keeps the RTL's name (desc[2][211]). Yosys otherwise merges a register
# into a memory's read port and names the flip-flop itself (_178533_ in
# R13), or widens the words and numbers them anew, and the RTL comparison
# finds no partner for either.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_memories.tcl

# ==============================================================================
# Floorplan
# ==============================================================================

# Core sized by make outline for 56% of the area outside the macros on the
# final database, from R35's final cell area of 10,119.9 um2 with 0.5% allowed
# for its spread between runs, in whole sites (0.054 um) and rows (0.27 um)
# at 1.6:1
export CORE_WIDTH_UM  = 132.624
export CORE_HEIGHT_UM = 212.22
export CORE_MARGIN_UM = 1.08

export DIE_AREA  = 0 0 \
  $(shell awk 'BEGIN { print $(CORE_WIDTH_UM) + 2 * $(CORE_MARGIN_UM) }') \
  $(shell awk 'BEGIN { print $(CORE_HEIGHT_UM) + 2 * $(CORE_MARGIN_UM) }')
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
  $(shell awk 'BEGIN { print $(CORE_WIDTH_UM) + $(CORE_MARGIN_UM) }') \
  $(shell awk 'BEGIN { print $(CORE_HEIGHT_UM) + $(CORE_MARGIN_UM) }')

export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl

# ABC's buffers go at once. Repairing them here on wire-load timing took four
# minutes, and global placement removes them anyway.
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ==============================================================================
# Placement
# ==============================================================================

# The trial route after placement shows no overflow, and routability mode
# doubled the placer's run time
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY_LB_ADDON = 0.10

# Repair keeps slews 20% under the limit on estimated wires: in R10, 27 pins
# at SS and 60 at FF stood up to 0.385 ns against 0.32 on the extracted ones
export SLEW_MARGIN = 20
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/place.tcl

# Scan: flops take their scan twins after the floorplan, and the chains are
# stitched by position once global placement has settled, after the zone
# screens of the floorplan are taken off
export POST_FLOORPLAN_TCL     = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/place_gp_post.tcl
export SCAN_CHAINS_FILE       = $(RESULTS_DIR)/$(DESIGN_NAME).chains

# Setup repair after placement works on the worst 5% of the failing
# endpoints, which keeps the run to placement within the time CI allows
export TNS_END_PERCENT = 5

# ==============================================================================
# Clock tree, routing and finishing
# ==============================================================================

# Kept apart so that a change there leaves the placement standing
include $(PROJECT_ROOT)/flow/late.mk
