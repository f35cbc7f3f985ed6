# ============================================================================
# route.mk    tool command lines of the routing and GDS steps
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

GDS_PYTHON     ?= python3
GDS_VERSION    := $(shell $(GDS_PYTHON) -c "import klayout; print('KLayout', klayout.__version__)" 2>/dev/null)

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------

# The merge script runs on the KLayout module of the system's Python.
# $(call run_gds,arguments,log)
run_gds = timeout 30m $(GDS_PYTHON) scripts/merge_gds.py $(1) > $(2) 2>&1 \
          || { tail -n 20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Routing stages
# ----------------------------------------------------------------------------

# The stage scripts keep to OpenROAD's commands and take laypnr's own
# options from here. Its tree builder spends skew on timing unless
# -max_skew bounds it (ps).
ROUTE_TOOL_ENV  = CTS_TOOL_OPTIONS="-max_skew 20"

# laypnr's timing repair pads endpoints that already meet the hold margin
# unless -hold_missed_only is given, which at the top gave about 5,000 hold
# buffers that no check asked for (run r3).
REPAIR_TOOL_OPTIONS_corinna_prd = -hold_missed_only
REPAIR_TOOL_OPTIONS_prd_corr    = -hold_missed_only

# A routing stage that does not converge is stopped well before the flow's
# own bound.
ROUTE_TIMEOUT  ?= 90m

# $(call run_route,environment,script,log)
run_route = env $(1) $(ROUTE_TOOL_ENV) timeout $(ROUTE_TIMEOUT) \
            $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 \
            || { tail -n 20 $(3); exit 1; }
