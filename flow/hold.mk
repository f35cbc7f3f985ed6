# ============================================================================
# hold.mk    flow and sign-off hold, endpoint by endpoint
# ============================================================================

.PHONY: hold-compare

# The default compares the routed top of build/ with the whole sign-off run
# of it that make signoff writes. Another layout of the top is compared by
# naming its database, the sign-off run's folder of the top, a build folder
# of its own and the endpoints whose gap is judged, as in
#
#   make hold-compare HOLD_DB=$PWD/other/corinna_prd/final.odb \
#        HOLD_SIGNOFF=FOLDER HOLD_BUILD=build/hold/eco HOLD_JUDGED=FILE
#
# The database is named by an absolute path, because a relative one under
# build/ matches the layout rules, and make would remake the route. The
# final stage reports are looked for beside the database.
HOLD_LEVEL       = corinna_prd
HOLD_DB          ?= $(abspath $(BUILD))/$(HOLD_LEVEL)/final.odb
HOLD_REPORTS     ?= $(dir $(HOLD_DB))reports
HOLD_SIGNOFF     ?= $(BUILD)/signoff/$(HOLD_LEVEL)
HOLD_JUDGED      ?=
HOLD_BUILD       ?= $(BUILD)/hold/release
HOLD_SDC_DIR     ?= flow/constraints
HOLD_THREADS     ?= 4
HOLD_MODES        = func shift

# Globs of endpoints that may be timed on one side only. Each glob that is
# set here needs a comment that gives its reason.
HOLD_ONE_SIDED   ?=

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# One session for each mode, as the final stage report times the database.
# The partition's views are hashed and not made prerequisites, so that a
# comparison never starts the partition's route again.
# $(call hold_session,mode)
define hold_session
$(HOLD_BUILD)/stamps/$(1).stamp: FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $(HOLD_DB) flow/scripts/hold_endpoints.tcl flow/scripts/corners.tcl \
	    tools/flow.mk $$(sort $(HOLD_SDC_DIR)/$(HOLD_LEVEL).$(1).sdc $$(SDC_INPUTS_$(HOLD_LEVEL))) \
	    $$(ROUTE_INPUTS_$(HOLD_LEVEL)) --section "flow/settings/$(HOLD_LEVEL).tcl:Clock tree" \
	    --var "tool=$$(LAYOUT_VERSION)" --var "threads=$(HOLD_THREADS)" \
	    --var "libs=$$(call lib_files,SS) $$(call lib_files,FF)"

$(HOLD_BUILD)/$(1)_endpoints.tsv: $(HOLD_BUILD)/stamps/$(1).stamp
	@mkdir -p $(HOLD_BUILD)/logs
	@echo "[hold] endpoints of $(HOLD_LEVEL) in $(1)"
	@start=$$$$(date +%s); \
	$$(call run_layout, \
	    $$(call route_env,$(HOLD_LEVEL),$(HOLD_SDC_DIR)/$(HOLD_LEVEL).$(1).sdc) \
	    INPUT_DB=$(HOLD_DB) MODE=$(1) HOLD_DIR=$(HOLD_BUILD) HOLD_THREADS=$(HOLD_THREADS), \
	    flow/scripts/hold_endpoints.tcl,$(HOLD_BUILD)/logs/$(1).log); \
	echo "endpoints_$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(HOLD_BUILD)/logs/times.log
endef

$(foreach mode,$(HOLD_MODES),$(eval $(call hold_session,$(mode))))

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# The comparison runs on every call and keeps its report when it fails, so
# that the failing endpoints can be read.
hold-compare: $(foreach mode,$(HOLD_MODES),$(HOLD_BUILD)/$(mode)_endpoints.tsv)
	@echo "[hold] comparison with $(HOLD_SIGNOFF)"
	@$(PYTHON) scripts/hold_compare.py --settings flow/settings/$(HOLD_LEVEL).tcl \
	    --flow $(HOLD_BUILD) --flow-reports $(HOLD_REPORTS) --signoff $(HOLD_SIGNOFF) \
	    --modes $(HOLD_MODES) $(foreach pattern,$(HOLD_ONE_SIDED),--one-sided '$(pattern)') \
	    $(if $(HOLD_JUDGED),--judged-file $(HOLD_JUDGED)) \
	    --output $(HOLD_BUILD)/hold_compare.rpt
