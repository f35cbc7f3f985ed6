# ============================================================================
# layout.mk    layout stages of the metal-only ECO on release 1.3's top
# ============================================================================

.PHONY: eco-layout eco-connect eco-route eco-check eco-levels eco-layout-checks

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The release's routed top and its chain report are inputs by content only,
# so that no ECO target ever rebuilds the release.
ECO_LEVELS      ?= $(ECO_DIR)/levels
ECO_TOP          = $(ECO_LEVELS)/corinna_prd
ECO_LEVEL        = $(patsubst $(BUILD)/%,%,$(ECO_TOP))
ECO_PATCH       ?= $(ECO_DIR)/patch.tcl
ECO_START        = $(BUILD)/corinna_prd/final.odb
ECO_START_SPEF   = $(BUILD)/corinna_prd/final_func.spef
ECO_START_CHAINS = $(BUILD)/corinna_prd/reports/scan_chains.rpt
ECO_SETTINGS     = eco/flow/settings.tcl

ECO_STAGE_INPUTS = $(ECO_SETTINGS) eco/flow/common.tcl flow/settings/corinna_prd.tcl \
                   flow/scripts/corners.tcl flow/scripts/scan_rules.tcl $(SDC_INPUTS_corinna_prd) \
                   $(ROUTE_INPUTS_corinna_prd) tools/route.mk tools/flow.mk

ECO_REPORTS = $(ECO_TOP)/reports
ECO_STAGES  = $(ECO_TOP)/stages
ECO_STAMPS  = $(ECO_TOP)/stamps

ECO_ENV = $(call route_env,corinna_prd,$(SDC_LAYOUT_corinna_prd)) SETTINGS=$(ECO_SETTINGS) \
          REPORTS_DIR=$(ECO_REPORTS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
          SDC_FUNC=$(SDC_FUNC_corinna_prd) SDC_SHIFT=$(SDC_SHIFT_corinna_prd) \
          START_CELLS=$(ECO_REPORTS)/eco_start_cells.txt GUARD_NETS=$(ECO_REPORTS)/eco_guard_nets.txt

# A stage that does not converge is stopped well before the release's bound.
$(ECO_TOP)/%: ROUTE_TIMEOUT = 30m

# $(call eco_stamp,inputs)
eco_stamp = @mkdir -p $(ECO_STAMPS) && $(PYTHON) scripts/stamp.py $@ $(1) $(ECO_STAGE_INPUTS) \
            --var "tool=$(LAYOUT_VERSION)" --var "libs=$(call lib_files,SS) $(call lib_files,FF)"

# $(call eco_run,stage,environment,script)
eco_run = $(call timed,$(ECO_LEVEL),$(1),$(call run_route,$(ECO_ENV) $(2),$(3),$(ECO_TOP)/logs/$(1).log))

# ----------------------------------------------------------------------------
# Start timing
# ----------------------------------------------------------------------------

$(ECO_STAMPS)/start_timing.stamp: FORCE
	$(call eco_stamp,$(ECO_START) eco/flow/start_timing.tcl eco/flow/timing.tcl)

$(ECO_STAGES)/0_start_timing.txt: $(ECO_STAMPS)/start_timing.stamp
	$(call eco_run,start_timing,INPUT_DB=$(ECO_START) OUTPUT_TABLE=$@,eco/flow/start_timing.tcl)

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

$(ECO_STAMPS)/connect.stamp: $(ECO_PATCH) FORCE
	$(call eco_stamp,$(ECO_START) $(ECO_START_SPEF) $(ECO_START_CHAINS) $(ECO_PATCH) eco/flow/connect.tcl)

$(ECO_STAGES)/1_connect.odb: $(ECO_STAMPS)/connect.stamp
	$(call eco_run,connect,INPUT_DB=$(ECO_START) OUTPUT_DB=$@ SDC_FILE=$(SDC_FUNC_corinna_prd) \
	    ECO_PATCH=$(ECO_PATCH) START_SPEF=$(ECO_START_SPEF) SCAN_REPORT=$(ECO_START_CHAINS),eco/flow/connect.tcl)

$(ECO_REPORTS)/eco_touched_nets.txt $(ECO_REPORTS)/eco_insertions.txt $(ECO_REPORTS)/eco_guard_nets.txt \
$(ECO_REPORTS)/eco_start_cells.txt: $(ECO_STAGES)/1_connect.odb

# The chain report of the ECO top, in the release's format, so that the
# scan shift reads it from the ECO's levels.
$(ECO_REPORTS)/scan_chains.rpt: $(ECO_REPORTS)/eco_insertions.txt eco/scripts/eco_chains.py
	@$(PYTHON) eco/scripts/eco_chains.py --report $(ECO_START_CHAINS) --insertions $< \
	    --limit $$(sed -n 's/^set chain_limit *//p' flow/scripts/scan_rules.tcl) --output $@

eco-connect: $(ECO_STAGES)/1_connect.odb $(ECO_REPORTS)/scan_chains.rpt
	@cat $(ECO_REPORTS)/eco_connect.rpt $(ECO_REPORTS)/eco_flops.rpt

# ----------------------------------------------------------------------------
# Route and check
# ----------------------------------------------------------------------------

ECO_ROUTE_ENV = TOUCHED_NETS=$(ECO_REPORTS)/eco_touched_nets.txt

$(ECO_STAMPS)/route.stamp: $(ECO_STAGES)/1_connect.odb FORCE
	$(call eco_stamp,$< $(ECO_REPORTS)/eco_touched_nets.txt $(ECO_REPORTS)/eco_guard_nets.txt \
	    eco/flow/route.tcl eco/flow/routing.tcl)

$(ECO_STAGES)/2_route.odb: $(ECO_STAMPS)/route.stamp
	$(call eco_run,route,$(ECO_ROUTE_ENV) INPUT_DB=$(ECO_STAGES)/1_connect.odb OUTPUT_DB=$@,eco/flow/route.tcl)

$(ECO_STAMPS)/check.stamp: $(ECO_STAGES)/2_route.odb $(ECO_STAGES)/0_start_timing.txt FORCE
	$(call eco_stamp,$< $(ECO_STAGES)/0_start_timing.txt $(ECO_REPORTS)/eco_touched_nets.txt \
	    eco/flow/check.tcl eco/flow/routing.tcl eco/flow/timing.tcl)

$(ECO_STAGES)/3_check.odb: $(ECO_STAMPS)/check.stamp
	$(call eco_run,check,$(ECO_ROUTE_ENV) INPUT_DB=$(ECO_STAGES)/2_route.odb OUTPUT_DB=$@ \
	    START_TIMING=$(ECO_STAGES)/0_start_timing.txt ROUTE_REPORT=$(ECO_REPORTS)/eco_route_wires.rpt \
	    CHECK_NETS=$(ECO_REPORTS)/eco_check_nets.txt,eco/flow/check.tcl)

$(ECO_REPORTS)/eco_check_nets.txt: $(ECO_STAGES)/3_check.odb

eco-route: $(ECO_STAGES)/2_route.odb
	@cat $(ECO_REPORTS)/eco_route_wires.rpt

eco-check: $(ECO_STAGES)/3_check.odb
	@cat $(ECO_REPORTS)/eco_check.rpt

# ----------------------------------------------------------------------------
# Fill and finish
# ----------------------------------------------------------------------------

$(ECO_STAMPS)/fill.stamp: $(ECO_STAGES)/3_check.odb FORCE
	$(call eco_stamp,$< $(ECO_REPORTS)/eco_start_cells.txt eco/flow/fill.tcl)

$(ECO_STAGES)/4_fill.odb: $(ECO_STAMPS)/fill.stamp
	$(call eco_run,fill,INPUT_DB=$(ECO_STAGES)/3_check.odb OUTPUT_DB=$@,eco/flow/fill.tcl)

# The release's final checks trace every chain of the ECO's chain report.
$(ECO_STAMPS)/finish.stamp: $(ECO_STAGES)/4_fill.odb $(ECO_REPORTS)/scan_chains.rpt FORCE
	$(call eco_stamp,$< $(ECO_REPORTS)/scan_chains.rpt flow/scripts/finish.tcl)

$(ECO_TOP)/final.odb: $(ECO_STAMPS)/finish.stamp
	$(call eco_run,finish,INPUT_DB=$(ECO_STAGES)/4_fill.odb OUTPUT_DB=$@,flow/scripts/finish.tcl)

$(ECO_TOP)/final.def: $(ECO_TOP)/final.odb
	$(call timed,$(ECO_LEVEL),write_def,$(call run_layout,INPUT_DB=$< OUTPUT_DEF=$@, \
	    flow/scripts/write_def.tcl,$(ECO_TOP)/logs/final_def.log))

# The netlist and its equivalence copy, as the release's proof writes them
$(ECO_TOP)/final.v $(ECO_TOP)/equiv_final/in/net.v: $(ECO_TOP)/final.odb flow/scripts/write_netlist.tcl
	$(call timed,$(ECO_LEVEL),write_netlist_final,mkdir -p $(ECO_TOP)/equiv_final/in && $(call run_layout, \
	    SETTINGS=flow/settings/corinna_prd.tcl INPUT_DB=$< OUTPUT_NETLIST=$(ECO_TOP)/final.v \
	    EQUIV_NETLIST=$(ECO_TOP)/equiv_final/in/net.v REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)", \
	    flow/scripts/write_netlist.tcl,$(ECO_TOP)/logs/write_netlist_final.log))

# The release's final stage reports, which also write the SPEF of each mode
# beside the database. The route's overflow is stated only in the router's
# own messages, so the ECO gives it as unread.
$(ECO_REPORTS)/global_route_overflow.rpt:
	@mkdir -p $(@D) && printf '%-32s %s\n' overflow unread > $@

$(ECO_REPORTS)/final_metrics.rpt: $(ECO_TOP)/final.odb $(ECO_REPORTS)/global_route_overflow.rpt \
                                  flow/scripts/route_report.tcl
	$(call eco_run,report_final,INPUT_DB=$< STAGE=final MODE=func PARASITICS=extracted \
	    SDC_FILE=$(SDC_FUNC_corinna_prd),flow/scripts/route_report.tcl)

$(ECO_REPORTS)/final_shift_metrics.rpt: $(ECO_TOP)/final.odb $(ECO_REPORTS)/global_route_overflow.rpt \
                                        flow/scripts/route_report.tcl
	$(call eco_run,report_final_shift,INPUT_DB=$< STAGE=final MODE=shift PARASITICS=extracted \
	    SDC_FILE=$(SDC_SHIFT_corinna_prd),flow/scripts/route_report.tcl)

$(ECO_TOP)/final_func.spef: $(ECO_REPORTS)/final_metrics.rpt
$(ECO_TOP)/final_shift.spef: $(ECO_REPORTS)/final_shift_metrics.rpt

# The GDS is merged as the release's top is, with the partition's own GDS.
# Its stamp lets the hand-off trace it to its DEF.
$(ECO_STAMPS)/gds.stamp: $(ECO_TOP)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_TOP)/final.def scripts/merge_gds.py tools/route.mk \
	    $(GDS_BLOCKS_corinna_prd) $(GDS_TECH) $(GDS_CELLS) $(LEFS_corinna_prd) --var "tool=$(GDS_VERSION)"

$(ECO_TOP)/final.gds: $(ECO_STAMPS)/gds.stamp
	$(call timed,$(ECO_LEVEL),gds,$(call run_gds, \
	    --def $(ECO_TOP)/final.def --top corinna_prd --output $@ --tech $(GDS_TECH) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LEFS_corinna_prd),--lef $(lef)) \
	    $(foreach gds,$(GDS_CELLS) $(GDS_BLOCKS_corinna_prd),--gds $(gds)) \
	    $(foreach cell,$(GDS_EMPTY),--empty $(cell)), \
	    $(ECO_TOP)/logs/gds.log))

# The picture marks the used spares and the wires of every net that the ECO
# routed.
$(ECO_TOP)/final_eco.png: $(ECO_TOP)/final.def $(ECO_REPORTS)/eco_check_nets.txt eco/scripts/eco_image.py
	@$(PYTHON) eco/scripts/eco_image.py $(ECO_TOP)/final.def --nets $(ECO_REPORTS)/eco_check_nets.txt \
	    $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS) $(LEFS_corinna_prd),--lef $(lef)) --output $@

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# The release's layout checks of each mode, judged with the final stage
# reports as the release's are.
$(ECO_REPORTS)/layout_checks_%.rpt: $(ECO_TOP)/final.odb flow/scripts/layout_checks.tcl
	$(call timed,$(ECO_LEVEL),layout_checks_$*,$(call run_layout, \
	    $(call route_env,corinna_prd,$(SDC_$(shell echo $* | tr a-z A-Z)_corinna_prd)) \
	    INPUT_DB=$< MODE=$* REPORT_FILE=$@,flow/scripts/layout_checks.tcl,$(ECO_TOP)/logs/layout_checks_$*.log))

eco-layout-checks: $(ECO_REPORTS)/layout_checks_func.rpt $(ECO_REPORTS)/layout_checks_shift.rpt \
                   $(ECO_REPORTS)/final_metrics.rpt $(ECO_REPORTS)/final_shift_metrics.rpt scripts/check_layout.py
	@$(PYTHON) scripts/check_layout.py corinna_prd --reports $(ECO_REPORTS) \
	    $(foreach mode,func shift,--checks $(mode)=$(ECO_REPORTS)/layout_checks_$(mode).rpt) \
	    --output $(ECO_REPORTS)/layout_verdicts.rpt

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The partition of the ECO's levels is the release's own, so that the
# release's checks read both levels from ECO_LEVELS.
$(ECO_LEVELS)/prd_corr:
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(BUILD)/prd_corr) $@

ECO_LAYOUT_RESULTS = $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.gds \
                     $(ECO_TOP)/final_eco.png $(ECO_REPORTS)/final_metrics.rpt \
                     $(ECO_REPORTS)/final_shift_metrics.rpt $(ECO_REPORTS)/scan_chains.rpt $(ECO_LEVELS)/prd_corr

eco-levels: $(ECO_LEVELS)/prd_corr

eco-layout: $(ECO_LAYOUT_RESULTS)
	@cat $(ECO_REPORTS)/eco_check.rpt $(ECO_REPORTS)/finish_checks.rpt
	@cat $(ECO_TOP)/logs/times.log
