# ============================================================================
# timing.mk    flat timing, port budgets and SLVT share
# ============================================================================

include tools/timing.mk

.PHONY: timing timing-flat timing-budget timing-slvt

# The routed levels are read from TIMING_SOURCE, and every result is written
# under TIMING_BUILD. Another build folder's levels must be named by an
# absolute path, because a relative one under build/ matches the layout
# rules, and make would try to remake the route there.
TIMING_SOURCE     ?= $(BUILD)
TIMING_BUILD      ?= $(BUILD)/timing
TIMING_TOP         = corinna_prd
TIMING_PARTITION   = prd_corr
TIMING_PATHS       = 20
TIMING_SESSIONS    = $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)_$(corner)))
TIMING_HELPER      = /opt/signoff/sdc.tcl

FLAT_DIR           = $(TIMING_BUILD)/flat
FLAT_NETLISTS      = $(foreach level,$(TIMING_TOP) $(TIMING_PARTITION),$(TIMING_BUILD)/$(level)/final.v)
FLAT_INPUTS        = $(foreach netlist,$(FLAT_NETLISTS),$(netlist) $(netlist:.v=.spef))
FLAT_SUMMARIES     = $(foreach session,$(TIMING_SESSIONS),$(FLAT_DIR)/$(session)/summary.rpt)

session_mode       = $(word 1,$(subst _, ,$(1)))
session_corner     = $(shell echo $(word 2,$(subst _, ,$(1))) | tr a-z A-Z)

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The route writes neither, so both are taken from each level's final
# database. The netlist stands for the pair in the rules, because make
# rebuilt a two-target rule on every call, and the stamps that read the SPEF
# fail where it is missing.
$(TIMING_BUILD)/stamps/inputs_%.stamp: $(TIMING_SOURCE)/%/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TIMING_SOURCE)/$*/final.odb flow/scripts/timing_inputs.tcl \
	    tools/flow.mk --section "flow/settings/$*.tcl:Taps" --section "flow/settings/$*.tcl:Finish" \
	    --var "tool=$(LAYOUT_VERSION)"

$(TIMING_BUILD)/%/final.v: $(TIMING_BUILD)/stamps/inputs_%.stamp
	@mkdir -p $(TIMING_BUILD)/$* $(TIMING_BUILD)/logs
	@echo "[timing] netlist and parasitics of $*"
	@$(call run_layout, \
	    SETTINGS=flow/settings/$*.tcl INPUT_DB=$(TIMING_SOURCE)/$*/final.odb \
	    OUTPUT_NETLIST=$(TIMING_BUILD)/$*/final.v OUTPUT_SPEF=$(TIMING_BUILD)/$*/final.spef, \
	    flow/scripts/timing_inputs.tcl,$(TIMING_BUILD)/logs/inputs_$*.log)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One session for each mode and corner. A session that fails keeps its
# reports and log, and make deletes its summary.
$(TIMING_BUILD)/stamps/flat_%.stamp: $(FLAT_NETLISTS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLAT_INPUTS) flow/scripts/flat_timing.tcl tools/timing.mk \
	    $(SDC_INPUTS_$(TIMING_TOP)) $(TIMING_HELPER) \
	    --var "tool=$(TIMING_VERSION)" --var "paths=$(TIMING_PATHS)" \
	    --var "libs=$(call lib_files,$(call session_corner,$*)) $(MACRO_LIBS)"

$(FLAT_DIR)/%/summary.rpt: $(TIMING_BUILD)/stamps/flat_%.stamp
	@mkdir -p $(FLAT_DIR)/$* $(TIMING_BUILD)/logs
	@echo "[timing] flat $(call session_mode,$*) $(call session_corner,$*)"
	@$(call run_timing, \
	    TIMING_MODE=$(call session_mode,$*) TIMING_CORNER=$(call session_corner,$*) \
	    LIB_FILES="$(call lib_files,$(call session_corner,$*)) $(MACRO_LIBS)" \
	    TOP=$(TIMING_TOP) TOP_NETLIST=$(TIMING_BUILD)/$(TIMING_TOP)/final.v \
	    TOP_SPEF=$(TIMING_BUILD)/$(TIMING_TOP)/final.spef \
	    PARTITION_NETLIST=$(TIMING_BUILD)/$(TIMING_PARTITION)/final.v \
	    PARTITION_SPEF=$(TIMING_BUILD)/$(TIMING_PARTITION)/final.spef \
	    SDC_FILE=flow/constraints/$(TIMING_TOP).$(call session_mode,$*).sdc \
	    BUDGET_FILE=flow/budget/$(TIMING_TOP)_budget.tcl \
	    REPORTS_DIR=$(FLAT_DIR)/$* PATH_COUNT=$(TIMING_PATHS), \
	    flow/scripts/flat_timing.tcl,$(TIMING_BUILD)/logs/flat_$*.log)

# Every session must keep setup and hold slack at 0 or above, with no
# unconstrained endpoint. An input port that drives nothing must be one that
# the top's sign-off allows as unread.
timing-flat: $(FLAT_SUMMARIES)
	@for session in $(TIMING_SESSIONS); do \
	    echo "$$session"; sed 's/^/    /' $(FLAT_DIR)/$$session/summary.rpt; done
	@$(PYTHON) scripts/flat_timing_check.py --allowed signoff/$(TIMING_TOP).toml \
	    --output $(TIMING_BUILD)/flat_timing.rpt \
	    $(foreach session,$(TIMING_SESSIONS),$(session)=$(FLAT_DIR)/$(session)/summary.rpt)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every path through a partition pin against the budget table, in every
# session.
timing-budget: $(FLAT_SUMMARIES)
	@$(PYTHON) scripts/port_budget_report.py --output $(TIMING_BUILD)/port_budget.rpt \
	    $(foreach session,$(TIMING_SESSIONS),$(FLAT_DIR)/$(session)/port_paths.txt)

timing-slvt: $(foreach level,$(LEVELS),$(TIMING_BUILD)/$(level)/final.v)
	@$(PYTHON) scripts/slvt_share.py --limit $(SLVT_LIMIT) --output $(TIMING_BUILD)/slvt_share.rpt \
	    $(foreach level,$(LEVELS),$(level)=$(TIMING_BUILD)/$(level)/final.v)

timing: timing-flat timing-budget timing-slvt
