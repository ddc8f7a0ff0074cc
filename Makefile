# ==============================================================================
# Makefile  Arbroath-EVL implementation flow
# ==============================================================================

DESIGN       := arbroath_evl
PROJECT_ROOT := $(CURDIR)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES    ?= 6
BUILD        ?= $(PROJECT_ROOT)/build/$(DESIGN)

include flow/config.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan placed place-report place cts cts-report grt route eco final gds-complete power-sources ir-levels image image-final check-floorplan zone-growth check-scan check-vectors outline units clean
all: place image

# ==============================================================================
# Cells barred, by stage
# ==============================================================================

# The platform's list bars the kit's xp and x1p cells, and the list is
# written out here without them: every pin of those cells has access points
# and the router ends clean with them (plan, section 4.11). The hold buffers
# stay with hold repair, the xp filler with the fill step and the clock
# gates with the RTL. DFFHQx4 has no scan twin. SLVT stays out of synthesis
# so that only timing repair brings it in.
DONT_USE_KIT   = ICG* DFFHQx4_ASAP7_75t_* HB*xp*_ASAP7* FILLERxp5_ASAP7*
DONT_USE_SYNTH = $(DONT_USE_KIT) SDF* *_ASAP7_75t_SL
DONT_USE_PLACE = $(DONT_USE_KIT)

# ==============================================================================
# Engine
# ==============================================================================

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(BUILD) \
  RESULTS_DIR=$(BUILD) \
  LOG_DIR=$(BUILD)/logs \
  REPORTS_DIR=$(BUILD)/reports \
  OBJECTS_DIR=$(BUILD)/objects

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# ==============================================================================
# Stages
# ==============================================================================

synth:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth
	$(MAKE) --no-print-directory $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(BUILD)/1_2_yosys.v
	cp $< $@

floorplan: synth $(BUILD)/settings.stamp
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" floorplan

# The engine does not follow the settings, so a change of them drops the
# floorplan and placement. Synthesis settings need a clean build.
$(BUILD)/settings.stamp: flow/config.mk flow/place.tcl flow/rc.tcl
	rm -f $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/placed.* $(BUILD)/4_* $(BUILD)/5_* $(BUILD)/6_*
	mkdir -p $(BUILD)
	touch $@

# Settings from the clock tree on drop only what follows the placement
$(BUILD)/late.stamp: $(BUILD)/settings.stamp flow/late.mk flow/cts_pre.tcl flow/cts_post.tcl \
  flow/clock_balance.tcl flow/clock_taps.tcl flow/grt_post.tcl constraints/flow.sdc
	rm -f $(BUILD)/4_* $(BUILD)/5_* $(BUILD)/6_*
	touch $@

# The placed database alone, so that CI can start its checks while the
# placed report's trial route runs
placed: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" place
	$(MAKE) --no-print-directory $(BUILD)/placed.odb

place-report: $(BUILD)/reports/place.rpt

place: placed
	$(MAKE) --no-print-directory place-report

$(BUILD)/placed.odb: $(BUILD)/3_place.odb
	cp $< $@

$(BUILD)/reports/place.rpt: $(BUILD)/placed.odb flow/report_place.tcl
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	grep -q "Final congestion report" $@

# From the clock tree on, both corners are loaded and repair keeps margins.
# The engine's metrics take minutes a stage with two corners, and sign-off
# and the project's reports give the figures.
LATE = CORNERS="slow fast" SETUP_SLACK_MARGIN=$(EVL_SETUP_SLACK_MARGIN) \
  HOLD_SLACK_MARGIN=$(EVL_HOLD_SLACK_MARGIN) SKIP_REPORT_METRICS=1

cts: place $(BUILD)/late.stamp
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(LATE) cts

# Tree figures, one corner a session
cts-report: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" CORNER=WC EVL_CTS_DB=4_cts.odb run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_cts.tcl RUN_LOG_NAME_STEM=4_report_cts_WC
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" CORNER=BC EVL_CTS_DB=4_cts.odb run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_cts.tcl RUN_LOG_NAME_STEM=4_report_cts_BC

grt: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(LATE) grt

route: grt
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(LATE) route
	EVL_ROUTE_DB=$(BUILD)/5_route.odb $(OPENROAD) flow/rename_nets.tcl

# Last repair on the extracted routed design, rerouting only the nets that
# it changes
eco: route
	$(MAKE) --no-print-directory $(BUILD)/5_4_eco.odb

# The stage times sign-off's functional mode, in which the scan enables are
# held at 0, and frees scan_en with the minimum delay of the capture mode,
# which times it into the scan enables with its 4 ns budget. The scan-in
# paths keep their hold checks there, and the split of slow scan-enable nets
# is checked for hold. Setup into the scan enables is left to the capture
# mode, where the 10 ns period leaves it several ns of slack. The margins are
# small, so that only what sign-off would miss is changed and rerouted.
ECO = EVL_ECO_SDC=$(PROJECT_ROOT)/constraints/func.sdc EVL_ECO_SETUP_MARGIN=0 EVL_ECO_HOLD_MARGIN=1 \
  EVL_ECO_SPLIT_LOADS=32 EVL_ECO_SPLIT_BUFFER=BUFx6f_ASAP7_75t_L

# Extraction, repair and detailed route run in sessions of their own.
# Extraction drops the router's patches, so its session writes no database.
$(BUILD)/5_4_eco.odb: $(BUILD)/5_route.odb flow/eco_extract.tcl flow/eco.tcl \
  flow/eco_route.tcl flow/eco_timing.tcl constraints/func.sdc
	$(ECO) $(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(LATE) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	grep -q "^eco_extract: PASS$$" $(BUILD)/logs/5_4_eco_extract.log
	$(ECO) $(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(LATE) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_repair
	rm -f $(BUILD)/reports/5_4_eco_stuck.txt
	for attempt in 1 2 3; do \
	  $(ECO) $(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(LATE) run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt \
	    && break; \
	  grep -q "FLW-0951" $(BUILD)/logs/5_4_eco_route_$$attempt.log || exit 1; \
	done; \
	grep -q "^eco: PASS$$" $(BUILD)/logs/5_4_eco_route_$$attempt.log

# The engine's finish reads 6_1_fill.odb, which is the ECO database here.
# The copies are newer than 5_route.odb, so the engine keeps them.
final: eco
	$(MAKE) --no-print-directory $(BUILD)/6_1_fill.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" $(LATE) finish
	$(MAKE) --no-print-directory gds-complete

# KLayout's DEF reader joins a routed path that starts or ends with a short
# segment and gives it that segment's end extension, so the stream loses a
# few nanometres of metal at such wire ends (flow/gds_wires.py). The metal
# is put back from the database's wires, and the GDS is written again.
gds-complete:
	openroad -python -no_splash -exit flow/gds_wires.py $(BUILD)/6_final.odb \
	  $(BUILD)/logs/6_1_merge.log $(BUILD)/6_final.def $(BUILD)/reports/gds_wires.tsv
	$${PYTHON_EXE:-python3} flow/gds_complete.py $(BUILD)/6_final.gds \
	  $(BUILD)/reports/gds_wires.tsv $(BUILD)/objects/klayout.lyt > $(BUILD)/reports/gds_complete.rpt \
	  || { cat $(BUILD)/reports/gds_complete.rpt; exit 1; }
	tail -n 1 $(BUILD)/reports/gds_complete.rpt

$(BUILD)/6_1_fill.odb: $(BUILD)/5_4_eco.odb
	cp $(BUILD)/5_route.sdc $(BUILD)/6_1_fill.sdc
	cp $< $@

# ==============================================================================
# Pictures and checks
# ==============================================================================

image: $(BUILD)/placed.png

IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ADDITIONAL_LEFS)

$(BUILD)/placed.def: $(BUILD)/placed.odb
	echo "read_db $<; write_def $@" | $(OPENROAD) > $(BUILD)/logs/placed_def.log

$(BUILD)/placed.png: $(BUILD)/placed.def flow/image.py
	klayout -zz -r flow/image.py -rd design=$< -rd picture=$@ -rd width=800 \
	  -rd lefs="$(IMAGE_LEFS)" > $(BUILD)/logs/image.log 2>&1
	test -s $@

# The routed layout, from the final DEF that the engine writes
image-final: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/6_final.def flow/image.py
	klayout -zz -r flow/image.py -rd design=$< -rd picture=$@ -rd width=800 -rd routed=1 \
	  -rd lefs="$(IMAGE_LEFS)" > $(BUILD)/logs/image_final.log 2>&1
	test -s $@

# Fails on any fault of the placed floorplan against the plan.
# FLOORPLAN_DB points it at another database, such as a final one.
FLOORPLAN_DB ?= $(BUILD)/placed.odb

check-floorplan: $(FLOORPLAN_DB)
	PLACED_ODB=$< CORE_WIDTH_UM=$(CORE_WIDTH_UM) CORE_HEIGHT_UM=$(CORE_HEIGHT_UM) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  MACRO_HALO_UM="$(MACRO_PLACE_HALO)" \
	  $(OPENROAD) flow/check_floorplan.tcl

# Splits a zone's growth from the placed to the final database by the
# cells added after placement (clock tree, hold buffers, ECO), resizes and
# moves. ZONE names a zone of flow/zones.tcl.
ZONE ?= hub_middle
zone-growth: $(BUILD)/placed.odb $(BUILD)/6_final.odb
	PLACED_ODB=$(BUILD)/placed.odb FINAL_ODB=$(BUILD)/6_final.odb ZONE=$(ZONE) \
	  $(OPENROAD) flow/zone_growth.tcl

# Fails on any fault of the scan chains against the plan
check-scan: $(BUILD)/placed.odb
	SCAN_DB=$< SCAN_CHAINS=$(BUILD)/$(DESIGN).chains \
	  $(OPENROAD) tests/scan/check_chains.tcl

# Outline for the target utilization from the synthesized netlist
outline: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/outline.tcl RUN_LOG_NAME_STEM=1_outline

# ==============================================================================
# Cells by unit
# ==============================================================================

# The final database and the flow's netlist by the registers' names, and the
# design mapped module by module for exact unit boundaries
UNITS_DB      ?= $(BUILD)/6_final.odb
UNITS_NETLIST ?= $(BUILD)/1_synth.v
UNITS_RTLIL   ?= $(BUILD)/1_1_yosys_canonicalize.rtlil
UNITS_REPORTS ?= $(BUILD)/reports
UNITS_LIBS     = $(foreach kind,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_LVT_SS_nldm_*.lib.gz))
UNITS_SEQ_LIB  = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)

units:
	mkdir -p $(UNITS_REPORTS)
	UNITS_DB=$(UNITS_DB) $(OPENROAD) flow/report_units.tcl > $(UNITS_REPORTS)/units_db.rpt 2>&1; \
	  cat $(UNITS_REPORTS)/units_db.rpt; grep -q "^report_units: done" $(UNITS_REPORTS)/units_db.rpt
	UNITS_NETLIST=$(UNITS_NETLIST) UNITS_LEFS="$(IMAGE_LEFS)" $(OPENROAD) flow/report_units.tcl \
	  > $(UNITS_REPORTS)/units_netlist.rpt 2>&1; \
	  grep -v "^\[INFO" $(UNITS_REPORTS)/units_netlist.rpt; grep -q "^report_units: done" $(UNITS_REPORTS)/units_netlist.rpt
	UNITS_RTLIL=$(UNITS_RTLIL) UNITS_LIBS="$(UNITS_LIBS)" UNITS_SEQ_LIB="$(UNITS_SEQ_LIB)" \
	  UNITS_DONT_USE="$(DONT_USE_SYNTH)" UNITS_WORK=$(UNITS_REPORTS) yosys -q -c flow/synth_units.tcl > $(UNITS_REPORTS)/units_synth.rpt 2>&1; \
	  cat $(UNITS_REPORTS)/units_synth.rpt; grep -q "^synth_units: done" $(UNITS_REPORTS)/units_synth.rpt

# Sign-off's feed points, from those that the power grid writes
power-sources: floorplan
	python3 flow/feed_points.py $(BUILD)/reports/feed_points.txt > signoff/arbroath_evl.power.toml

# Drop at the worst cell and macro, split by grid level, from a sign-off run
IR_DIR ?= build/signoff/full/ir
ir-levels:
	python3 flow/ir_levels.py $(IR_DIR)

# ==============================================================================
# Test vectors
# ==============================================================================

# The committed vectors must be exactly what the generator writes
check-vectors:
	rm -rf build/vectors
	python3 tests/cases/gen.py --out build/vectors > /dev/null
	diff -r build/vectors tests/cases/vectors
	python3 tests/cases/rules/gen_rules.py --out build/vectors/rules > /dev/null
	diff -r build/vectors/rules tests/cases/rules/vectors

clean:
	rm -rf $(BUILD)

# ==============================================================================
# Sign-off and the project's own checks on the final design
# ==============================================================================

include flow/checks.mk
include flow/views.mk
