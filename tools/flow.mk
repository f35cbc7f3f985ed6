# ============================================================================
# flow.mk    tool command lines of the implementation flow
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_TOOL     ?= gatesyn
LAYOUT_TOOL    ?= laypnr
VIEW_TOOL      ?= openroad
STAGE_TIMEOUT  ?= 4h

SYNTH_VERSION  := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) -version 2>/dev/null)
VIEW_VERSION   := $(shell $(VIEW_TOOL) -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LEAK_PRICE is the share by which an SLVT cell counts as larger than its LVT
# twin. At 0.3 the partition took 9 % SLVT cells at 741 ps.
SYNTH_THREADS  ?= 4
LEAK_PRICE     ?= 0.3
SLVT_LIMIT     ?= 25

# The SDC sources the sign-off helper, and DESIGN_HOME lets it read the
# budget tables of the checkout.
SYNTH_ENV = SYNTH_THREADS=$(SYNTH_THREADS) LEAK_PRICE=$(LEAK_PRICE) \
            SLVT_LIMIT=$(SLVT_LIMIT) SDC_READ_DIR=/opt/signoff DESIGN_HOME=$(CURDIR)

# $(call run_synth,environment,log)
run_synth = env $(1) $(SYNTH_ENV) timeout $(STAGE_TIMEOUT) \
            $(SYNTH_TOOL) tools/synth.tcl > $(2) 2>&1 \
            || { tail -n 20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call run_layout,environment,script,log)
run_layout = env $(1) timeout $(STAGE_TIMEOUT) \
             $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 \
             || { tail -n 20 $(3); exit 1; }

# The layout tool draws no pictures, so the view tool draws them from DEF.
# $(call run_view,environment,script,log)
run_view = env $(1) QT_QPA_PLATFORM=offscreen timeout 30m \
           $(VIEW_TOOL) -exit -no_splash -no_init $(2) > $(3) 2>&1 \
           || { tail -n 20 $(3); exit 1; }
