# ============================================================================
# handoff.mk    tool command lines of the hand-off views and their read-back
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# laypnr writes the views from the routed databases. OpenSTA and OpenROAD,
# which build none of them, read them back.
HANDOFF_THREADS   ?= 4
HANDOFF_TIMEOUT   ?= 30m
READBACK_TIMER    ?= sta
READBACK_LAYOUT   ?= openroad

READBACK_VERSION  := $(shell $(READBACK_TIMER) -version 2>/dev/null) $(shell $(READBACK_LAYOUT) -version 2>/dev/null)

# Case analysis on an input of a partition's timing model reaches no gate
# inside it, which laypnr notes as STA-3793 when the top reads its
# constraints. The partition's own constraints cover the inside.
HANDOFF_EXPECTED   = STA-3793

# A netlist linked against LEF alone names every cell without a Liberty
# view (ORD-2011), which the netlist with supply pins does not need.
READBACK_ALLOWED   = ORD-2011

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# $(call run_handoff,environment,script,log)
run_handoff = env $(1) HANDOFF_THREADS=$(HANDOFF_THREADS) EXPECTED_MESSAGES="$(HANDOFF_EXPECTED)" \
              timeout $(HANDOFF_TIMEOUT) $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# A read-back session that stops keeps its records, which the checker
# fails, so the session's own exit status only goes to its log.
# $(call run_readback,tool,environment,log)
run_readback = env $(2) timeout $(HANDOFF_TIMEOUT) $(READBACK_$(1)) -no_init -no_splash -exit \
               flow/scripts/handoff_readback.tcl > $(3) 2>&1 || echo "exit status $$?" >> $(3)
