# ============================================================================
# slew.mk    clock-tree slew of the routed levels
# ============================================================================

.PHONY: clock-slew

# The routed levels are read from SLEW_SOURCE, and every result is written
# under SLEW_BUILD. Another build folder's levels must be named by an
# absolute path, as for the flat timing.
SLEW_SOURCE     ?= $(BUILD)
SLEW_BUILD      ?= $(BUILD)/slew
SLEW_SDC_DIR    ?= flow/constraints
SLEW_WORST      ?= 20
SLEW_HELPER      = /opt/signoff/sdc.tcl
SLEW_MODES       = func shift
SLEW_CORNERS     = ss ff
SLEW_SESSIONS    = $(foreach level,$(LEVELS),$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),$(level)/$(mode)_$(corner))))

# The top times its partitions by the routed partition's views.
slew_views_corinna_prd = $(SLEW_SOURCE)/prd_corr/views/prd_corr_$(1).lib
slew_libs        = $(call lib_files,$(shell echo $(2) | tr a-z A-Z)) $(MACRO_LIBS) $(call slew_views_$(1),$(2))

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one file serves both corners.
# The netlist stands for the pair in the rules.
$(SLEW_BUILD)/stamps/inputs_%.stamp: $(SLEW_SOURCE)/%/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SLEW_SOURCE)/$*/final.odb flow/scripts/timing_inputs.tcl \
	    tools/flow.mk --section "flow/settings/$*.tcl:Taps" --section "flow/settings/$*.tcl:Finish" \
	    --var "tool=$(LAYOUT_VERSION)"

$(SLEW_BUILD)/%/final.v: $(SLEW_BUILD)/stamps/inputs_%.stamp
	@mkdir -p $(SLEW_BUILD)/$* $(SLEW_BUILD)/logs
	@echo "[slew] parasitics of $*"
	@$(call run_layout, \
	    SETTINGS=flow/settings/$*.tcl INPUT_DB=$(SLEW_SOURCE)/$*/final.odb \
	    OUTPUT_NETLIST=$(SLEW_BUILD)/$*/final.v OUTPUT_SPEF=$(SLEW_BUILD)/$*/final.spef, \
	    flow/scripts/timing_inputs.tcl,$(SLEW_BUILD)/logs/inputs_$*.log)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session for each level, mode and corner. A session that fails keeps
# its report and log and writes no summary.
# $(call slew_session,level,mode,corner)
define slew_session
$(SLEW_BUILD)/stamps/$(1)_$(2)_$(3).stamp: $(SLEW_BUILD)/$(1)/final.v $(call slew_views_$(1),$(3)) FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $(SLEW_SOURCE)/$(1)/final.odb $(SLEW_BUILD)/$(1)/final.spef \
	    flow/scripts/clock_slew.tcl tools/flow.mk $(SLEW_SDC_DIR)/$(1).$(2).sdc \
	    $$(SDC_INPUTS_$(1)) $(SLEW_HELPER) $(call slew_views_$(1),$(3)) \
	    --var "tool=$$(LAYOUT_VERSION)" --var "worst=$(SLEW_WORST)" --var "libs=$(call slew_libs,$(1),$(3))"

$(SLEW_BUILD)/$(1)/$(2)_$(3)/summary.rpt: $(SLEW_BUILD)/stamps/$(1)_$(2)_$(3).stamp
	@mkdir -p $$(@D) $(SLEW_BUILD)/logs
	@echo "[slew] $(1) $(2) $(3)"
	@$$(call run_layout, \
	    SETTINGS=flow/settings/$(1).tcl INPUT_DB=$(SLEW_SOURCE)/$(1)/final.odb \
	    SPEF_FILE=$(SLEW_BUILD)/$(1)/final.spef LIB_FILES="$(call slew_libs,$(1),$(3))" \
	    SDC_FILE=$(SLEW_SDC_DIR)/$(1).$(2).sdc SLEW_MODE=$(2) SLEW_CORNER=$(shell echo $(3) | tr a-z A-Z) \
	    REPORTS_DIR=$$(@D) WORST_COUNT=$(SLEW_WORST), \
	    flow/scripts/clock_slew.tcl,$(SLEW_BUILD)/logs/$(1)_$(2)_$(3).log)
endef

$(foreach level,$(LEVELS),$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS), \
    $(eval $(call slew_session,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

clock-slew: $(foreach session,$(SLEW_SESSIONS),$(SLEW_BUILD)/$(session)/summary.rpt)
	@$(PYTHON) scripts/clock_slew_report.py --output $(SLEW_BUILD)/clock_slew.rpt \
	    $(foreach session,$(SLEW_SESSIONS),$(session)=$(SLEW_BUILD)/$(session)/summary.rpt)
