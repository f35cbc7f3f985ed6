# ============================================================================
# Makefile    synthesis and layout of CORINNA-PRD
# ============================================================================

BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

LEVELS := prd_corr corinna_prd

include tools/flow.mk
include tools/equiv.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: synth place abstract-prd_corr ci ci-tests ci-budget ci-function ci-layout ci-flow FORCE
FORCE:

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# LVT is read first, so it sets the flops and the clock buffers, and SLVT
# takes the late paths. One view of each SRAM serves every corner.
LIB_DIR    = $(PLATFORM_DIR)/lib/NLDM
lib_files  = $(foreach vt,LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

export PLATFORM_DIR
export TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS            = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                        $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin. The other cells are barred for congestion, and
# scan flops and clock gates only come in as the RTL or the scan swap put
# them.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

RTL_LIST_prd_corr      ?= rtl/prd_corr.f
RTL_LIST_corinna_prd   ?= rtl/corinna_prd.f

# The top reads the partition's sources only to know its ports.
FILE_LISTS_prd_corr     = $(RTL_LIST_prd_corr)
FILE_LISTS_corinna_prd  = $(RTL_LIST_corinna_prd) $(RTL_LIST_prd_corr)
BLACKBOXES_corinna_prd  = prd_corr

# Synthesis and the timing reports take the functional constraints, the
# layout steps those with scan_en free.
$(foreach level,$(LEVELS),$(eval SDC_FUNC_$(level)   ?= flow/constraints/$(level).func.sdc))
$(foreach level,$(LEVELS),$(eval SDC_LAYOUT_$(level) ?= flow/constraints/$(level).layout.sdc))
$(foreach level,$(LEVELS),$(eval SDC_INPUTS_$(level) ?= \
    $$(sort $$(wildcard flow/constraints/$(level).*.sdc flow/budget/*.tcl))))

# The top places the partition from its abstract.
ABSTRACT_DIR            = $(BUILD)/prd_corr/abstract
ABSTRACT_SOURCE        ?= $(BUILD)/prd_corr/place.odb
LEFS_corinna_prd        = $(ABSTRACT_DIR)/prd_corr.lef
libs_corinna_prd        = $(ABSTRACT_DIR)/prd_corr_$(1).lib

# Scan chains are stitched by a later stage's script after global placement.
POST_GLOBAL_PLACE_TCL  ?= flow/scripts/scan_stitch.tcl

# Only the timed stages read the constraints.
TIMED_STAGES            = global_place detail_place
INPUTS_global_place     = $(POST_GLOBAL_PLACE_TCL) flow/scripts/scan_rules.tcl

# $(call level_env,level,sdc)
level_env = DESIGN=$(1) SETTINGS=flow/settings/$(1).tcl SDC_FILE=$(2) \
            REPORTS_DIR=$(BUILD)/$(1)/reports \
            MACRO_LEFS="$(MACRO_LEFS) $(LEFS_$(1))" \
            LIB_FILES_SS="$(call lib_files,SS) $(MACRO_LIBS) $(call libs_$(1),ss)" \
            LIB_FILES_FF="$(call lib_files,FF) $(MACRO_LIBS) $(call libs_$(1),ff)" \
            LIB_FILES_TT="$(call lib_files,TT) $(MACRO_LIBS) $(call libs_$(1),tt)" \
            POST_GLOBAL_PLACE_TCL="$(POST_GLOBAL_PLACE_TCL)"

# Stamps hold the content of a stage's inputs, so a stage runs again when an
# input changes and not for a newer date alone. Settings count by the
# section of their stage.
# $(call stamp,inputs,settings section,settings)
stamp = @$(PYTHON) scripts/stamp.py $@ $(1) tools/flow.mk \
        $(if $(2),--section "flow/settings/$*.tcl:$(2)") $(3)

# $(call timed,level,stage,command)
timed = @mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/stages; \
        echo "[$(1)] $(2)"; start=$$(date +%s); \
        $(3); \
        echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/times.log

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/%/stamps/synth.stamp: FORCE
	$(call stamp,tools/synth.tcl $(SDC_INPUTS_$*) $(MACRO_LIBS) \
	    $(foreach list,$(FILE_LISTS_$*),--list $(list)),, \
	    --var "tool=$(SYNTH_VERSION)" --var "blackboxes=$(BLACKBOXES_$*)" \
	    --var "libs=$(call lib_files,SS)")

$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth.stamp
	$(call timed,$*,synth,$(call run_synth, \
	    DESIGN=$* FILE_LISTS="$(FILE_LISTS_$*)" BLACKBOXES="$(BLACKBOXES_$*)" \
	    LIB_FILES="$(call lib_files,SS) $(MACRO_LIBS)" SDC_FILE=$(SDC_FUNC_$*) \
	    NETLIST=$@ REPORTS_DIR=$(BUILD)/$*/reports STAGES_DIR=$(BUILD)/$*/synth_stages, \
	    $(BUILD)/$*/logs/synth.log))

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

# $(call layout_stage,script,input,output,settings section)
define layout_stage
$(BUILD)/%/stamps/$(1).stamp: $(BUILD)/%/$(2) FORCE
	$$(call stamp,$(BUILD)/$$*/$(2) flow/scripts/$(1).tcl flow/scripts/load.tcl \
	    $$(if $$(filter $(1),$$(TIMED_STAGES)),$$(SDC_INPUTS_$$*)) \
	    $$(INPUTS_$(1)) $$(EXTRA_$(1)_$$*),$(4), \
	    --var "tool=$$(LAYOUT_VERSION)" --var "libs=$$(call lib_files,SS)")

$(BUILD)/%/$(3): $(BUILD)/%/stamps/$(1).stamp
	$$(call timed,$$*,$(1),$$(call run_layout, \
	    $$(call level_env,$$*,$$(SDC_LAYOUT_$$*)) INPUT_DB=$(BUILD)/$$*/$(2) \
	    NETLIST=$(BUILD)/$$*/$(2) OUTPUT_DB=$$@, \
	    flow/scripts/$(1).tcl,$(BUILD)/$$*/logs/$(1).log))
endef

$(eval $(call layout_stage,floorplan,synth.v,stages/2_1_floorplan.odb,Floorplan))
$(eval $(call layout_stage,scan_swap,stages/2_1_floorplan.odb,stages/2_2_scan_swap.odb,Scan))
$(eval $(call layout_stage,macro_place,stages/2_2_scan_swap.odb,stages/2_3_macro_place.odb,Macros))
$(eval $(call layout_stage,pin_place,stages/2_3_macro_place.odb,stages/2_4_pin_place.odb,Pins))
$(eval $(call layout_stage,tapcell,stages/2_4_pin_place.odb,stages/2_5_tapcell.odb,Taps))
$(eval $(call layout_stage,pdn,stages/2_5_tapcell.odb,floorplan.odb,Power grid))
$(eval $(call layout_stage,global_place,floorplan.odb,stages/3_1_global_place.odb,Placement))
$(eval $(call layout_stage,spare_cells,stages/3_1_global_place.odb,stages/3_2_spare_cells.odb,Spares))
$(eval $(call layout_stage,detail_place,stages/3_2_spare_cells.odb,place.odb,Placement))

# DEF copies serve the picture and the tools that can't read the database.
$(BUILD)/%.def: $(BUILD)/%.odb
	$(call timed,$(firstword $(subst /, ,$*)),write_def,$(call run_layout, \
	    INPUT_DB=$< OUTPUT_DEF=$@,flow/scripts/write_def.tcl, \
	    $(BUILD)/$(firstword $(subst /, ,$*))/logs/$(notdir $*)_def.log))

# The top's floorplan reads the partition's abstract, and its timed stages
# the partition's slow view.
EXTRA_floorplan_corinna_prd    = $(ABSTRACT_DIR)/prd_corr.lef $(ABSTRACT_DIR)/prd_corr_ss.lib \
                                 flow/settings/prd_corr.tcl
EXTRA_global_place_corinna_prd = $(ABSTRACT_DIR)/prd_corr_ss.lib
EXTRA_detail_place_corinna_prd = $(ABSTRACT_DIR)/prd_corr_ss.lib
EXTRA_report_corinna_prd       = $(ABSTRACT_DIR)/prd_corr_ss.lib
$(BUILD)/corinna_prd/stamps/floorplan.stamp: $(EXTRA_floorplan_corinna_prd)
$(BUILD)/corinna_prd/stamps/global_place.stamp: $(EXTRA_global_place_corinna_prd)
$(BUILD)/corinna_prd/stamps/detail_place.stamp: $(EXTRA_detail_place_corinna_prd)
$(BUILD)/corinna_prd/stamps/report.stamp: $(EXTRA_report_corinna_prd)

# ----------------------------------------------------------------------------
# Reports and picture
# ----------------------------------------------------------------------------

# Timing at SS is reported against the functional constraints.
$(BUILD)/%/stamps/report.stamp: $(BUILD)/%/place.odb FORCE
	$(call stamp,$(BUILD)/$*/place.odb flow/scripts/report.tcl flow/scripts/load.tcl \
	    $(SDC_INPUTS_$*) $(EXTRA_report_$*),, \
	    --var "tool=$(LAYOUT_VERSION)" --var "libs=$(call lib_files,SS)")

$(BUILD)/%/reports/place_summary.rpt: $(BUILD)/%/stamps/report.stamp
	$(call timed,$*,report,$(call run_layout, \
	    $(call level_env,$*,$(SDC_FUNC_$*)) INPUT_DB=$(BUILD)/$*/place.odb \
	    SYNTH_REPORTS=$(BUILD)/$*/reports, \
	    flow/scripts/report.tcl,$(BUILD)/$*/logs/report.log))

$(BUILD)/%/stamps/image.stamp: $(BUILD)/%/place.def FORCE
	$(call stamp,$(BUILD)/$*/place.def flow/scripts/image.tcl $(LEFS_$*),, \
	    --var "tool=$(VIEW_VERSION)")

$(BUILD)/%/place.png: $(BUILD)/%/stamps/image.stamp
	$(call timed,$*,image,$(call run_view, \
	    MACRO_LEFS="$(MACRO_LEFS) $(LEFS_$*)" DEF_FILE=$(BUILD)/$*/place.def IMAGE_FILE=$@, \
	    flow/scripts/image.tcl,$(BUILD)/$*/logs/image.log))

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

# Each corner's view is written in a session of its own, from constraints
# without a driving cell on the clock port.
$(BUILD)/prd_corr/stamps/abstract_%.stamp: $(ABSTRACT_SOURCE) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ABSTRACT_SOURCE) flow/scripts/abstract.tcl \
	    flow/scripts/load.tcl tools/flow.mk $(SDC_INPUTS_prd_corr) \
	    --var "tool=$(LAYOUT_VERSION)" --var "libs=$(call lib_files,$(shell echo $* | tr a-z A-Z))"

$(ABSTRACT_DIR)/prd_corr.lef: $(BUILD)/prd_corr/stamps/abstract_lef.stamp
	$(call timed,prd_corr,abstract_lef,mkdir -p $(ABSTRACT_DIR) && $(call run_layout, \
	    $(call level_env,prd_corr,$(SDC_LAYOUT_prd_corr)) INPUT_DB=$(ABSTRACT_SOURCE) \
	    VIEW=lef OUTPUT_FILE=$@, \
	    flow/scripts/abstract.tcl,$(BUILD)/prd_corr/logs/abstract_lef.log))

$(ABSTRACT_DIR)/prd_corr_%.lib: $(BUILD)/prd_corr/stamps/abstract_%.stamp
	$(call timed,prd_corr,abstract_$*,mkdir -p $(ABSTRACT_DIR) && $(call run_layout, \
	    $(call level_env,prd_corr,$(SDC_LAYOUT_prd_corr)) INPUT_DB=$(ABSTRACT_SOURCE) \
	    VIEW=$* CORNER=$(shell echo $* | tr a-z A-Z) OUTPUT_FILE=$@, \
	    flow/scripts/abstract.tcl,$(BUILD)/prd_corr/logs/abstract_$*.log))

ABSTRACT_FILES = $(ABSTRACT_DIR)/prd_corr.lef $(foreach corner,ss ff tt,$(ABSTRACT_DIR)/prd_corr_$(corner).lib)

abstract-prd_corr: $(ABSTRACT_FILES)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The placed and the routed netlist are each proved against the RTL in
# functional mode, with the scan enable held at 0 and the scan outputs left
# out of both. The routed netlist is the one that counts.
CLOCKS_prd_corr      = clk
CLOCKS_corinna_prd   = clk apb_clk
EQUIV_HOLD           = scan_en: 0
EQUIV_REMOVED_PORTS  = scan_out
EQUIV_LIBS           = $(call lib_files,SS) $(MACRO_LIBS)

rtl_sources = $(shell cat $(1) | awk 'NF && !seen[$$0]++')

$(BUILD)/%/stamps/reference.stamp: FORCE
	$(call stamp,tools/equiv.mk $(foreach list,$(FILE_LISTS_$*),--list $(list)),, \
	    --var "tool=$(SYNTH_VERSION)" --var "blackboxes=$(BLACKBOXES_$*)" \
	    --var "removed=$(EQUIV_REMOVED_PORTS)" --var "libs=$(EQUIV_LIBS)")

$(BUILD)/%/equiv/in/ref.v: $(BUILD)/%/stamps/reference.stamp
	$(call timed,$*,reference,mkdir -p $(@D) && $(call run_ref,$*,$(EQUIV_LIBS), \
	    $(BLACKBOXES_$*),$(EQUIV_REMOVED_PORTS),$(call rtl_sources,$(FILE_LISTS_$*)), \
	    $@,$(BUILD)/$*/logs/reference.log))

# The job names its inputs inside its own folder, so the routed proof takes
# a copy of the reference.
$(BUILD)/%/equiv_final/in/ref.v: $(BUILD)/%/equiv/in/ref.v
	@mkdir -p $(@D)
	@cp $< $<.boxes $(@D)/

# $(call equiv_proof,database,folder)
define equiv_proof
$(BUILD)/%/$(1).v $(BUILD)/%/$(2)/in/net.v: $(BUILD)/%/$(1).odb flow/scripts/write_netlist.tcl
	$$(call timed,$$*,write_netlist_$(1),mkdir -p $(BUILD)/$$*/$(2)/in && $$(call run_layout, \
	    SETTINGS=flow/settings/$$*.tcl INPUT_DB=$$< OUTPUT_NETLIST=$(BUILD)/$$*/$(1).v \
	    EQUIV_NETLIST=$(BUILD)/$$*/$(2)/in/net.v REMOVED_PORTS="$$(EQUIV_REMOVED_PORTS)", \
	    flow/scripts/write_netlist.tcl,$(BUILD)/$$*/logs/write_netlist_$(1).log))

# The synthesis stages guide the proof.
$(BUILD)/%/$(2)/job.yaml: $(BUILD)/%/$(2)/in/net.v $(BUILD)/%/$(2)/in/ref.v $(BUILD)/%/synth.v \
                          $$(EQUIV_JOB) tools/equiv.mk
	@rm -rf $(BUILD)/$$*/$(2)/in/stages
	@cp -r $(BUILD)/$$*/synth_stages $(BUILD)/$$*/$(2)/in/stages
	@$$(call equiv_job,$$*,$$(EQUIV_LIBS),$$(CLOCKS_$$*),$$(EQUIV_HOLD),$$@)
endef

$(eval $(call equiv_proof,place,equiv))
$(eval $(call equiv_proof,final,equiv_final))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth-%: $(BUILD)/%/synth.v
	@cat $(BUILD)/$*/reports/synth_vt.rpt

floorplan-%: $(BUILD)/%/floorplan.odb $(BUILD)/%/floorplan.def
	@true

place-%: $(BUILD)/%/floorplan.def $(BUILD)/%/place.odb $(BUILD)/%/place.def $(BUILD)/%/reports/place_summary.rpt $(BUILD)/%/place.png
	@cat $(BUILD)/$*/reports/place_summary.rpt

equiv-place-%: $(BUILD)/%/equiv/job.yaml
	$(call run_equiv,$(BUILD)/$*/equiv)

equiv-final-%: $(BUILD)/%/equiv_final/job.yaml
	$(call run_equiv,$(BUILD)/$*/equiv_final)

equiv-%: equiv-place-% equiv-final-%
	@true

layout-%: $(BUILD)/%/reports/layout_checks_func.rpt $(BUILD)/%/reports/layout_checks_shift.rpt \
          $(BUILD)/%/reports/final_metrics.rpt $(BUILD)/%/reports/final_shift_metrics.rpt \
          scripts/check_layout.py FORCE
	@$(call check_layout,$*) --output $(BUILD)/$*/reports/layout_verdicts.rpt

synth: $(foreach level,$(LEVELS),synth-$(level))
place: place-prd_corr abstract-prd_corr place-corinna_prd

clean-%:
	rm -rf $(BUILD)/$*

# The island table of the integration notes is written from the final DEFs.
spare-table: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def) FORCE
	$(call spare_table,doc/spare_islands.rst)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI runs the function checks side by side with the flow and its layout
# checks, since neither needs the other. Each chain stops at its first
# failure, and within a stage the two levels' checks run side by side. The
# function checks take 8 of the machine's cores and the flow the rest.
CI_LOGS        = $(BUILD)/ci
CI_JOBS        = 2
SIGNOFF_CORES  = 4
SIGNOFF_FIRST  = lock,design,bench,coverage,mutants
LEFS_CHECK     = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
EARLY_VARS_corinna_prd = -D prd_corr_views=$(ABSTRACT_DIR)

# $(call check_floorplan,level)
check_floorplan = $(PYTHON) scripts/check_floorplan.py $(1) $(BUILD)/$(1)/place.def \
                  --settings flow/settings/$(1).tcl $(foreach lef,$(LEFS_CHECK) $(LEFS_$(1)),--lef $(lef))

# $(call check_spares,level,def)
check_spares = $(PYTHON) scripts/check_spares.py $(1) $(BUILD)/$(1)/$(2) --report $(BUILD)/$(1)/reports/spare_cells.rpt \
               $(foreach lef,$(LEFS_CHECK) $(LEFS_$(1)),--lef $(lef))

# The floorplan DEF keeps the outline, rows, tracks, pins, block places and
# grid recorded from run c1, which are release 1.2's but for the partition's
# two cfg_busy pins.
FLOORPLAN_BLOCKS_prd_corr    = fakeram_256x(64|128)
FLOORPLAN_BLOCKS_corinna_prd = prd_corr
# $(call floorplan_same,level)
floorplan_same = $(PYTHON) scripts/floorplan_digest.py $(1) $(BUILD)/$(1)/floorplan.def \
                 --blocks '$(FLOORPLAN_BLOCKS_$(1))' --record runs/floorplan_c1.tsv

# $(call spare_table,table)
spare_table = $(PYTHON) scripts/spare_list.py $(foreach level,$(LEVELS),--def $(level)=$(BUILD)/$(level)/final.def) \
              --table $(1)

# Runs a check into its own log and prints its verdict and time. A check
# that fails while its key is a row of signoff/pending is OPEN and does not
# stop the run, but its log is still shown.
# $(call ci_step,name,pending key,command)
ci_step = @mkdir -p $(CI_LOGS); start=$$(date +%s); \
          if ( $(3) ) > $(CI_LOGS)/$(1).log 2>&1; then verdict=PASS; \
          elif [ -n "$(2)" ] && grep -q '^$(2)[[:space:]]' signoff/pending; then verdict=OPEN; \
          else verdict=FAIL; fi; \
          printf '%-5s %-24s %5d s   %s\n' $$verdict $(1) $$(( $$(date +%s) - start )) $(CI_LOGS)/$(1).log; \
          if [ $$verdict != PASS ]; then tail -n 25 $(CI_LOGS)/$(1).log | sed 's/^/      /'; fi; \
          [ $$verdict != FAIL ]

ci:
	@$(MAKE) --no-print-directory ci-tests ci-budget
	@$(MAKE) --no-print-directory -j2 ci-function ci-layout
	@echo "ci: every check passed or is pending"

ci-function:
	@$(MAKE) --no-print-directory -j$(CI_JOBS) $(foreach level,$(LEVELS),ci-signoff-$(level))
	@$(MAKE) --no-print-directory ci-reset-sweep
	@$(MAKE) --no-print-directory ci-floor
	@$(MAKE) --no-print-directory ci-crossing

# The reset sweep from random start states takes minutes, so it runs as a
# simulator target rather than in the sign-off bench.
ci-reset-sweep: FORCE
	$(call ci_step,reset-sweep,,$(MAKE) --no-print-directory -f tools/reset.mk RESET_BUILD=$(BUILD)/reset reset-sweep)

# The sign-off bench leaves the second bench and the slot-start bench to its
# coverage and mutants, so CI also gives them a verdict of their own.
ci-floor: FORCE
	$(call ci_step,second-bench,,$(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(BUILD)/tb -j2 \
	    second-bench slot-floor)

# Each side's reset in every cycle of each crossing's transfer, and the
# bench's own bad inputs
ci-crossing: FORCE
	$(call ci_step,crossing-hold,,$(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(BUILD)/tb \
	    crossing-hold crossing-hold-bad)

ci-layout:
	@$(MAKE) --no-print-directory ci-flow
	@$(MAKE) --no-print-directory -j$(CI_JOBS) $(foreach level,$(LEVELS),ci-early-$(level))
	@$(MAKE) --no-print-directory -j$(CI_JOBS) $(foreach level,$(LEVELS),ci-floorplan-$(level))
	@$(MAKE) --no-print-directory -j$(CI_JOBS) $(foreach level,$(LEVELS),ci-layout-$(level))
	@$(MAKE) --no-print-directory -j$(CI_JOBS) $(foreach level,$(LEVELS),ci-equiv-place-$(level) ci-equiv-final-$(level))
	@$(MAKE) --no-print-directory ci-timing

ci-tests:
	$(call ci_step,tests,,$(PYTHON) -m pytest -q tests)

ci-budget:
	$(call ci_step,budget,,$(PYTHON) scripts/budget.py --check)

ci-signoff-%: FORCE
	$(call ci_step,signoff-$*,,signoff run signoff/$*.toml --only $(SIGNOFF_FIRST) \
	    -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$*.first)

ci-flow:
	$(call ci_step,flow,,$(MAKE) --no-print-directory -j$(CI_JOBS) place route)
	@cat $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/place_summary.rpt) | sed 's/^/      /'

ci-early-%: $(BUILD)/%/place.def FORCE
	$(call ci_step,early-$*,,signoff run signoff/$*.toml --early $< $(EARLY_VARS_$*) \
	    -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$*.early)

ci-floorplan-%: $(BUILD)/%/place.def $(BUILD)/%/floorplan.def FORCE
	$(call ci_step,floorplan-$*,check_floorplan,$(call check_floorplan,$*))
	$(call ci_step,spares-$*,,$(call check_spares,$*,place.def) --output $(BUILD)/$*/reports/spare_check_place.rpt)
	$(call ci_step,floorplan-same-$*,,$(call floorplan_same,$*))

# The top's checks read the partition's abstract.
ci-early-corinna_prd ci-floorplan-corinna_prd: $(ABSTRACT_FILES)

# Each item of the layout checks is judged against the pending list by the
# checker, whose verdicts follow the step's.
ci-layout-%: FORCE
	$(call ci_step,layout-$*,,$(MAKE) --no-print-directory layout-$*)
	@grep -E '^(PASS|OPEN|FAIL|note) ' $(CI_LOGS)/layout-$*.log | sed 's/^/      /'

ci-equiv-place-%: $(BUILD)/%/equiv/job.yaml FORCE
	$(call ci_step,equiv-place-$*,equiv_place_$*,$(call run_equiv,$(BUILD)/$*/equiv))
	@$(call equiv_verdict,$(BUILD)/$*/equiv)

ci-equiv-final-%: $(BUILD)/%/equiv_final/job.yaml FORCE
	$(call ci_step,equiv-final-$*,equiv_$*,$(call run_equiv,$(BUILD)/$*/equiv_final))
	@$(call equiv_verdict,$(BUILD)/$*/equiv_final)

include flow/route.mk
include flow/timing.mk
include flow/slew.mk
include flow/handoff.mk
include flow/growth.mk
include flow/hold.mk

# Flat timing, port budgets and the SLVT share on the routed levels, each
# with a verdict of its own. Only a port over its share can be listed in
# signoff/pending.
ci-timing: FORCE
	$(call ci_step,flat-timing,,$(MAKE) --no-print-directory timing-flat)
	$(call ci_step,port-budget,port_budget,$(MAKE) --no-print-directory timing-budget)
	$(call ci_step,slvt-share,,$(MAKE) --no-print-directory timing-slvt)
	$(call ci_step,clock-slew,,$(MAKE) --no-print-directory clock-slew)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-build signoff-runs signoff-own

# Layout checks of each routed level, one session for each mode's sign-off
# constraints at SS. The checker judges them with the final stage reports.
$(BUILD)/%/stamps/layout_checks.stamp: $(BUILD)/%/final.odb FORCE
	$(call stamp,$(BUILD)/$*/final.odb flow/scripts/layout_checks.tcl flow/scripts/load.tcl \
	    $(SDC_INPUTS_$*) $(TIMING_HELPER) $(ROUTE_INPUTS_$*),, \
	    --var "tool=$(LAYOUT_VERSION)" --var "libs=$(call lib_files,SS)")

$(BUILD)/corinna_prd/stamps/layout_checks.stamp: $(ROUTE_INPUTS_corinna_prd)

# $(call layout_checks,mode,constraints)
define layout_checks
$(BUILD)/%/reports/layout_checks_$(1).rpt: $(BUILD)/%/stamps/layout_checks.stamp
	$$(call timed,$$*,layout_checks_$(1),$$(call run_layout, \
	    $$(call route_env,$$*,$(2)) INPUT_DB=$(BUILD)/$$*/final.odb MODE=$(1) REPORT_FILE=$$@, \
	    flow/scripts/layout_checks.tcl,$(BUILD)/$$*/logs/layout_checks_$(1).log))
endef

$(eval $(call layout_checks,func,$$(SDC_FUNC_$$*)))
$(eval $(call layout_checks,shift,$$(SDC_SHIFT_$$*)))

# $(call check_layout,level)
check_layout = $(PYTHON) scripts/check_layout.py $(1) --reports $(BUILD)/$(1)/reports \
               $(foreach mode,func shift,--checks $(mode)=$(BUILD)/$(1)/reports/layout_checks_$(mode).rpt)

# SIGNOFF_RECORD=--record writes the whole runs' figures to runs/signoff.csv,
# and SIGNOFF_RELEASE=--release applies the release bars, under which the
# figures must agree with that record. The two cannot be given together.
# SIGNOFF_OWN_CHECKS names further make targets that sign-off runs as steps.
SIGNOFF_STEPS_LOG   = $(BUILD)/signoff_steps
SIGNOFF_RECORD     ?=
SIGNOFF_RELEASE    ?=
SIGNOFF_OWN_CHECKS ?= clock-slew hold-compare
SIGNOFF_SIM         = SIM_BUILD=$(BUILD)/tb SCAN_ROUTE=$(BUILD)

SIGNOFF_STEPS = build signoff-prd_corr partition-power signoff-corinna_prd \
                flat-timing port-budget slvt-share \
                $(foreach level,$(LEVELS),floorplan-$(level)) scan-shift scan-en-late reset-x reset-sweep \
                second-bench second-bench-netlist slot-floor crossing-hold model-tests \
                $(foreach level,$(LEVELS),spares-$(level) floorplan-same-$(level)) spare-table \
                $(foreach level,$(LEVELS),layout-$(level)) $(SIGNOFF_OWN_CHECKS)

# Runs one step into its own log and adds its verdict to the list. A step
# is OPEN where the open test holds, which still fails sign-off, because only
# a pass is signed off. The next step runs whatever this one gave.
# $(call signoff_step,name,command,open test)
signoff_step = mkdir -p $(SIGNOFF_STEPS_LOG); log=$(SIGNOFF_STEPS_LOG)/$(1).log; start=$$(date +%s); \
               if ( $(2) ) > $$log 2>&1; then verdict=PASS; \
               elif $(or $(3),false); then verdict=OPEN; else verdict=FAIL; fi; \
               printf '%-5s %-24s %5d s   %s\n' $$verdict $(1) $$(( $$(date +%s) - start )) $$log \
                   | tee -a $(SIGNOFF_STEPS_LOG)/verdicts.txt

# $(call pending_row,key)
pending_row = grep -q '^$(1)[[:space:]]' signoff/pending

# The whole runs read the levels from build/, as their configurations name
# them, and the top's run looks for the partition's pass under build/signoff.
# A run passes only on its SIGNOFF PASS line, since SIGNOFF OPEN also exits 0.
# $(call whole_run,level)
whole_run = [ "$$(realpath $(BUILD))" = "$$(realpath build)" ] || \
                { echo "the sign-off configurations read build/, not $(BUILD)"; exit 1; }; \
            signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE); \
            tail -n 1 $$log | grep -q "^SIGNOFF PASS "
run_open   = tail -n 1 $$log | grep -q "^SIGNOFF OPEN "

# The top's IR analysis loads each partition with the power its
# configuration states, which must not be below the partition's last run.
partition_power = $(PYTHON) scripts/partition_power.py --config signoff/corinna_prd.toml --block prd_corr \
                      --report $(BUILD)/signoff/prd_corr/report.json

signoff:
	@rm -rf $(SIGNOFF_STEPS_LOG)
	@$(MAKE) --no-print-directory signoff-build
	@$(MAKE) --no-print-directory signoff-runs
	@$(MAKE) --no-print-directory signoff-own
	@missing=""; for step in $(SIGNOFF_STEPS); do \
	     grep -q "^[A-Z]* *$$step " $(SIGNOFF_STEPS_LOG)/verdicts.txt 2>/dev/null || missing="$$missing $$step"; \
	 done; \
	 failed=$$(grep -c -v '^PASS ' $(SIGNOFF_STEPS_LOG)/verdicts.txt); \
	 if [ -n "$$missing" ]; then echo "signoff: no verdict from$$missing"; exit 1; fi; \
	 if [ $$failed -gt 0 ]; then echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps did not pass"; exit 1; fi; \
	 echo "signoff: all $(words $(SIGNOFF_STEPS)) steps passed"

# The floorplan checks read the floorplan and placed DEFs, which the route
# does not need.
signoff-build:
	@$(call signoff_step,build,$(MAKE) --no-print-directory -j$(CI_JOBS) route \
	    $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.def $(BUILD)/$(level)/floorplan.def))

signoff-runs:
	@$(call signoff_step,signoff-prd_corr,$(call whole_run,prd_corr),$(run_open))
	@$(call signoff_step,partition-power,$(partition_power))
	@$(call signoff_step,signoff-corinna_prd,$(call whole_run,corinna_prd),$(run_open))

signoff-own:
	@$(call signoff_step,flat-timing,$(MAKE) --no-print-directory timing-flat)
	@$(call signoff_step,port-budget,$(MAKE) --no-print-directory timing-budget,$(call pending_row,port_budget))
	@$(call signoff_step,slvt-share,$(MAKE) --no-print-directory timing-slvt)
	@$(foreach level,$(LEVELS),$(call signoff_step,floorplan-$(level),$(call check_floorplan,$(level)), \
	    $(call pending_row,check_floorplan));)
	@$(call signoff_step,scan-shift,$(MAKE) --no-print-directory -f tools/sim.mk $(SIGNOFF_SIM) scan-shift)
	@$(call signoff_step,scan-en-late,$(MAKE) --no-print-directory -f tools/sim.mk $(SIGNOFF_SIM) scan-en-late)
	@$(call signoff_step,reset-x,$(MAKE) --no-print-directory -f tools/sim.mk $(SIGNOFF_SIM) reset-x)
	@$(call signoff_step,reset-sweep,$(MAKE) --no-print-directory -f tools/reset.mk RESET_BUILD=$(BUILD)/reset reset-sweep)
	@$(call signoff_step,second-bench,$(MAKE) --no-print-directory -f tools/sim.mk $(SIGNOFF_SIM) second-bench)
	@$(call signoff_step,second-bench-netlist,$(MAKE) --no-print-directory -f tools/sim.mk $(SIGNOFF_SIM) second-bench-netlist)
	@$(call signoff_step,slot-floor,$(MAKE) --no-print-directory -f tools/sim.mk $(SIGNOFF_SIM) slot-floor)
	@$(call signoff_step,crossing-hold,$(MAKE) --no-print-directory -f tools/sim.mk $(SIGNOFF_SIM) crossing-hold crossing-hold-bad)
	@$(call signoff_step,model-tests,$(PYTHON) -m pytest -q tests/test_model.py tests/test_model_floor.py tests/test_model_copy_done.py)
	@$(foreach level,$(LEVELS),$(call signoff_step,spares-$(level),$(call check_spares,$(level),final.def) \
	    --output $(BUILD)/$(level)/reports/spare_check.rpt);)
	@$(foreach level,$(LEVELS),$(call signoff_step,floorplan-same-$(level),$(call floorplan_same,$(level)));)
	@$(call signoff_step,spare-table,$(call spare_table,$(SIGNOFF_STEPS_LOG)/spare_islands.rst) && \
	    tail -n +3 doc/spare_islands.rst > $(SIGNOFF_STEPS_LOG)/spare_islands_doc.rst && \
	    tail -n +3 $(SIGNOFF_STEPS_LOG)/spare_islands.rst | cmp - $(SIGNOFF_STEPS_LOG)/spare_islands_doc.rst)
	@$(foreach level,$(LEVELS),$(call signoff_step,layout-$(level), \
	    $(MAKE) --no-print-directory layout-$(level) && ! grep -q '^OPEN ' $$log, \
	    grep -q '^OPEN ' $$log && ! grep -q '^FAIL ' $$log);)
	@$(foreach check,$(SIGNOFF_OWN_CHECKS),$(call signoff_step,$(check),$(MAKE) --no-print-directory $(check));)

