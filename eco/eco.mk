# ============================================================================
# eco.mk    PRACH floor ECO on the routed top of release 1.1
# ============================================================================

.PHONY: eco eco-layout eco-tree eco-synth eco-netlist eco-route eco-except eco-except-check eco-design eco-equiv eco-register-fault FORCE

ECO_DIR      = $(BUILD)/eco
ECO_TREE     = $(ECO_DIR)/tree
ECO_BUILD    = $(abspath $(ECO_DIR)/build)
ECO_PATCHES  = $(sort $(wildcard eco/patches/*.patch))

# The release's own files that the patched copy builds from
ECO_TREE_PARTS = Makefile design.json designs rtl tb tests model flow tools scripts
ECO_TREE_FILES = $(shell find $(ECO_TREE_PARTS) -type f -not -path '*/__pycache__/*' | sort)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(ECO_DIR)/stamps/tree.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_TREE_FILES) $(ECO_PATCHES)

$(ECO_TREE)/.patched: $(ECO_DIR)/stamps/tree.stamp
	@echo "[eco] patched copy"
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@tar cf - $(ECO_TREE_FILES) | tar xf - -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
	     patch -p1 -d $(ECO_TREE) --no-backup-if-mismatch --forward -s < $$patch \
	         || { echo "eco: $$patch does not apply"; exit 1; }; \
	 done
	@touch $@

eco-tree: $(ECO_TREE)/.patched

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The copy's own Makefile runs the release's synthesis script on the patched
# RTL, into a build folder of its own.
$(ECO_BUILD)/corinna_prd/synth.v: $(ECO_TREE)/.patched FORCE
	@$(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(ECO_BUILD) $@

eco-synth: $(ECO_BUILD)/corinna_prd/synth.v

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

# The released top's routed database is the start. Its netlist is written
# again from it, because the stage netlists of the build folder may be older.
ECO_START      = $(BUILD)/corinna_prd/final.odb
ECO_TOP        = $(ECO_DIR)/levels/corinna_prd
ECO_SETTINGS   = eco/settings.tcl
ECO_PACKAGES   = rtl/corinna_prd/corinna_prd_pkg.sv
ECO_LIBERTY    = $(call lib_files,SS) $(MACRO_LIBS) $(ROUTED_VIEWS)/prd_corr_ss.lib

# The release's own results are inputs by content only, so that the ECO's
# targets never rebuild the release: make eco builds it first.
$(ECO_DIR)/stamps/start.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_START) flow/scripts/write_netlist.tcl --var "tool=$(LAYOUT_VERSION)"

$(ECO_DIR)/start/final.v: $(ECO_DIR)/stamps/start.stamp
	@mkdir -p $(@D)
	@echo "[eco] start netlist"
	@$(call run_layout, \
	    SETTINGS=flow/settings/corinna_prd.tcl INPUT_DB=$(ECO_START) OUTPUT_NETLIST=$@ \
	    EQUIV_NETLIST=$(@D)/equiv.v REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)", \
	    flow/scripts/write_netlist.tcl,$(@D)/write_netlist.log)

$(ECO_DIR)/stamps/patch.stamp: $(ECO_DIR)/start/final.v $(ECO_BUILD)/corinna_prd/synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_DIR)/start/final.v $(BUILD)/corinna_prd/synth.v \
	    $(ECO_BUILD)/corinna_prd/synth.v eco/scripts/eco_patch.py $(ECO_LIBERTY) \
	    $(ECO_PACKAGES) $(addprefix $(ECO_TREE)/,$(ECO_PACKAGES))

# The patch stops where a start register changes its name or RTL bit.
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/stamps/patch.stamp
	@echo "[eco] netlist patch"
	@$(PYTHON) eco/scripts/eco_patch.py --start $(ECO_DIR)/start/final.v \
	    --release $(BUILD)/corinna_prd/synth.v --patched $(ECO_BUILD)/corinna_prd/synth.v \
	    $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	    $(foreach package,$(ECO_PACKAGES),--old-package $(package) --new-package $(ECO_TREE)/$(package)) \
	    --output $@ --report $(ECO_DIR)/patch.rpt --except-output $(ECO_DIR)/except.toml \
	    > $(ECO_DIR)/patch.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/patch.log; exit 1; }

eco-netlist: $(ECO_DIR)/patch.tcl
	@head -n 8 $(ECO_DIR)/patch.rpt

# The removed gates stand in the ECO's sign-off configuration as frozen
# exceptions, from a committed copy that must match the patch.
ECO_EXCEPT = signoff/corinna_prd_eco.except.toml

eco-except: $(ECO_DIR)/patch.tcl
	@cp $(ECO_DIR)/except.toml $(ECO_EXCEPT)

eco-except-check: $(ECO_DIR)/patch.tcl
	@cmp -s $(ECO_DIR)/except.toml $(ECO_EXCEPT) || \
	    { echo "$(ECO_EXCEPT) differs from the patch's removed gates: make eco-except"; exit 1; }
	@echo "$(ECO_EXCEPT) lists the $$(grep -c '^    "' $(ECO_EXCEPT)) removed gates"

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

ECO_ENV = SETTINGS=$(ECO_SETTINGS) REPORTS_DIR=$(ECO_TOP)/reports $(ECO_TOOL_ENV) \
          REPAIR_TOOL_OPTIONS="$(REPAIR_TOOL_OPTIONS_corinna_prd)" PARTITION_VIEWS=$(ROUTED_VIEWS) \
          MACRO_LEFS="$(MACRO_LEFS) $(LEFS_corinna_prd)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
          LIB_FILES_SS="$(call lib_files,SS) $(MACRO_LIBS) $(call route_libs_corinna_prd,ss)" \
          LIB_FILES_FF="$(call lib_files,FF) $(MACRO_LIBS) $(call route_libs_corinna_prd,ff)" \
          LIB_FILES_TT="$(call lib_files,TT) $(MACRO_LIBS) $(call route_libs_corinna_prd,tt)"

ECO_STAGE_INPUTS = $(ECO_SETTINGS) flow/settings/corinna_prd.tcl flow/scripts/scan_rules.tcl \
                   flow/scripts/corners.tcl $(SDC_INPUTS_corinna_prd) $(ROUTE_INPUTS_corinna_prd) tools/route.mk \
                   tools/eco_hooks.tcl

# $(call eco_stage,script,input,output,extra inputs,extra environment)
define eco_stage
$(ECO_DIR)/stamps/$(1).stamp: $(filter $(ECO_DIR)/%,$(2) $(4)) FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $(2) eco/flow/$(1).tcl $(4) $$(ECO_STAGE_INPUTS) \
	    --var "tool=$$(LAYOUT_VERSION)"

$(3): $(ECO_DIR)/stamps/$(1).stamp
	@mkdir -p $$(ECO_TOP)/logs $$(ECO_TOP)/reports $$(ECO_TOP)/stages
	@echo "[eco] $(1)"
	@start=$$$$(date +%s); $$(call run_route, \
	    $$(ECO_ENV) SDC_FILE=$$(SDC_LAYOUT_corinna_prd) INPUT_DB=$(2) OUTPUT_DB=$$@ $(5), \
	    eco/flow/$(1).tcl,$$(ECO_TOP)/logs/$(1).log); \
	 echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $$(ECO_TOP)/logs/times.log
endef

$(eval $(call eco_stage,netlist,$(ECO_START),$(ECO_TOP)/stages/1_netlist.odb, \
    $(ECO_DIR)/patch.tcl $(BUILD)/corinna_prd/reports/scan_chains.rpt, \
    ECO_PATCH=$(ECO_DIR)/patch.tcl SCAN_REPORT=$(BUILD)/corinna_prd/reports/scan_chains.rpt))

$(ECO_TOP)/reports/scan_chains.rpt: $(ECO_TOP)/stages/1_netlist.odb eco/scripts/eco_chains.py
	@$(PYTHON) eco/scripts/eco_chains.py --report $(BUILD)/corinna_prd/reports/scan_chains.rpt \
	    --insertions $(ECO_TOP)/reports/eco_insertions.txt --output $@

ECO_COMMON = eco/flow/common.tcl $(ECO_TOP)/reports/eco_start_cells.txt
ECO_CELLS  = START_CELLS=$(ECO_TOP)/reports/eco_start_cells.txt

$(ECO_TOP)/reports/eco_start_cells.txt: $(ECO_TOP)/stages/1_netlist.odb

$(eval $(call eco_stage,repair,$(ECO_TOP)/stages/1_netlist.odb,$(ECO_TOP)/stages/2_repair.odb, \
    $(ECO_COMMON),$(ECO_CELLS)))
$(eval $(call eco_stage,route,$(ECO_TOP)/stages/2_repair.odb,$(ECO_TOP)/stages/3_route.odb, \
    $(ECO_COMMON),$(ECO_CELLS)))
$(eval $(call eco_stage,check,$(ECO_TOP)/stages/3_route.odb,$(ECO_TOP)/stages/4_check.odb, \
    $(ECO_COMMON),$(ECO_CELLS)))

# Fill and the final checks are the release's own stages.
ECO_FINISH_ENV = $(ECO_ENV) SDC_FILE=$(SDC_LAYOUT_corinna_prd)

$(ECO_DIR)/stamps/fill.stamp: $(ECO_TOP)/stages/4_check.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/scripts/fill.tcl $(ECO_SETTINGS) flow/settings/corinna_prd.tcl \
	    --var "tool=$(LAYOUT_VERSION)"

$(ECO_TOP)/stages/5_fill.odb: $(ECO_DIR)/stamps/fill.stamp
	@echo "[eco] fill"
	@$(call run_route,$(ECO_FINISH_ENV) INPUT_DB=$(ECO_TOP)/stages/4_check.odb OUTPUT_DB=$@, \
	    flow/scripts/fill.tcl,$(ECO_TOP)/logs/fill.log)

$(ECO_DIR)/stamps/finish.stamp: $(ECO_TOP)/stages/5_fill.odb $(ECO_TOP)/reports/scan_chains.rpt FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(ECO_TOP)/reports/scan_chains.rpt flow/scripts/finish.tcl \
	    $(ECO_SETTINGS) flow/settings/corinna_prd.tcl --var "tool=$(LAYOUT_VERSION)"

$(ECO_TOP)/final.odb: $(ECO_DIR)/stamps/finish.stamp
	@echo "[eco] finish"
	@$(call run_route,$(ECO_FINISH_ENV) INPUT_DB=$(ECO_TOP)/stages/5_fill.odb OUTPUT_DB=$@, \
	    flow/scripts/finish.tcl,$(ECO_TOP)/logs/finish.log)

$(ECO_TOP)/final.def: $(ECO_TOP)/final.odb
	@$(call run_layout,INPUT_DB=$< OUTPUT_DEF=$@,flow/scripts/write_def.tcl,$(ECO_TOP)/logs/final_def.log)

# The GDS's stamp lets the hand-off trace it to its DEF.
$(ECO_TOP)/stamps/gds.stamp: $(ECO_TOP)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_TOP)/final.def scripts/merge_gds.py tools/route.mk \
	    $(GDS_BLOCKS_corinna_prd) $(GDS_TECH) $(GDS_CELLS) $(LEFS_corinna_prd) --var "tool=$(GDS_VERSION)"

$(ECO_TOP)/final.gds: $(ECO_TOP)/stamps/gds.stamp
	@echo "[eco] gds"
	@$(call run_gds, \
	    --def $(ECO_TOP)/final.def --top corinna_prd --output $@ --tech $(GDS_TECH) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LEFS_corinna_prd),--lef $(lef)) \
	    $(foreach gds,$(GDS_CELLS) $(GDS_BLOCKS_corinna_prd),--gds $(gds)) \
	    $(foreach cell,$(GDS_EMPTY),--empty $(cell)), \
	    $(ECO_TOP)/logs/gds.log)

$(ECO_TOP)/final.png: $(ECO_TOP)/final.def flow/scripts/image.tcl
	@$(call run_view, \
	    MACRO_LEFS="$(MACRO_LEFS) $(LEFS_corinna_prd)" DEF_FILE=$< IMAGE_FILE=$@, \
	    flow/scripts/image.tcl,$(ECO_TOP)/logs/final_image.log)

# The final stage reports of the release, in each mode
$(ECO_TOP)/reports/final_metrics.rpt: $(ECO_TOP)/final.odb flow/scripts/route_report.tcl
	@$(call run_layout,$(ECO_ENV) SDC_FILE=$(SDC_FUNC_corinna_prd) INPUT_DB=$< \
	    STAGE=final MODE=func PARASITICS=extracted,flow/scripts/route_report.tcl,$(ECO_TOP)/logs/report_final.log)

$(ECO_TOP)/reports/final_shift_metrics.rpt: $(ECO_TOP)/final.odb flow/scripts/route_report.tcl
	@$(call run_layout,$(ECO_ENV) SDC_FILE=$(SDC_SHIFT_corinna_prd) INPUT_DB=$< \
	    STAGE=final MODE=shift PARASITICS=extracted,flow/scripts/route_report.tcl,$(ECO_TOP)/logs/report_final_shift.log)

# The partition of the ECO's levels is the release's own.
$(ECO_DIR)/levels/prd_corr:
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(BUILD)/prd_corr) $@

ECO_RESULTS = $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO_TOP)/final.png \
              $(ECO_TOP)/reports/final_metrics.rpt $(ECO_TOP)/reports/final_shift_metrics.rpt \
              $(ECO_DIR)/levels/prd_corr

eco-route: $(ECO_TOP)/stages/4_check.odb
	@cat $(ECO_TOP)/reports/eco_check.rpt

eco-layout: $(ECO_RESULTS)

eco:
	@$(MAKE) --no-print-directory route
	@$(MAKE) --no-print-directory eco-layout
	@cat $(ECO_TOP)/reports/eco_netlist.rpt | head -n 10
	@cat $(ECO_TOP)/reports/eco_check.rpt
	@cat $(ECO_TOP)/reports/final_metrics.rpt

# ----------------------------------------------------------------------------
# Sign-off inputs
# ----------------------------------------------------------------------------

# The ECO's sign-off reads the RTL, testbench and model of the patched copy.
ECO_CASES ?= $(patsubst $(ECO_TREE)/%/,%,$(dir $(wildcard $(ECO_TREE)/tests/eco_cases/*/count.hex)))

$(ECO_DIR)/design.json: $(ECO_TREE)/.patched design.json eco/scripts/eco_design.py
	@$(PYTHON) eco/scripts/eco_design.py --design design.json --tree $(ECO_TREE) --output $@

eco-design: $(ECO_DIR)/design.json

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The ECO's netlist is proved against the patched RTL by the release's own
# proof, run in the patched copy on the ECO's database, which that copy
# must never build itself.
ECO_EQUIV_DB = $(ECO_BUILD)/corinna_prd/final.odb

eco-equiv: $(ECO_TOP)/final.odb $(ECO_BUILD)/corinna_prd/synth.v
	@ln -sfn $(abspath $(ECO_TOP)/final.odb) $(ECO_EQUIV_DB)
	@$(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(ECO_BUILD) -o $(ECO_EQUIV_DB) equiv-final-corinna_prd
	@$(call equiv_verdict,$(ECO_BUILD)/corinna_prd/equiv_final)

# ----------------------------------------------------------------------------
# Register check on a bad patch
# ----------------------------------------------------------------------------

# With prach_min declared after prach_thr, the register check of the patch
# must stop the ECO.
ECO_FAULT = $(ECO_DIR)/fault

eco-register-fault: $(ECO_TREE)/.patched $(ECO_DIR)/start/final.v
	@rm -rf $(ECO_FAULT) && mkdir -p $(ECO_FAULT)
	@cp -r $(ECO_TREE) $(ECO_FAULT)/tree
	@patch -p1 -d $(ECO_FAULT)/tree --no-backup-if-mismatch -s < eco/faults/prach_min_after_thr.patch
	@$(MAKE) --no-print-directory -C $(ECO_FAULT)/tree BUILD=$(abspath $(ECO_FAULT)/build) \
	    $(abspath $(ECO_FAULT)/build)/corinna_prd/synth.v
	@if $(PYTHON) eco/scripts/eco_patch.py --start $(ECO_DIR)/start/final.v \
	        --release $(BUILD)/corinna_prd/synth.v --patched $(ECO_FAULT)/build/corinna_prd/synth.v \
	        $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	        $(foreach package,$(ECO_PACKAGES),--old-package $(package) --new-package $(ECO_FAULT)/tree/$(package)) \
	        --output $(ECO_FAULT)/patch.tcl --report $(ECO_FAULT)/patch.rpt > $(ECO_FAULT)/patch.log 2>&1; then \
	     echo "eco: the register check passed a patch that moves prach_min"; exit 1; \
	 fi
	@grep -q "change their names or RTL bits" $(ECO_FAULT)/patch.log || \
	    { echo "eco: the patch failed on the bad patch, but not in its register check"; tail -n 5 $(ECO_FAULT)/patch.log; exit 1; }
	@grep "eco_patch:" $(ECO_FAULT)/patch.log | head -n 4
	@echo "eco: the register check stops the bad patch"

# ----------------------------------------------------------------------------
# Checks of the ECO top
# ----------------------------------------------------------------------------

# The release's own checks run on the ECO's levels, the released partition
# and the ECO top, each into a folder of its own. The checks of the RTL run
# in the patched copy.
ECO_LEVELS  = $(abspath $(ECO_DIR)/levels)
ECO_CHECKS  = $(ECO_DIR)/checks

.PHONY: eco-timing eco-clock-slew eco-scan-shift eco-reset-x eco-reset-sweep eco-slot-floor eco-model-tests eco-checks

ECO_TIMING = TIMING_SOURCE=$(ECO_LEVELS) TIMING_BUILD=$(ECO_CHECKS)/timing

.PHONY: eco-flat-timing eco-port-budget eco-slvt-share

eco-flat-timing: $(ECO_RESULTS)
	@$(MAKE) --no-print-directory timing-flat $(ECO_TIMING)

eco-port-budget: $(ECO_RESULTS)
	@$(MAKE) --no-print-directory timing-budget $(ECO_TIMING)

eco-slvt-share: $(ECO_RESULTS)
	@$(MAKE) --no-print-directory timing-slvt $(ECO_TIMING)

eco-timing: eco-flat-timing eco-port-budget eco-slvt-share

eco-clock-slew: $(ECO_RESULTS)
	@$(MAKE) --no-print-directory clock-slew SLEW_SOURCE=$(ECO_LEVELS) SLEW_BUILD=$(ECO_CHECKS)/slew

eco-scan-shift: $(ECO_RESULTS) $(ECO_TOP)/reports/scan_chains.rpt
	@$(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(ECO_CHECKS)/tb SCAN_ROUTE=$(ECO_LEVELS) scan-shift

eco-reset-x: $(ECO_TREE)/.patched
	@$(MAKE) --no-print-directory -C $(ECO_TREE) -f tools/sim.mk SIM_BUILD=$(abspath $(ECO_CHECKS))/tb reset-x

eco-reset-sweep: $(ECO_TREE)/.patched
	@$(MAKE) --no-print-directory -C $(ECO_TREE) -f tools/reset.mk RESET_BUILD=$(abspath $(ECO_CHECKS))/reset reset-sweep

eco-slot-floor: $(ECO_TREE)/.patched
	@$(MAKE) --no-print-directory -C $(ECO_TREE) -f tests/eco_bench/slot_floor.mk \
	    SLOT_BUILD=$(abspath $(ECO_CHECKS))/slot_floor slot-floor

eco-model-tests: $(ECO_TREE)/.patched
	@cd $(ECO_TREE) && $(PYTHON) -m pytest -q tests/test_model.py tests/test_model_floor.py

eco-checks: eco-except-check eco-register-fault eco-equiv eco-timing eco-clock-slew eco-scan-shift eco-bench eco-bench-netlist \
            eco-reset-x eco-reset-sweep eco-slot-floor eco-model-tests eco-release-same eco-release-fault \
            eco-floor-faults

# The floor runs of the patched copy's cases, with the plusargs of the
# ECO's second bench, from the copy's root
ECO_RUNS = edge max noise commit commit_config slot_new slot_old sweep_resets
ECO_RUN_VARS = SIM_TEST_edge=burst SIM_ARGS_edge="+case=edge +cases=eco_cases" \
               SIM_TEST_max=burst SIM_ARGS_max="+case=max +cases=eco_cases" \
               SIM_TEST_noise=burst SIM_ARGS_noise="+case=noise +cases=eco_cases" \
               SIM_TEST_commit=burst SIM_ARGS_commit="+case=commit +cases=eco_cases" \
               SIM_TEST_commit_config=config SIM_ARGS_commit_config="+case=commit +pace=1200 +cases=eco_cases" \
               SIM_TEST_slot_new=burst SIM_ARGS_slot_new="+case=slot_new +cases=eco_cases" \
               SIM_TEST_slot_old=burst SIM_ARGS_slot_old="+case=slot_old +cases=eco_cases" \
               SIM_TEST_sweep_resets=resets SIM_ARGS_sweep_resets="+case=sweep +cases=eco_cases"
ECO_SCAN = $(abspath $(ECO_CHECKS))/tb/scan

.PHONY: eco-bench eco-bench-netlist

# The release's twelve runs and the floor runs on the patched RTL
eco-bench: $(ECO_TREE)/.patched
	@$(MAKE) --no-print-directory -C $(ECO_TREE) -f tools/sim.mk SIM_BUILD=$(abspath $(ECO_CHECKS))/tb \
	    SIM_RUNS="workload prach pucch config stall resets pusch apb zones burst records closing $(ECO_RUNS)" \
	    $(ECO_RUN_VARS) bench

# The floor runs on the ECO's netlist with the released partition's
eco-bench-netlist: $(ECO_TREE)/.patched $(ECO_RESULTS)
	@$(MAKE) --no-print-directory -C $(ECO_TREE) -f tools/sim.mk SIM_BUILD=$(abspath $(ECO_CHECKS))/tb \
	    SCAN_ROUTE=$(ECO_LEVELS) SIM_NETLISTS="$(ECO_SCAN)/prd_corr/netlist.v $(ECO_SCAN)/corinna_prd/netlist.v" \
	    SIM_RUNS="$(ECO_RUNS)" $(ECO_RUN_VARS) bench-netlist

# ----------------------------------------------------------------------------
# Release 1.1's files
# ----------------------------------------------------------------------------

# The partition's layout and views and the ECO's start are release 1.1's,
# by the digests that release_1.1_files.tsv records from the release run.
# A record with one digest changed must fail.
ECO_RECORD = eco/release_1.1_files.tsv

.PHONY: eco-release-same eco-release-fault

eco-release-same:
	@$(PYTHON) eco/scripts/release_files.py --record $(ECO_RECORD) --only build \
	    --build $(BUILD) --handoff $(ECO_DIR)/handoff

eco-release-fault:
	@mkdir -p $(ECO_CHECKS)
	@awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "build/prd_corr/final.def" { $$2 = "0" substr($$2, 2) } { print }' \
	    $(ECO_RECORD) > $(ECO_CHECKS)/release_fault.tsv
	@if $(PYTHON) eco/scripts/release_files.py --record $(ECO_CHECKS)/release_fault.tsv --only build \
	        --build $(BUILD) --handoff $(ECO_DIR)/handoff > $(ECO_CHECKS)/release_fault.log 2>&1; then \
	     echo "eco: a changed digest passed"; exit 1; fi
	@grep -q 'FAIL  build/prd_corr/final.def differs from the release' $(ECO_CHECKS)/release_fault.log || \
	    { cat $(ECO_CHECKS)/release_fault.log; exit 1; }
	@echo "eco: a changed digest fails: $$(grep '^FAIL' $(ECO_CHECKS)/release_fault.log)"

# The ECO top loads each partition with the power its configuration states,
# which must not be below the partition's last whole run.
# ----------------------------------------------------------------------------
# Hand-off of release 1.2
# ----------------------------------------------------------------------------

# The release's hand-off rules build the views of the ECO's levels, and the
# partition's views, pins and budget must be release 1.1's.
ECO_HANDOFF_RUN = e1

.PHONY: eco-handoff eco-partition-power

eco-handoff: $(ECO_RESULTS)
	@$(MAKE) --no-print-directory eco-timing
	@$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(ECO_LEVELS) \
	    HANDOFF_TIMING=$(abspath $(ECO_CHECKS))/timing HANDOFF_BUILD=$(ECO_DIR)/handoff HANDOFF_RUN=$(ECO_HANDOFF_RUN)
	@$(PYTHON) eco/scripts/release_files.py --record $(ECO_RECORD) --only handoff \
	    --handoff $(ECO_DIR)/handoff --build $(BUILD)

eco-partition-power:
	@$(PYTHON) scripts/partition_power.py --config signoff/corinna_prd_eco.toml --block prd_corr \
	    --report $(BUILD)/signoff/prd_corr/report.json

# The placed ECO top, for an early sign-off run
$(ECO_TOP)/stages/1_netlist.def: $(ECO_TOP)/stages/1_netlist.odb
	@$(call run_layout,INPUT_DB=$< OUTPUT_DEF=$@,flow/scripts/write_def.tcl,$(ECO_TOP)/logs/netlist_def.log)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI runs the ECO through detailed routing, the early and the function
# checks of its configuration, and the proof of its netlist.
.PHONY: ci-eco

ECO_FIRST = lock,design,bench

ci-eco: FORCE
	$(call ci_step,eco-route,,$(MAKE) --no-print-directory eco-route eco-design $(ECO_TOP)/stages/1_netlist.def)
	$(call ci_step,eco-signoff,,signoff run signoff/corinna_prd_eco.toml --only $(ECO_FIRST) \
	    -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/corinna_prd_eco.first)
	$(call ci_step,eco-early,,signoff run signoff/corinna_prd_eco.toml --early $(ECO_TOP)/stages/1_netlist.def \
	    -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/corinna_prd_eco.early)
	$(call ci_step,eco-equiv,,$(MAKE) --no-print-directory eco-equiv)
	@$(call equiv_verdict,$(ECO_BUILD)/corinna_prd/equiv_final)

# ----------------------------------------------------------------------------
# Floor faults
# ----------------------------------------------------------------------------

# Each fault of the floor logic, planted in a copy of the patched tree, must
# fail some floor run.
ECO_FLOOR_FAULTS = floor_ignored floor_strict floor_other_epoch readback_missing
ECO_FLOOR_DIR    = $(abspath $(ECO_DIR))/floor_faults

.PHONY: eco-floor-faults $(addprefix eco-floor-fault-,$(ECO_FLOOR_FAULTS))

eco-floor-faults: $(addprefix eco-floor-fault-,$(ECO_FLOOR_FAULTS))

$(addprefix eco-floor-fault-,$(ECO_FLOOR_FAULTS)): eco-floor-fault-%: $(ECO_TREE)/.patched
	@rm -rf $(ECO_FLOOR_DIR)/$* && mkdir -p $(ECO_FLOOR_DIR)/$*
	@cp -r $(ECO_TREE) $(ECO_FLOOR_DIR)/$*/tree
	@patch -p1 -d $(ECO_FLOOR_DIR)/$*/tree --no-backup-if-mismatch -s < eco/faults/$*.patch
	@if $(MAKE) --no-print-directory -C $(ECO_FLOOR_DIR)/$*/tree -f tools/sim.mk SIM_BUILD=$(ECO_FLOOR_DIR)/$*/tb \
	        SIM_RUNS="$(ECO_RUNS)" $(ECO_RUN_VARS) bench > $(ECO_FLOOR_DIR)/$*/bench.log 2>&1; then \
	     echo "FAIL  $*: every floor run passed"; exit 1; fi
	@grep -q '^FAIL ' $(ECO_FLOOR_DIR)/$*/bench.log || \
	    { tail -n 5 $(ECO_FLOOR_DIR)/$*/bench.log; echo "FAIL  $*: the bench did not run"; exit 1; }
	@echo "PASS  $* fails $$(grep -c '^FAIL ' $(ECO_FLOOR_DIR)/$*/bench.log) of $(words $(ECO_RUNS)) floor runs, such as $$(grep -m1 '^FAIL ' $(ECO_FLOOR_DIR)/$*/bench.log | sed 's/^FAIL  [^ ]*\///')"
