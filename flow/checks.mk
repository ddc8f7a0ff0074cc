# ==============================================================================
# checks.mk  Final checks and the sign-off run
# ==============================================================================

.PHONY: signoff own-checks check-cells check-floorplan-final check-scan-final check-shift check-xcheck check-macro-pins check-cdc

CHECK_DB      = $(BUILD)/6_final.odb
CHECK_NETLIST = $(BUILD)/6_final.v
CHECK_CHAINS  = $(BUILD)/$(DESIGN).chains
CHECKS_DIR    = $(PROJECT_ROOT)/build/checks
SIGNOFF_DIR   = build/signoff/full
SIGNOFF_CORES = $(NUM_CORES)

# check-views (flow/views.mk) writes the hand-off views first, and compares
# their models with the timing of the sign-off run, so it follows that run
OWN_CHECKS = check-cells check-floorplan-final check-scan-final check-shift check-xcheck check-macro-pins check-cdc check-views

# ==============================================================================
# Own checks
# ==============================================================================

# A check passes on its exit code and its own pass line together, so that a
# crash that exits 0 still fails. The result file feeds the summary.
define own_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$@.result
	@echo "$(1)"
	@$(1) > $(CHECKS_DIR)/$@.log 2>&1; status=$$?; cat $(CHECKS_DIR)/$@.log; \
	  if [ $$status -eq 0 ] && grep -q '$(2)' $(CHECKS_DIR)/$@.log; then \
	    echo PASS > $(CHECKS_DIR)/$@.result; \
	  else \
	    echo FAIL > $(CHECKS_DIR)/$@.result; exit 1; \
	  fi
endef

# Utilization, SLVT share and hold-buffer area of the final database
check-cells:
	$(call own_check,CELLS_DB=$(CHECK_DB) $(OPENROAD) tests/final/check_cells.tcl,^CHECK PASS$$)

# The floorplan and zone rules of make check-floorplan, on the final database
check-floorplan-final:
	$(call own_check,PLACED_ODB=$(CHECK_DB) CORE_WIDTH_UM=$(CORE_WIDTH_UM) CORE_HEIGHT_UM=$(CORE_HEIGHT_UM) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MACRO_HALO_UM="$(MACRO_PLACE_HALO)" $(OPENROAD) flow/check_floorplan.tcl,^FLOORPLAN CHECK PASSED$$)

# The chain rules of make check-scan, on the final database
check-scan-final:
	$(call own_check,SCAN_DB=$(CHECK_DB) SCAN_CHAINS=$(CHECK_CHAINS) $(OPENROAD) tests/scan/check_chains.tcl,^check_chains: PASS$$)

# A pattern flushed through every chain of the final netlist
check-shift:
	$(call own_check,FLOW_HOME=$(FLOW_HOME) python3 tests/scan/shift_sim/run_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) --top $(DESIGN) --work $(CHECKS_DIR)/shift,^run_shift: PASS)

# Control outputs known after reset, from an unknown start
check-xcheck:
	$(call own_check,bash tests/xcheck/run.sh $(CHECKS_DIR)/xcheck,^XCHECK PASS)

# BIST crossings with the checkerboard bit late and a core reset mid-handshake
check-cdc:
	$(call own_check,bash tests/cdc/run.sh $(CHECKS_DIR)/cdc,^CDC PASS$$)

# Setup and hold at every macro input on sign-off's parasitics, SS and FF
check-macro-pins:
	$(call own_check,MACRO_PINS_DB=$(CHECK_DB) MACRO_PINS_PARASITICS=$(SIGNOFF_DIR)/parasitics PLATFORM_DIR=$(PLATFORM_DIR) MACRO_PINS_WORK=$(CHECKS_DIR)/macro_pins MACRO_PINS_THREADS=$(NUM_CORES) bash tests/final/macro_pins.sh,^MACRO_PINS PASS$$)

own-checks:
	rm -f $(CHECKS_DIR)/check-*.result
	-$(MAKE) --no-print-directory -k $(OWN_CHECKS)
	bash tests/final/summary.sh $(CHECKS_DIR) $(OWN_CHECKS)

# ==============================================================================
# Sign-off
# ==============================================================================

# The whole design from a clean checkout, its views for sign-off's rebuilt
# check, the sign-off run, then the own checks. SIGNOFF OPEN exits 0 and passes here, while a failing own check or
# sign-off's FAIL or ERROR fails the target after the summary.
signoff: final
	rm -rf $(CHECKS_DIR)
	mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory view-files
	{ signoff run signoff/$(DESIGN).toml --record --out $(SIGNOFF_DIR) -j $(SIGNOFF_CORES); \
	  echo $$? > $(CHECKS_DIR)/signoff.status; } 2>&1 | tee $(CHECKS_DIR)/signoff.log
	-$(MAKE) --no-print-directory -k $(OWN_CHECKS)
	bash tests/final/summary.sh $(CHECKS_DIR) signoff $(OWN_CHECKS)
