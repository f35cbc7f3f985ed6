# ============================================================================
# growth.mk    cells of a routed level by cause and net group
# ============================================================================

include tools/growth.mk

.PHONY: growth $(addprefix growth-,$(LEVELS))

# The stage databases are named by absolute paths, because a relative one
# under build/ matches the layout rules, and make would remake the route.
GROWTH_LEVEL      ?= corinna_prd
GROWTH_SOURCE     ?= $(abspath $(BUILD))/$(GROWTH_LEVEL)
GROWTH_PARTITION  ?= $(abspath $(BUILD))/prd_corr
GROWTH_BUILD      ?= $(BUILD)/$(GROWTH_FOLDER_$(GROWTH_LEVEL))
GROWTH_DATA        = $(GROWTH_BUILD)/data
GROWTH_THREADS    ?= 4
GROWTH_HELPER      = /opt/signoff/sdc.tcl

# An older run is read with the constraints and settings it was built with,
# which may be a copy of those of its commit. Each run needs a GROWTH_BUILD
# of its own, because make judges the tables by date and not by source.
GROWTH_SDC        ?= flow/constraints/$(GROWTH_LEVEL).layout.sdc
GROWTH_SDC_INPUTS ?= $(SDC_INPUTS_$(GROWTH_LEVEL))
GROWTH_SETTINGS   ?= flow/settings/$(GROWTH_LEVEL).tcl

GROWTH_FOLDER_corinna_prd  = growth
GROWTH_FOLDER_prd_corr     = growth_prd_corr

ifeq ($(filter $(GROWTH_LEVEL),$(LEVELS)),)
$(error GROWTH_LEVEL is $(GROWTH_LEVEL), which is none of $(LEVELS))
endif

# Stages in flow order, the traced one last.
GROWTH_STAGES      = place cts 5_1_global_route 5_2_detail_route 5_3_eco final
GROWTH_TRACED      = final

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# The level keeps DEF copies of its placed and final stages. The others are
# copied to DEF here, because the view tool can't read the layout tool's
# database.
growth_def_place             = $(GROWTH_SOURCE)/place.def
growth_def_final             = $(GROWTH_SOURCE)/final.def
growth_odb_cts               = $(GROWTH_SOURCE)/cts.odb
growth_odb_5_1_global_route  = $(GROWTH_SOURCE)/stages/5_1_global_route.odb
growth_odb_5_2_detail_route  = $(GROWTH_SOURCE)/stages/5_2_detail_route.odb
growth_odb_5_3_eco           = $(GROWTH_SOURCE)/stages/5_3_eco.odb

growth_def = $(or $(growth_def_$(1)),$(GROWTH_BUILD)/defs/$(1).def)

# The placed top was built on the partition's abstract, the later stages on
# its routed views. The partition's only blocks are the SRAMs.
growth_block_lefs_corinna_prd = $(if $(filter place,$(1)),$(GROWTH_PARTITION)/abstract/prd_corr.lef,$(GROWTH_PARTITION)/views/prd_corr.lef)
growth_block_libs_corinna_prd = $(GROWTH_PARTITION)/views/prd_corr_$(1).lib
GROWTH_MACROS  = $(basename $(notdir $(MACRO_LEFS)))

# $(call growth_copy,stage)
define growth_copy
$(GROWTH_BUILD)/defs/$(1).def: $(growth_odb_$(1)) flow/scripts/write_def.tcl
	@mkdir -p $$(@D) $(GROWTH_BUILD)/logs
	@echo "[growth] DEF copy of $(1)"
	@$$(call run_layout,INPUT_DB=$$< OUTPUT_DEF=$$@,flow/scripts/write_def.tcl, \
	    $(GROWTH_BUILD)/logs/def_$(1).log)
endef

$(foreach stage,$(GROWTH_STAGES),$(if $(growth_odb_$(stage)),$(eval $(call growth_copy,$(stage)))))

# ----------------------------------------------------------------------------
# Cell tables
# ----------------------------------------------------------------------------

growth_env = GROWTH_DIR=$(GROWTH_DATA) GROWTH_STAGE=$(1) GROWTH_DEF=$(call growth_def,$(1)) \
             GROWTH_THREADS=$(GROWTH_THREADS) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
             MACRO_LEFS="$(MACRO_LEFS) $(call growth_block_lefs_$(GROWTH_LEVEL),$(1))" \
             GROWTH_MACROS="$(GROWTH_MACROS)" PARTITION_VIEWS=$(GROWTH_PARTITION)/views

# $(call growth_cells,stage)
define growth_cells
$(GROWTH_DATA)/$(1).cells.tsv: $(call growth_def,$(1)) flow/scripts/growth.tcl
	@mkdir -p $(GROWTH_DATA) $(GROWTH_BUILD)/logs
	@echo "[growth] cells of $(1)"
	@$$(call run_view,$$(call growth_env,$(1)),flow/scripts/growth.tcl,$(GROWTH_BUILD)/logs/cells_$(1).log)
endef

$(foreach stage,$(filter-out $(GROWTH_TRACED),$(GROWTH_STAGES)),$(eval $(call growth_cells,$(stage))))

# The traced stage is timed on its extracted wires with the layout
# constraints, which the repairs worked to.
growth_libs = $(call lib_files,$(1)) $(MACRO_LIBS) \
              $(call growth_block_libs_$(GROWTH_LEVEL),$(shell echo $(1) | tr A-Z a-z))
GROWTH_TRACE_INPUTS = $(call growth_def,$(GROWTH_TRACED)) $(GROWTH_SOURCE)/final_func.spef \
                      $(GROWTH_SDC) $(GROWTH_SDC_INPUTS) $(GROWTH_HELPER) flow/scripts/growth.tcl

$(GROWTH_DATA)/$(GROWTH_TRACED).cells.tsv: $(GROWTH_TRACE_INPUTS)
	@mkdir -p $(GROWTH_DATA) $(GROWTH_BUILD)/logs
	@echo "[growth] cells, nets and hold paths of $(GROWTH_TRACED)"
	@$(call run_view,$(call growth_env,$(GROWTH_TRACED)) GROWTH_TRACE=1 HOLD_PATTERN='$(GROWTH_HOLD_PATTERN)' \
	    SDC_FILE=$(GROWTH_SDC) SPEF_FILE=$(GROWTH_SOURCE)/final_func.spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    LIB_FILES_SS="$(call growth_libs,SS)" LIB_FILES_FF="$(call growth_libs,FF)", \
	    flow/scripts/growth.tcl,$(GROWTH_BUILD)/logs/trace_$(GROWTH_TRACED).log)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The flow's own scripts name the port buffers, the SRAM clock buffers and
# the scan input buffers.
GROWTH_ORIGINS     = port_buffer*=port_buffers sram_clock_buffer_*=clock_tree \
                     scan_in_buffer_*=scan $(GROWTH_TOOL_ORIGINS) $(GROWTH_SYNTH_ORIGINS)
GROWTH_STEPS       = $(GROWTH_LOG_STEPS) --log-step 'port_buffers_inserted=^port buffers: ([0-9]+)$$'
GROWTH_LOG_FILES   = place=detail_place.log cts=cts.log 5_1_global_route=global_route.log \
                     5_3_eco=eco.log

$(GROWTH_BUILD)/growth.rst: $(foreach stage,$(GROWTH_STAGES),$(GROWTH_DATA)/$(stage).cells.tsv) \
                            scripts/growth_report.py $(GROWTH_SETTINGS)
	@$(PYTHON) scripts/growth_report.py --data $(GROWTH_DATA) --stages $(GROWTH_STAGES) \
	    --settings $(GROWTH_SETTINGS) --design $(GROWTH_LEVEL) \
	    --hold-pattern '$(GROWTH_HOLD_PATTERN)' \
	    $(foreach origin,$(GROWTH_ORIGINS),--origin '$(origin)') \
	    $(foreach log,$(GROWTH_LOG_FILES),--log $(firstword $(subst =, ,$(log)))=$(GROWTH_SOURCE)/logs/$(lastword $(subst =, ,$(log)))) \
	    $(GROWTH_STEPS) \
	    --output $@

growth: $(GROWTH_BUILD)/growth.rst
	@cat $<

$(addprefix growth-,$(LEVELS)): growth-%:
	@$(MAKE) --no-print-directory growth GROWTH_LEVEL=$*
