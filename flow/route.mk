# ============================================================================
# route.mk    clock tree, routing, GDS and views of both levels
# ============================================================================

include tools/route.mk

.PHONY: route views-prd_corr

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The routed partition's LEF and timing views, each corner in a session of
# its own. The top's tree and every stage after it time the partition by
# these, with the clock latency that its own tree gives.
ROUTED_VIEWS       = $(BUILD)/prd_corr/views
ROUTED_VIEW_FILES  = $(ROUTED_VIEWS)/prd_corr.lef \
                     $(foreach corner,ss ff tt,$(ROUTED_VIEWS)/prd_corr_$(corner).lib) \
                     $(foreach corner,ss ff tt,$(ROUTED_VIEWS)/prd_corr_$(corner).clock)

$(BUILD)/prd_corr/stamps/views_%.stamp: $(BUILD)/prd_corr/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/prd_corr/final.odb flow/scripts/abstract.tcl \
	    flow/scripts/load.tcl tools/flow.mk $(SDC_INPUTS_prd_corr) \
	    --var "tool=$(LAYOUT_VERSION)" --var "libs=$(call lib_files,$(shell echo $* | tr a-z A-Z))"

$(ROUTED_VIEWS)/prd_corr.lef: $(BUILD)/prd_corr/stamps/views_lef.stamp
	$(call timed,prd_corr,views_lef,mkdir -p $(ROUTED_VIEWS) && $(call run_layout, \
	    $(call level_env,prd_corr,$(SDC_LAYOUT_prd_corr)) INPUT_DB=$(BUILD)/prd_corr/final.odb \
	    VIEW=lef OUTPUT_FILE=$@, \
	    flow/scripts/abstract.tcl,$(BUILD)/prd_corr/logs/views_lef.log))

# Each corner's view comes with the partition's register count and mean
# clock latency, which the top's layout constraints read. Either file can
# start the recipe, so it names the Liberty file itself.
$(ROUTED_VIEWS)/prd_corr_%.lib $(ROUTED_VIEWS)/prd_corr_%.clock: $(BUILD)/prd_corr/stamps/views_%.stamp
	$(call timed,prd_corr,views_$*,mkdir -p $(ROUTED_VIEWS) && $(call run_layout, \
	    $(call level_env,prd_corr,$(SDC_LAYOUT_prd_corr)) INPUT_DB=$(BUILD)/prd_corr/final.odb \
	    VIEW=$* CORNER=$(shell echo $* | tr a-z A-Z) OUTPUT_FILE=$(ROUTED_VIEWS)/prd_corr_$*.lib, \
	    flow/scripts/abstract.tcl,$(BUILD)/prd_corr/logs/views_$*.log))

views-prd_corr: $(ROUTED_VIEW_FILES)

# ----------------------------------------------------------------------------
# Stage environment
# ----------------------------------------------------------------------------

# The top's stages from the tree on read the routed partition's views in
# place of the abstract that placed it. Later settings win in env.
route_libs_corinna_prd = $(ROUTED_VIEWS)/prd_corr_$(1).lib

# $(call route_env,level,sdc)
route_env = $(call level_env,$(1),$(2)) REPAIR_TOOL_OPTIONS="$(REPAIR_TOOL_OPTIONS_$(1))" \
            PARTITION_VIEWS=$(ROUTED_VIEWS) \
            LIB_FILES_SS="$(call lib_files,SS) $(MACRO_LIBS) $(call route_libs_$(1),ss)" \
            LIB_FILES_FF="$(call lib_files,FF) $(MACRO_LIBS) $(call route_libs_$(1),ff)" \
            LIB_FILES_TT="$(call lib_files,TT) $(MACRO_LIBS) $(call route_libs_$(1),tt)"

ROUTE_INPUTS_corinna_prd = $(ROUTED_VIEWS)/prd_corr_ss.lib $(ROUTED_VIEWS)/prd_corr_ff.lib \
                           $(ROUTED_VIEWS)/prd_corr_ss.clock $(ROUTED_VIEWS)/prd_corr_ff.clock \
                           $(ROUTED_VIEWS)/prd_corr.lef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call route_stage,script,input,output,settings section)
define route_stage
$(BUILD)/%/stamps/$(1).stamp: $(BUILD)/%/$(2) FORCE
	$$(call stamp,$(BUILD)/$$*/$(2) flow/scripts/$(1).tcl flow/scripts/corners.tcl \
	    $$(SDC_INPUTS_$$*) $$(ROUTE_INPUTS_$$*) $$(INPUTS_$(1)) tools/route.mk,$(4), \
	    --var "tool=$$(LAYOUT_VERSION)" --var "libs=$$(call lib_files,SS) $$(call lib_files,FF)")

$(BUILD)/%/$(3): $(BUILD)/%/stamps/$(1).stamp
	$$(call timed,$$*,$(1),$$(call run_route, \
	    $$(call route_env,$$*,$$(SDC_LAYOUT_$$*)) INPUT_DB=$(BUILD)/$$*/$(2) OUTPUT_DB=$$@, \
	    flow/scripts/$(1).tcl,$(BUILD)/$$*/logs/$(1).log))
endef

# The tree stage orders the scan chains again along the tree it built.
INPUTS_cts = flow/scripts/scan_restitch.tcl flow/scripts/scan_rules.tcl

$(eval $(call route_stage,cts,place.odb,cts.odb,Clock tree))

# The tree stage reads the placed database, and waits for the placement
# report, the placed DEF and its picture made from that database, so every
# build that routes writes them.
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/stamps/cts.stamp: \
    $(BUILD)/$(level)/reports/place_summary.rpt $(BUILD)/$(level)/place.def $(BUILD)/$(level)/place.png))
$(eval $(call route_stage,global_route,cts.odb,stages/5_1_global_route.odb,Routing))
$(eval $(call route_stage,detail_route,stages/5_1_global_route.odb,stages/5_2_detail_route.odb,Routing))
$(eval $(call route_stage,eco,stages/5_2_detail_route.odb,stages/5_3_eco.odb,Routing))
$(eval $(call route_stage,fill,stages/5_3_eco.odb,stages/5_4_fill.odb,Finish))
$(eval $(call route_stage,finish,stages/5_4_fill.odb,final.odb,Finish))

# The top waits for the routed partition's views. Its floorplan took the
# partition's abstract, which must hold the same LEF.
$(BUILD)/corinna_prd/stamps/views_match.stamp: $(ABSTRACT_DIR)/prd_corr.lef $(ROUTED_VIEWS)/prd_corr.lef
	@cmp -s $(ABSTRACT_DIR)/prd_corr.lef $(ROUTED_VIEWS)/prd_corr.lef || \
	    { echo "the placed top took $(ABSTRACT_DIR)/prd_corr.lef, which differs from the routed" \
	           "partition's $(ROUTED_VIEWS)/prd_corr.lef: place the top again from it" \
	           "(ABSTRACT_SOURCE=$(BUILD)/prd_corr/final.odb)"; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ $(ABSTRACT_DIR)/prd_corr.lef $(ROUTED_VIEWS)/prd_corr.lef

$(BUILD)/corinna_prd/stamps/cts.stamp: $(ROUTE_INPUTS_corinna_prd) $(BUILD)/corinna_prd/stamps/views_match.stamp
$(BUILD)/corinna_prd/stamps/global_route.stamp $(BUILD)/corinna_prd/stamps/detail_route.stamp \
$(BUILD)/corinna_prd/stamps/eco.stamp $(BUILD)/corinna_prd/stamps/fill.stamp \
$(BUILD)/corinna_prd/stamps/finish.stamp: $(ROUTE_INPUTS_corinna_prd)

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

# Every saved stage is measured in a session of its own, against the
# functional constraints at SS and FF.
# $(call stage_report,stage,database,parasitics)
define stage_report
$(BUILD)/%/stamps/report_$(1).stamp: $(BUILD)/%/$(2) FORCE
	$$(call stamp,$(BUILD)/$$*/$(2) flow/scripts/route_report.tcl flow/scripts/corners.tcl \
	    $$(SDC_INPUTS_$$*) $$(ROUTE_INPUTS_$$*),, \
	    --var "tool=$$(LAYOUT_VERSION)" --var "libs=$$(call lib_files,SS) $$(call lib_files,FF)")

$(BUILD)/%/reports/$(1)_metrics.rpt: $(BUILD)/%/stamps/report_$(1).stamp
	$$(call timed,$$*,report_$(1),$$(call run_layout, \
	    $$(call route_env,$$*,$$(SDC_FUNC_$$*)) INPUT_DB=$(BUILD)/$$*/$(2) \
	    STAGE=$(1) MODE=func PARASITICS=$(3), \
	    flow/scripts/route_report.tcl,$(BUILD)/$$*/logs/report_$(1).log))

$(BUILD)/%/reports/$(1)_shift_metrics.rpt: $(BUILD)/%/stamps/report_$(1).stamp
	$$(call timed,$$*,report_$(1)_shift,$$(call run_layout, \
	    $$(call route_env,$$*,$$(SDC_SHIFT_$$*)) INPUT_DB=$(BUILD)/$$*/$(2) \
	    STAGE=$(1) MODE=shift PARASITICS=$(3), \
	    flow/scripts/route_report.tcl,$(BUILD)/$$*/logs/report_$(1)_shift.log))
endef

$(foreach level,$(LEVELS),$(eval SDC_SHIFT_$(level) ?= flow/constraints/$(level).shift.sdc))

$(eval $(call stage_report,cts,cts.odb,placement))
$(eval $(call stage_report,global_route,stages/5_1_global_route.odb,global_routing))
$(eval $(call stage_report,detail_route,stages/5_2_detail_route.odb,extracted))
$(eval $(call stage_report,final,final.odb,extracted))

$(BUILD)/corinna_prd/stamps/report_cts.stamp $(BUILD)/corinna_prd/stamps/report_global_route.stamp \
$(BUILD)/corinna_prd/stamps/report_detail_route.stamp \
$(BUILD)/corinna_prd/stamps/report_final.stamp: $(ROUTE_INPUTS_corinna_prd)

ROUTE_REPORTS = cts global_route detail_route final

# The summary puts the stages side by side.
$(BUILD)/%/reports/route_summary.rpt: $(foreach stage,$(ROUTE_REPORTS),$(BUILD)/%/reports/$(stage)_metrics.rpt \
                                          $(BUILD)/%/reports/$(stage)_shift_metrics.rpt) \
                                      scripts/route_summary.py
	@$(PYTHON) scripts/route_summary.py $(BUILD)/$*/reports $(ROUTE_REPORTS) > $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The picture shares each gcell's tracks among the global routes' guides.
$(BUILD)/%/reports/congestion.png: $(BUILD)/%/stages/5_1_global_route.odb $(BUILD)/%/floorplan.def \
                                   scripts/congestion_map.py
	@$(PYTHON) scripts/congestion_map.py --guides $(BUILD)/$*/stages/5_1_global_route.guide \
	    --lef $(TECH_LEF) --def $(BUILD)/$*/floorplan.def --output $@

# The island map marks each spare-cell island and its 25 um reach.
$(BUILD)/%/spares.png: $(BUILD)/%/final.def scripts/spare_map.py $(LEFS_$*)
	@$(PYTHON) scripts/spare_map.py $< $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS) $(LEFS_$*),--lef $(lef)) \
	    --output $@

$(BUILD)/%/stamps/final_image.stamp: $(BUILD)/%/final.def FORCE
	$(call stamp,$(BUILD)/$*/final.def flow/scripts/image.tcl $(LEFS_$*),, \
	    --var "tool=$(VIEW_VERSION)")

$(BUILD)/%/final.png: $(BUILD)/%/stamps/final_image.stamp
	$(call timed,$*,final_image,$(call run_view, \
	    MACRO_LEFS="$(MACRO_LEFS) $(LEFS_$*)" DEF_FILE=$(BUILD)/$*/final.def IMAGE_FILE=$@, \
	    flow/scripts/image.tcl,$(BUILD)/$*/logs/final_image.log))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The kit's cells come from its GDS, the partition from its own merged GDS.
# The SRAMs have no layout and stay empty cells, which sign-off takes as
# black boxes by their LEF pins.
GDS_TECH           = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS          = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
GDS_EMPTY          = fakeram_256x64 fakeram_256x128
GDS_BLOCKS_corinna_prd = $(BUILD)/prd_corr/final.gds

$(BUILD)/%/stamps/gds.stamp: $(BUILD)/%/final.def FORCE
	$(call stamp,$(BUILD)/$*/final.def scripts/merge_gds.py tools/route.mk $(GDS_BLOCKS_$*) \
	    $(GDS_TECH) $(GDS_CELLS) $(LEFS_$*),, --var "tool=$(GDS_VERSION)")

$(BUILD)/%/final.gds: $(BUILD)/%/stamps/gds.stamp
	$(call timed,$*,gds,$(call run_gds, \
	    --def $(BUILD)/$*/final.def --top $* --output $@ --tech $(GDS_TECH) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LEFS_$*),--lef $(lef)) \
	    $(foreach gds,$(GDS_CELLS) $(GDS_BLOCKS_$*),--gds $(gds)) \
	    $(foreach cell,$(GDS_EMPTY),--empty $(cell)), \
	    $(BUILD)/$*/logs/gds.log))

$(BUILD)/corinna_prd/stamps/gds.stamp: $(BUILD)/prd_corr/final.gds

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

cts-%: $(BUILD)/%/cts.odb $(BUILD)/%/reports/cts_metrics.rpt
	@cat $(BUILD)/$*/reports/cts_metrics.rpt

groute-%: $(BUILD)/%/stages/5_1_global_route.odb $(BUILD)/%/reports/global_route_metrics.rpt \
          $(BUILD)/%/reports/congestion.png
	@cat $(BUILD)/$*/reports/global_route_metrics.rpt

route-%: $(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.gds $(BUILD)/%/final.png $(BUILD)/%/spares.png \
         $(BUILD)/%/reports/congestion.png $(BUILD)/%/reports/route_summary.rpt
	@cat $(BUILD)/$*/reports/route_summary.rpt

route-corinna_prd: views-prd_corr

route: route-prd_corr views-prd_corr route-corinna_prd
