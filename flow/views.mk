# ==============================================================================
# views.mk  Hand-off views of the final design
# ==============================================================================

.PHONY: views view-files

VIEWS_DIR = $(BUILD)/views
VIEWS_DB  = $(BUILD)/6_final.odb
VIEWS_GDS = $(BUILD)/6_final.gds
MODES     = func mbist scan_shift scan_capture

VIEW_FILES = \
  $(VIEWS_DIR)/$(DESIGN).gds \
  $(VIEWS_DIR)/$(DESIGN).lef \
  $(VIEWS_DIR)/$(DESIGN).v \
  $(VIEWS_DIR)/$(DESIGN).spef \
  $(VIEWS_DIR)/$(DESIGN)_slow.lib \
  $(VIEWS_DIR)/$(DESIGN)_fast.lib \
  $(foreach mode,$(MODES),$(VIEWS_DIR)/$(mode).sdc)

VIEWS_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" EVL_VIEWS_DB=$(VIEWS_DB) \
  EVL_VIEWS_DIR=$(VIEWS_DIR) run

# The views follow the final files only, so that an up-to-date final build
# is never run again from here
views: final
	$(MAKE) --no-print-directory view-files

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
# Abstract and netlist
# ==============================================================================

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views
	test -s $(VIEWS_DIR)/$(DESIGN).lef
	test -s $(VIEWS_DIR)/$(DESIGN).v

# ==============================================================================
# Parasitics
# ==============================================================================

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_DB) flow/extract.tcl
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=7_extract
	test -s $@

# ==============================================================================
# Timing models
# ==============================================================================

# One corner a session. With both corners loaded, OpenROAD writes the slow
# corner's clock-to-output into the fast model.
TIMING_MODEL_INPUTS = $(VIEWS_DB) $(VIEWS_DIR)/$(DESIGN).spef flow/timing_model.tcl \
  constraints/views.sdc constraints/func.sdc

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(TIMING_MODEL_INPUTS)
	$(VIEWS_RUN) EVL_VIEWS_CORNER=$* EVL_VIEWS_SDC=$(PROJECT_ROOT)/constraints/views.sdc \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/timing_model.tcl RUN_LOG_NAME_STEM=7_timing_model_$*
	test -s $@

# ==============================================================================
# Constraints by mode
# ==============================================================================

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
	test -s $@
