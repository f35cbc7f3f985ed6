# ============================================================================
# timing.mk    tool command line of the flat timing sessions
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# The flat script runs on laypnr, which links and times the 370,000 cells
# of the design in under half a minute a session. It uses path methods that
# sta lacks.
TIMING_TOOL     ?= laypnr
TIMING_THREADS  ?= 4
TIMING_TIMEOUT  ?= 30m

TIMING_VERSION  := $(shell $(TIMING_TOOL) -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# $(call run_timing,environment,script,log)
run_timing = env $(1) TIMING_THREADS=$(TIMING_THREADS) timeout $(TIMING_TIMEOUT) \
             $(TIMING_TOOL) -exit $(2) > $(3) 2>&1 \
             || { tail -n 20 $(3); exit 1; }
