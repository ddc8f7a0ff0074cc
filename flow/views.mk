# ==============================================================================
# views.mk  Hand-off views of the final design
# ==============================================================================

.PHONY: views view-files check-views release-views ir-report

VIEWS_DIR  = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEWS_DB   = $(BUILD)/6_final.odb
VIEWS_GDS  = $(BUILD)/6_final.gds
MODES      = func mbist scan_shift scan_capture
VIEW_CORNERS = slow fast
SDC_CORNERS  = slow typical fast
MODE_SDCS    = $(foreach mode,$(MODES),$(foreach corner,$(SDC_CORNERS),$(VIEWS_DIR)/$(mode)_$(corner).sdc))

VIEW_FILES = \
  $(VIEWS_DIR)/$(DESIGN).gds \
  $(VIEWS_DIR)/$(DESIGN).lef \
  $(VIEWS_DIR)/$(DESIGN).v \
  $(VIEWS_DIR)/$(DESIGN)_physical.v \
  $(VIEWS_DIR)/$(DESIGN).spef \
  $(VIEWS_DIR)/$(DESIGN).chains \
  $(VIEWS_DIR)/$(DESIGN).tap \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner)_min.lib) \
  $(MODE_SDCS)

VIEWS_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" EVL_VIEWS_DB=$(VIEWS_DB) \
  EVL_VIEWS_DIR=$(VIEWS_DIR) EVL_VIEWS_WORK=$(VIEWS_WORK) run

# The views follow the final files only, so that an up-to-date final build
# is never run again from here
views: final
	$(MAKE) --no-print-directory view-files
	$(MAKE) --no-print-directory check-views

view-files: $(VIEW_FILES)

# ==============================================================================
# Layout
# ==============================================================================

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	test -s $<
	cp $< $@
	test -s $@

# ==============================================================================
# Abstract and netlists
# ==============================================================================

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v &: \
  $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views
	test -s $(VIEWS_DIR)/$(DESIGN).lef
	test -s $(VIEWS_DIR)/$(DESIGN).v
	test -s $(VIEWS_DIR)/$(DESIGN)_physical.v

# ==============================================================================
# Parasitics
# ==============================================================================

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_DB) flow/extract.tcl
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=7_extract
	test -s $@

# ==============================================================================
# Scan chains
# ==============================================================================

$(VIEWS_DIR)/$(DESIGN).chains: $(VIEWS_DB) flow/chains.tcl flow/scan.tcl
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/chains.tcl RUN_LOG_NAME_STEM=7_chains
	test -s $@

# ==============================================================================
# TAP registers
# ==============================================================================

$(VIEWS_DIR)/$(DESIGN).tap: rtl/evl_tap.sv flow/tap_view.py
	@mkdir -p $(VIEWS_DIR)
	python3 flow/tap_view.py rtl/evl_tap.sv --design $(DESIGN) --out $@
	test -s $@

# ==============================================================================
# Timing models
# ==============================================================================

# One corner a session. With both corners loaded, OpenROAD writes the slow
# corner's clock-to-output into the fast model. write_timing_model lists the
# supplies as plain inputs, leaves the derates out of every arc and keeps
# the latest clock-to-output path only, so liberty_pg.py makes the supplies
# pg_pins, relates every signal pin to them and puts in the derated arcs of
# model_arcs.tcl. The earliest clock-to-output arcs go into a min model of
# their own, for read_liberty -min.
TIMING_MODEL_INPUTS = $(VIEWS_DB) $(VIEWS_DIR)/$(DESIGN).spef flow/timing_model.tcl \
  flow/model_arcs.tcl constraints/views.sdc constraints/func.sdc

MODELS     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
MIN_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner)_min.lib)

$(MODELS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(TIMING_MODEL_INPUTS) $(VIEWS_DIR)/$(DESIGN).lef flow/liberty_pg.py
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_RUN) EVL_VIEWS_CORNER=$* EVL_VIEWS_SDC=$(PROJECT_ROOT)/constraints/views.sdc \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/timing_model.tcl RUN_LOG_NAME_STEM=7_timing_model_$*
	test -s $(VIEWS_WORK)/$(DESIGN)_$*.lib
	test -s $(VIEWS_DIR)/$(DESIGN)_$*.clocks
	test -s $(VIEWS_WORK)/$(DESIGN)_$*.arcs
	python3 flow/liberty_pg.py $(VIEWS_WORK)/$(DESIGN)_$*.lib --arcs $(VIEWS_WORK)/$(DESIGN)_$*.arcs \
	  --lef $(VIEWS_DIR)/$(DESIGN).lef --out $(VIEWS_DIR)/$(DESIGN)_$*.lib --out-min $(VIEWS_DIR)/$(DESIGN)_$*_min.lib
	test -s $(VIEWS_DIR)/$(DESIGN)_$*.lib
	test -s $(VIEWS_DIR)/$(DESIGN)_$*_min.lib

$(MIN_MODELS): $(VIEWS_DIR)/$(DESIGN)_%_min.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib
	test -s $@

# ==============================================================================
# Constraints by mode
# ==============================================================================

# One SDC a mode and corner, with each port delay as the plain number that
# sign-off times, so that a reader without sign-off's procedures takes the
# same budgets. Sign-off's timing session is repeated at each corner, on
# parasitics extracted as sign-off extracts them, with via resistance.
MODE_SDC_SPEF = $(VIEWS_WORK)/$(DESIGN)_vias.spef

$(MODE_SDC_SPEF): $(VIEWS_DB) flow/mode_spef.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_RUN) EVL_MODE_SDC_SPEF=$@ RUN_SCRIPT=$(PROJECT_ROOT)/flow/mode_spef.tcl RUN_LOG_NAME_STEM=7_mode_spef
	test -s $@

define mode_sdc
$(VIEWS_DIR)/$(1)_$(2).sdc: constraints/$(1).sdc $(MODE_SDC_SPEF) $(VIEWS_DB) flow/mode_sdc.tcl flow/port_delays.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_RUN) EVL_MODE_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc EVL_MODE_SDC_CORNER=$(3) \
	  EVL_MODE_SDC_SPEF=$(MODE_SDC_SPEF) EVL_MODE_SDC_OUT=$$@ \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$(1)_$(2)
	test -s $$@
endef

SIGNOFF_CORNER_slow    = SS
SIGNOFF_CORNER_typical = TT
SIGNOFF_CORNER_fast    = FF
$(foreach mode,$(MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call mode_sdc,$(mode),$(corner),$(SIGNOFF_CORNER_$(corner))))))

# ==============================================================================
# Committed views
# ==============================================================================

# The text views of moderate size are committed in views/, and sign-off's
# rebuilt check compares them with those of the build. The layout, the
# parasitics and both netlists (11 and 21 MB) stay build products.
COMMITTED_VIEWS = $(DESIGN).lef $(DESIGN).chains $(DESIGN).tap \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner)_min.lib $(DESIGN)_$(corner).clocks) \
  $(notdir $(MODE_SDCS))

# The mode SDCs in views/ are exactly those of the build
release-views: view-files
	mkdir -p views
	rm -f views/*.sdc
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# ==============================================================================
# Read-back check
# ==============================================================================

# The views at a small top, the models' port slacks beside sign-off's flat
# ones, the mode SDCs' port delays against sign-off's timing sessions, the
# chain description on the final database and the stream. Sign-off's timing
# reports and sessions come from the sign-off run of make signoff.
VIEWS_SIGNOFF = $(PROJECT_ROOT)/$(SIGNOFF_DIR)

check-views: view-files
	$(call own_check,PLATFORM_DIR=$(PLATFORM_DIR) bash tests/views/run.sh $(VIEWS_DIR) $(VIEWS_SIGNOFF) $(VIEWS_DB) $(CHECKS_DIR)/views,^VIEWS PASS$$)

# ==============================================================================
# IR drop report
# ==============================================================================

# Every generated table and map of doc/ir.rst, from one sign-off folder:
# make ir-report RUN=R21 SIGNOFF_DIR=build/signoff/full. The generator takes
# the DEF only beside the database that the run's report.json names, so
# IR_DEF points at the run's own build when it is not the current one.
RUN ?= $(error name the run, such as RUN=R21)
IR_SIGNOFF = $(abspath $(SIGNOFF_DIR))
IR_DEF ?= $(BUILD)/6_final.def

ir-report:
	@mkdir -p doc/img
	python3 flow/ir_figures.py $(IR_SIGNOFF) --run $(RUN) --def $(IR_DEF) --lef $(ADDITIONAL_LEFS) \
	  --limits signoff/$(DESIGN).limits.toml --pdn flow/pdn.tcl --out doc/ir_figures.rst --images doc/img
