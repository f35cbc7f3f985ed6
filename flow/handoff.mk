# ============================================================================
# handoff.mk    hand-off views of both levels for chip integration
# ============================================================================

include tools/handoff.mk

.PHONY: handoff handoff-check handoff-excerpt

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------

# The routed levels are read from HANDOFF_SOURCE and their flat timing run
# from HANDOFF_TIMING. A folder other than the default must be named by an
# absolute path, as for the flat timing, or make would remake the route
# there. HANDOFF_RUN names the run of the run table that built the levels,
# by default the run of the latest release, which make signoff rebuilds at
# the release commit. Views of any other build name their run on the
# command line (make handoff HANDOFF_RUN=rN).
RELEASE_RUN         = c1
HANDOFF_SOURCE     ?= $(BUILD)
HANDOFF_TIMING     ?= $(TIMING_BUILD)
HANDOFF_BUILD      ?= $(BUILD)/handoff
HANDOFF_RUN        ?= $(RELEASE_RUN)
HANDOFF_WORK        = $(HANDOFF_BUILD)/work

HANDOFF_CORNERS     = ss tt ff
HANDOFF_MODES       = func shift
HANDOFF_SESSIONS    = $(TIMING_SESSIONS)
HANDOFF_PATHS       = 10

# The plain constraints must give every port the slack of the source
# constraints to within this (ps).
HANDOFF_SLACK_TOLERANCE = 0.05

# Path groups of the flat timing reports beside the partitions' own paths.
HANDOFF_PUSCH_PORTS = pusch_in_* pusch_out_*
HANDOFF_PUSCH_CELLS = u_pusch.*
HANDOFF_RESET_PORTS = rst_n apb_rst_n
HANDOFF_RESET_CELLS = u_reset.*

upper = $(shell echo $(1) | tr a-z A-Z)

# The top's views and constraints link the partition by its own hand-off
# Liberty.
handoff_views_corinna_prd = $(HANDOFF_BUILD)/prd_corr/prd_corr_$(1).lib
# $(call handoff_libs,level,corner)
handoff_libs = $(call lib_files,$(call upper,$(2))) $(MACRO_LIBS) $(call handoff_views_$(1),$(2))

# $(call stamp_files,stamp,inputs,settings)
stamp_files = @mkdir -p $(HANDOFF_WORK)/logs && $(PYTHON) scripts/stamp.py $(1) $(2) $(3)

# $(call traced,stamp=file ...)
traced = $(PYTHON) scripts/handoff_sources.py $(1)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Each view is written in a session of one corner from the layout
# constraints with every set_driving_cell command left out, because the
# timing model counts a driving cell into every arc.
HANDOFF_VIEW_SOURCES = $(sort $(foreach level,$(LEVELS),$(SDC_INPUTS_$(level))))
handoff_view_sdc     = $(HANDOFF_WORK)/view_constraints/constraints/$(notdir $(SDC_LAYOUT_$(1)))

$(HANDOFF_WORK)/stamps/view_constraints.stamp: FORCE
	$(call stamp_files,$@,$(HANDOFF_VIEW_SOURCES) scripts/handoff_sdc.py)

$(HANDOFF_WORK)/view_constraints/files.txt: $(HANDOFF_WORK)/stamps/view_constraints.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(PYTHON) scripts/handoff_sdc.py strip $(HANDOFF_VIEW_SOURCES) --output $(@D) --list $@ \
	    > $(HANDOFF_WORK)/logs/view_constraints.log

# The model's own SPEF beside it is left out of the hand-off, which takes
# the level's extraction instead.
# $(call handoff_liberty,level,corner)
define handoff_liberty
$(HANDOFF_WORK)/stamps/liberty_$(1)_$(2).stamp: $(HANDOFF_SOURCE)/$(1)/final.odb \
        $(HANDOFF_WORK)/view_constraints/files.txt $(call handoff_views_$(1),$(2)) FORCE
	$$(call stamp_files,$$@,$(HANDOFF_SOURCE)/$(1)/final.odb flow/scripts/abstract.tcl flow/scripts/load.tcl \
	    tools/flow.mk $$(HANDOFF_VIEW_SOURCES) scripts/handoff_sdc.py $(call handoff_views_$(1),$(2)), \
	    --var "tool=$$(LAYOUT_VERSION)" --var "libs=$$(call handoff_libs,$(1),$(2))")

$(HANDOFF_BUILD)/$(1)/$(1)_$(2).lib: $(HANDOFF_WORK)/stamps/liberty_$(1)_$(2).stamp
	@mkdir -p $$(@D) $(HANDOFF_WORK)/liberty
	@echo "[handoff] Liberty of $(1) at $(call upper,$(2))"
	@$$(call run_layout, \
	    $$(call level_env,$(1),$$(call handoff_view_sdc,$(1))) \
	    LIB_FILES_$(call upper,$(2))="$$(call handoff_libs,$(1),$(2))" \
	    INPUT_DB=$(HANDOFF_SOURCE)/$(1)/final.odb VIEW=$(2) CORNER=$(call upper,$(2)) \
	    OUTPUT_FILE=$(HANDOFF_WORK)/liberty/$(1)_$(2).lib, \
	    flow/scripts/abstract.tcl,$(HANDOFF_WORK)/logs/liberty_$(1)_$(2).log)
	@rm -f $(HANDOFF_WORK)/liberty/$(1)_$(2).spef
	@cp $(HANDOFF_WORK)/liberty/$(1)_$(2).lib $$@
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_liberty,$(level),$(corner)))))

# ----------------------------------------------------------------------------
# LEF abstracts
# ----------------------------------------------------------------------------

# The partition's is the routed view that the top was built against. The
# top's is written as a block in the same way.
$(HANDOFF_WORK)/stamps/lef_prd_corr.stamp: $(HANDOFF_SOURCE)/prd_corr/views/prd_corr.lef FORCE
	$(call stamp_files,$@,$(HANDOFF_SOURCE)/prd_corr/views/prd_corr.lef)

$(HANDOFF_BUILD)/prd_corr/prd_corr.lef: $(HANDOFF_WORK)/stamps/lef_prd_corr.stamp
	@$(call traced,$(HANDOFF_SOURCE)/prd_corr/stamps/views_lef.stamp=$(HANDOFF_SOURCE)/prd_corr/final.odb)
	@mkdir -p $(@D) && cp $(HANDOFF_SOURCE)/prd_corr/views/prd_corr.lef $@

$(HANDOFF_WORK)/stamps/lef_corinna_prd.stamp: $(HANDOFF_SOURCE)/corinna_prd/final.odb FORCE
	$(call stamp_files,$@,$(HANDOFF_SOURCE)/corinna_prd/final.odb flow/scripts/abstract.tcl \
	    flow/scripts/load.tcl tools/flow.mk,--var "tool=$(LAYOUT_VERSION)")

$(HANDOFF_BUILD)/corinna_prd/corinna_prd.lef: $(HANDOFF_WORK)/stamps/lef_corinna_prd.stamp \
                                              $(HANDOFF_WORK)/view_constraints/files.txt $(call handoff_views_corinna_prd,ss)
	@mkdir -p $(@D)
	@echo "[handoff] LEF of corinna_prd"
	@$(call run_layout, \
	    $(call level_env,corinna_prd,$(call handoff_view_sdc,corinna_prd)) \
	    LIB_FILES_SS="$(call handoff_libs,corinna_prd,ss)" INPUT_DB=$(HANDOFF_SOURCE)/corinna_prd/final.odb \
	    VIEW=lef OUTPUT_FILE=$@, \
	    flow/scripts/abstract.tcl,$(HANDOFF_WORK)/logs/lef_corinna_prd.log)

# ----------------------------------------------------------------------------
# GDS, netlists and parasitics
# ----------------------------------------------------------------------------

# The merged GDS of each level is the route's own, the top's with the four
# partitions in it. The SRAMs have no layout in the kit and stay empty cells.
# The netlist without supply pins and the SPEF are those of the flat timing
# run, taken from each level's final database in one session. The kit has
# one set of extraction rules, so the SPEF serves every corner.
# $(call handoff_copies,level)
define handoff_copies
$(HANDOFF_WORK)/stamps/gds_$(1).stamp: $(HANDOFF_SOURCE)/$(1)/final.gds FORCE
	$$(call stamp_files,$$@,$(HANDOFF_SOURCE)/$(1)/final.gds)

$(HANDOFF_BUILD)/$(1)/$(1).gds: $(HANDOFF_WORK)/stamps/gds_$(1).stamp
	@$$(call traced,$(HANDOFF_SOURCE)/$(1)/stamps/gds.stamp=$(HANDOFF_SOURCE)/$(1)/final.def)
	@mkdir -p $$(@D) && cp $(HANDOFF_SOURCE)/$(1)/final.gds $$@

$(HANDOFF_WORK)/stamps/timing_inputs_$(1).stamp: $(HANDOFF_TIMING)/$(1)/final.v FORCE
	$$(call stamp_files,$$@,$(HANDOFF_TIMING)/$(1)/final.v $(HANDOFF_TIMING)/$(1)/final.spef)

$(HANDOFF_BUILD)/$(1)/$(1).v: $(HANDOFF_WORK)/stamps/timing_inputs_$(1).stamp
	@$$(call traced,$(HANDOFF_TIMING)/stamps/inputs_$(1).stamp=$(HANDOFF_SOURCE)/$(1)/final.odb)
	@mkdir -p $$(@D) && cp $(HANDOFF_TIMING)/$(1)/final.v $$@

$(HANDOFF_BUILD)/$(1)/$(1).spef: $(HANDOFF_WORK)/stamps/timing_inputs_$(1).stamp
	@$$(call traced,$(HANDOFF_TIMING)/stamps/inputs_$(1).stamp=$(HANDOFF_SOURCE)/$(1)/final.odb)
	@mkdir -p $$(@D) && cp $(HANDOFF_TIMING)/$(1)/final.spef $$@

$(HANDOFF_WORK)/stamps/power_netlist_$(1).stamp: $(HANDOFF_SOURCE)/$(1)/final.odb FORCE
	$$(call stamp_files,$$@,$(HANDOFF_SOURCE)/$(1)/final.odb flow/scripts/handoff_netlist.tcl tools/handoff.mk, \
	    --var "tool=$$(LAYOUT_VERSION)")

$(HANDOFF_BUILD)/$(1)/$(1).pg.v: $(HANDOFF_WORK)/stamps/power_netlist_$(1).stamp
	@mkdir -p $$(@D)
	@echo "[handoff] netlist of $(1) with supply pins"
	@$$(call run_handoff,INPUT_DB=$(HANDOFF_SOURCE)/$(1)/final.odb OUTPUT_NETLIST=$$@, \
	    flow/scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/logs/power_netlist_$(1).log)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level))))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timer applies each mode's constraints to the routed level at one
# corner and writes them out. The clock arrivals that the port budgets count
# from differ by corner, so each corner has a file of its own. The plain file
# is timed again in a session of its own, and every port must keep its
# slack.
# $(call handoff_sdc,level,mode,corner)
define handoff_sdc
$(HANDOFF_WORK)/stamps/sdc_$(1)_$(2)_$(3).stamp: $(HANDOFF_SOURCE)/$(1)/final.odb $(HANDOFF_BUILD)/$(1)/$(1).spef \
        $(call handoff_views_$(1),$(3)) FORCE
	$$(call stamp_files,$$@,$(HANDOFF_SOURCE)/$(1)/final.odb $(HANDOFF_BUILD)/$(1)/$(1).spef \
	    flow/scripts/handoff_sdc.tcl scripts/handoff_sdc.py tools/handoff.mk $$(SDC_INPUTS_$(1)) $$(TIMING_HELPER) \
	    $(call handoff_views_$(1),$(3)),--var "tool=$$(LAYOUT_VERSION)" --var "libs=$$(call handoff_libs,$(1),$(3))")

$(HANDOFF_BUILD)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/stamps/sdc_$(1)_$(2)_$(3).stamp
	@mkdir -p $$(@D) $(HANDOFF_WORK)/sdc
	@echo "[handoff] constraints of $(1), $(2) at $(call upper,$(3))"
	@$$(call run_handoff, \
	    INPUT_DB=$(HANDOFF_SOURCE)/$(1)/final.odb SPEF_FILE=$(HANDOFF_BUILD)/$(1)/$(1).spef \
	    LIB_FILES="$$(call handoff_libs,$(1),$(3))" SDC_FILE=$$(SDC_$(call upper,$(2))_$(1)) \
	    OUTPUT_SDC=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).raw.sdc \
	    OUTPUT_ARRIVALS=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).arrivals \
	    OUTPUT_PORTS=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).ports, \
	    flow/scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(3).log)
	@$$(PYTHON) scripts/handoff_sdc.py resolve $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).raw.sdc \
	    --arrivals $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).arrivals --ports $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).ports \
	    --source $$(SDC_$(call upper,$(2))_$(1)) --level $(1) --mode $(2) --corner $(call upper,$(3)) \
	    --output $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc
	@$$(call run_handoff, \
	    INPUT_DB=$(HANDOFF_SOURCE)/$(1)/final.odb SPEF_FILE=$(HANDOFF_BUILD)/$(1)/$(1).spef \
	    LIB_FILES="$$(call handoff_libs,$(1),$(3))" SDC_FILE=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc \
	    OUTPUT_SDC= OUTPUT_PORTS=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).plain.ports, \
	    flow/scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(3)_plain.log)
	@$$(PYTHON) scripts/handoff_sdc.py compare $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).ports \
	    $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).plain.ports --tolerance $(HANDOFF_SLACK_TOLERANCE)
	@cp $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# Both levels' pins come from their routed databases, and every placed
# partition in the top is held to the partition's pin order for its
# orientation.
HANDOFF_PIN_FILES = $(addprefix $(HANDOFF_BUILD)/pins/,prd_corr_pins.tsv prd_corr_placed.tsv corinna_prd_pins.tsv)

$(HANDOFF_WORK)/stamps/pins.stamp: $(foreach level,$(LEVELS),$(HANDOFF_SOURCE)/$(level)/final.odb) FORCE
	$(call stamp_files,$@,$(foreach level,$(LEVELS),$(HANDOFF_SOURCE)/$(level)/final.odb) \
	    flow/scripts/handoff_pins.tcl scripts/handoff_pins.py tools/handoff.mk,--var "tool=$(LAYOUT_VERSION)")

$(HANDOFF_PIN_FILES) &: $(HANDOFF_WORK)/stamps/pins.stamp
	@mkdir -p $(HANDOFF_WORK)/pins
	@echo "[handoff] pin order"
	@$(foreach level,$(LEVELS),$(call run_handoff, \
	    INPUT_DB=$(HANDOFF_SOURCE)/$(level)/final.odb OUTPUT_FILE=$(HANDOFF_WORK)/pins/$(level).txt \
	    BLOCK_MASTERS="$(if $(filter corinna_prd,$(level)),prd_corr)", \
	    flow/scripts/handoff_pins.tcl,$(HANDOFF_WORK)/logs/pins_$(level).log) &&) true
	@$(PYTHON) scripts/handoff_pins.py --partition $(HANDOFF_WORK)/pins/prd_corr.txt \
	    --top $(HANDOFF_WORK)/pins/corinna_prd.txt --output $(HANDOFF_BUILD)/pins \
	    | tee $(HANDOFF_WORK)/logs/pins.log

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The island table and the list of spares come from the final DEFs of the
# levels that HANDOFF_SPARE_LEVELS names. A hand-off of levels without
# spare islands names none.
HANDOFF_SPARE_LEVELS ?= $(LEVELS)
HANDOFF_SPARE_DEFS    = $(foreach level,$(HANDOFF_SPARE_LEVELS),$(HANDOFF_SOURCE)/$(level)/final.def)
HANDOFF_SPARE_FILES   = $(if $(HANDOFF_SPARE_LEVELS), \
                            $(addprefix $(HANDOFF_BUILD)/spares/,spare_cells.csv spare_islands.rst))

$(HANDOFF_WORK)/stamps/spares.stamp: $(HANDOFF_SPARE_DEFS) FORCE
	$(call stamp_files,$@,$(HANDOFF_SPARE_DEFS) scripts/spare_list.py scripts/check_spares.py scripts/check_floorplan.py)

$(HANDOFF_SPARE_FILES) &: $(HANDOFF_WORK)/stamps/spares.stamp
	@mkdir -p $(HANDOFF_BUILD)/spares
	@echo "[handoff] spare cells"
	@$(PYTHON) scripts/spare_list.py \
	    $(foreach level,$(HANDOFF_SPARE_LEVELS),--def $(level)=$(HANDOFF_SOURCE)/$(level)/final.def) \
	    --table $(HANDOFF_BUILD)/spares/spare_islands.rst --csv $(HANDOFF_BUILD)/spares/spare_cells.csv \
	    > $(HANDOFF_WORK)/logs/spares.log

# A metal-only ECO's hand-off also carries its list of used spares, named
# by HANDOFF_USED_SPARES.
HANDOFF_USED_SPARES ?=
HANDOFF_USED_FILE    = $(if $(HANDOFF_USED_SPARES),$(HANDOFF_BUILD)/spares/used_spares.tsv)

$(HANDOFF_BUILD)/spares/used_spares.tsv: $(HANDOFF_USED_SPARES)
	@mkdir -p $(@D)
	@cp $< $@

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The flat sessions time the assembled design from the hand-off netlists
# and SPEF, write the reports of the flat timing run and add the worst paths
# of each group.
HANDOFF_NETLISTS = $(foreach level,$(LEVELS),$(HANDOFF_BUILD)/$(level)/$(level).v $(HANDOFF_BUILD)/$(level)/$(level).spef)

# $(call handoff_timing,session)
define handoff_timing
$(HANDOFF_WORK)/stamps/timing_$(1).stamp: $(HANDOFF_NETLISTS) FORCE
	$$(call stamp_files,$$@,$(HANDOFF_NETLISTS) flow/scripts/flat_timing.tcl flow/scripts/handoff_timing.tcl \
	    tools/timing.mk $$(SDC_INPUTS_$$(TIMING_TOP)) $$(TIMING_HELPER), \
	    --var "tool=$$(TIMING_VERSION)" --var "paths=$$(TIMING_PATHS) $(HANDOFF_PATHS)" \
	    --var "libs=$$(call lib_files,$$(call session_corner,$(1))) $$(MACRO_LIBS)" \
	    --var "groups=$(HANDOFF_PUSCH_PORTS) $(HANDOFF_PUSCH_CELLS) $(HANDOFF_RESET_PORTS) $(HANDOFF_RESET_CELLS)")

$(HANDOFF_BUILD)/timing/$(1)/groups.rpt: $(HANDOFF_WORK)/stamps/timing_$(1).stamp
	@mkdir -p $$(@D)
	@echo "[handoff] flat timing $(1)"
	@$$(call run_timing, \
	    TIMING_MODE=$$(call session_mode,$(1)) TIMING_CORNER=$$(call session_corner,$(1)) \
	    LIB_FILES="$$(call lib_files,$$(call session_corner,$(1))) $$(MACRO_LIBS)" \
	    TOP=$$(TIMING_TOP) TOP_NETLIST=$(HANDOFF_BUILD)/corinna_prd/corinna_prd.v \
	    TOP_SPEF=$(HANDOFF_BUILD)/corinna_prd/corinna_prd.spef \
	    PARTITION_NETLIST=$(HANDOFF_BUILD)/prd_corr/prd_corr.v \
	    PARTITION_SPEF=$(HANDOFF_BUILD)/prd_corr/prd_corr.spef \
	    SDC_FILE=flow/constraints/$$(TIMING_TOP).$$(call session_mode,$(1)).sdc \
	    BUDGET_FILE=flow/budget/$$(TIMING_TOP)_budget.tcl \
	    REPORTS_DIR=$$(@D) PATH_COUNT=$$(TIMING_PATHS) GROUP_PATH_COUNT=$(HANDOFF_PATHS) \
	    PUSCH_PORTS="$(HANDOFF_PUSCH_PORTS)" PUSCH_CELLS="$(HANDOFF_PUSCH_CELLS)" \
	    RESET_PORTS="$(HANDOFF_RESET_PORTS)" RESET_CELLS="$(HANDOFF_RESET_CELLS)", \
	    flow/scripts/handoff_timing.tcl,$(HANDOFF_WORK)/logs/timing_$(1).log)
endef

$(foreach session,$(HANDOFF_SESSIONS),$(eval $(call handoff_timing,$(session))))

HANDOFF_GROUPS = $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_BUILD)/timing/$(session)/groups.rpt)

$(HANDOFF_BUILD)/timing/port_budget.rpt: $(HANDOFF_GROUPS) scripts/port_budget_report.py
	@$(PYTHON) scripts/port_budget_report.py --output $@ \
	    $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_BUILD)/timing/$(session)/port_paths.txt)

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budget file takes the flat slack from the flat timing run, whose path
# records must be those of the hand-off's own sessions, or that run was not
# made from these netlists.
HANDOFF_FLAT_PATHS = $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_TIMING)/flat/$(session)/port_paths.txt)

$(HANDOFF_WORK)/stamps/budget.stamp: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_TIMING)/flat/$(session)/summary.rpt) \
                                     $(HANDOFF_GROUPS) FORCE
	$(call stamp_files,$@,$(HANDOFF_FLAT_PATHS) $(HANDOFF_GROUPS) flow/budget/prd_corr_budget.csv \
	    scripts/handoff_budget.py scripts/budget.py scripts/port_budget_report.py)

$(HANDOFF_BUILD)/budget/prd_corr_budget.tsv: $(HANDOFF_WORK)/stamps/budget.stamp
	@for session in $(HANDOFF_SESSIONS); do \
	    cmp -s $(HANDOFF_TIMING)/flat/$$session/port_paths.txt $(HANDOFF_BUILD)/timing/$$session/port_paths.txt || \
	        { echo "$(HANDOFF_TIMING)/flat/$$session differs from the hand-off's own flat session:" \
	               "run make timing on these levels"; exit 1; }; \
	done
	@$(PYTHON) scripts/handoff_budget.py $(HANDOFF_FLAT_PATHS) --output $@

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Any hand-off folder can be read back, the one just built by default. Only
# that one is built first.
HANDOFF_CHECK_DIR  ?= $(HANDOFF_BUILD)
READBACK_DIR        = $(HANDOFF_CHECK_DIR)/work/readback
KIT_LEFS            = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# $(call handoff_views,folder)
handoff_views = $(foreach level,$(LEVELS),$(addprefix $(1)/$(level)/$(level), .gds .lef .v .pg.v .spef \
                    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
                        $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc))))
HANDOFF_FILES = $(call handoff_views,$(HANDOFF_BUILD)) $(HANDOFF_PIN_FILES) $(HANDOFF_SPARE_FILES) $(HANDOFF_USED_FILE) \
                $(HANDOFF_BUILD)/budget/prd_corr_budget.tsv $(HANDOFF_BUILD)/timing/port_budget.rpt $(HANDOFF_GROUPS)

HANDOFF_CHECKED = $(if $(filter $(HANDOFF_CHECK_DIR),$(HANDOFF_BUILD)),$(HANDOFF_FILES))

READBACK_SESSIONS = lef liberty $(foreach level,$(LEVELS),power_$(level) \
                        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing_$(level)_$(mode)_$(corner))))

$(HANDOFF_CHECK_DIR)/work/stamps/readback.stamp: $(HANDOFF_CHECKED) FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $(wildcard $(call handoff_views,$(HANDOFF_CHECK_DIR))) \
	    flow/scripts/handoff_readback.tcl tools/handoff.mk --var "tools=$(READBACK_VERSION)" \
	    --var "libs=$(foreach corner,$(HANDOFF_CORNERS),$(call lib_files,$(call upper,$(corner))))"

# $(call readback_session,session,tool,environment)
define readback_session
$(READBACK_DIR)/$(1).txt: $(HANDOFF_CHECK_DIR)/work/stamps/readback.stamp
	@mkdir -p $$(@D) && rm -f $$@
	@echo "[handoff] read-back $(1)"
	@$$(call run_readback,$(2),SESSION=$(1) RESULTS_FILE=$$@ $(3),$(READBACK_DIR)/$(1).log)
endef

readback_dir = $(HANDOFF_CHECK_DIR)/$(1)/$(1)

$(eval $(call readback_session,lef,LAYOUT,READBACK_KIND=lef KIT_LEFS="$(KIT_LEFS)" NETLIST= \
    VIEW_LEFS="$(foreach level,$(LEVELS),$(call readback_dir,$(level)).lef)"))

$(eval $(call readback_session,liberty,TIMER,READBACK_KIND=liberty \
    VIEW_LIBS="$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call readback_dir,$(level))_$(corner).lib))"))

$(foreach level,$(LEVELS),$(eval $(call readback_session,power_$(level),LAYOUT,READBACK_KIND=lef \
    KIT_LEFS="$(KIT_LEFS) $(if $(filter corinna_prd,$(level)),$(call readback_dir,prd_corr).lef)" VIEW_LEFS= \
    NETLIST=$(call readback_dir,$(level)).pg.v TOP=$(level))))

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call readback_session,timing_$(level)_$(mode)_$(corner),TIMER,READBACK_KIND=timing \
        KIT_LIBS="$(call lib_files,$(call upper,$(corner))) $(MACRO_LIBS) \
                  $(if $(filter corinna_prd,$(level)),$(call readback_dir,prd_corr)_$(corner).lib)" \
        NETLIST=$(call readback_dir,$(level)).v TOP=$(level) SPEF_FILE=$(call readback_dir,$(level)).spef \
        SDC_FILE=$(call readback_dir,$(level))_$(mode)_$(corner).sdc)))))

# The report is copied into the folder only when every check passes, and
# the checker's own list stays in the work folder either way.
$(HANDOFF_CHECK_DIR)/readback.rpt: $(foreach session,$(READBACK_SESSIONS),$(READBACK_DIR)/$(session).txt) \
                                   $(HANDOFF_CHECKED) scripts/check_handoff.py
	@$(PYTHON) scripts/check_handoff.py $(HANDOFF_CHECK_DIR) \
	    --results $(foreach session,$(READBACK_SESSIONS),$(READBACK_DIR)/$(session).txt) \
	    $(foreach level,$(LEVELS),--level $(level)) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	    --sessions $(HANDOFF_SESSIONS) $(foreach message,$(READBACK_ALLOWED),--allow $(message)) \
	    --gds --block corinna_prd:prd_corr:4 $(foreach cell,$(GDS_EMPTY),--empty $(cell)) \
	    --output $(READBACK_DIR)/verdicts.txt
	@cp $(READBACK_DIR)/verdicts.txt $@

# ----------------------------------------------------------------------------
# Manifest and targets
# ----------------------------------------------------------------------------

$(HANDOFF_BUILD)/MANIFEST.tsv: $(HANDOFF_BUILD)/readback.rpt FORCE
	@[ -n "$(HANDOFF_RUN)" ] || { echo "name the run that built the levels: make handoff HANDOFF_RUN=rN (see the README)"; exit 1; }
	@$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_BUILD) --run $(HANDOFF_RUN) \
	    $(foreach level,$(LEVELS),--level $(level)) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	    $(foreach level,$(LEVELS),--source $(level)=$(HANDOFF_SOURCE)/$(level)/final.odb)

handoff: $(HANDOFF_BUILD)/MANIFEST.tsv
	@$(PYTHON) scripts/handoff_excerpt.py $(HANDOFF_BUILD) --part summary

handoff-check: $(HANDOFF_CHECK_DIR)/readback.rpt
	@tail -n 1 $<

handoff-excerpt:
	@$(PYTHON) scripts/handoff_excerpt.py $(HANDOFF_BUILD)
