# ============================================================================
# eco.mk    metal-only ECO on the routed top of release 1.3
# ============================================================================

.PHONY: eco eco-tree eco-synth eco-netlist eco-netlist-fault eco-design

ECO_DIR      = $(BUILD)/eco
ECO_TREE     = $(ECO_DIR)/tree
ECO_BUILD    = $(abspath $(ECO_DIR)/build)
ECO_PATCHES  = $(sort $(wildcard eco/patches/*.patch))

# The release's own files that the patched copy builds from
ECO_TREE_PARTS = Makefile design.json designs rtl tb tests model flow tools scripts signoff eco
ECO_TREE_FILES = $(shell find $(ECO_TREE_PARTS) -type f -not -path '*/__pycache__/*' | sort)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(ECO_DIR)/stamps/tree.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_TREE_FILES) $(ECO_PATCHES)

# The copy is made beside the old one and only the files that differ are
# then replaced, so that a run that reads the copy meanwhile sees no file
# go missing.
$(ECO_TREE)/.patched: $(ECO_DIR)/stamps/tree.stamp
	@echo "[eco] patched copy"
	@rm -rf $(ECO_TREE).new && mkdir -p $(ECO_TREE).new $(ECO_TREE)
	@tar cf - $(ECO_TREE_FILES) | tar xf - -C $(ECO_TREE).new
	@for patch in $(ECO_PATCHES); do \
	     patch -p1 -d $(ECO_TREE).new --no-backup-if-mismatch --forward -s < $$patch \
	         || { echo "eco: $$patch does not apply"; exit 1; }; \
	 done
	@rsync -a --checksum --delete --exclude /.patched --exclude /build $(ECO_TREE).new/ $(ECO_TREE)/
	@rm -rf $(ECO_TREE).new
	@touch $@

eco-tree: $(ECO_TREE)/.patched

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The copy's own Makefile runs the release's synthesis script on the patched
# RTL, into a build folder of its own. The result is the reference of the
# ECO's equivalence, never a netlist that is placed.
$(ECO_BUILD)/corinna_prd/synth.v: $(ECO_TREE)/.patched FORCE
	@$(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(ECO_BUILD) $@

eco-synth: $(ECO_BUILD)/corinna_prd/synth.v

# ----------------------------------------------------------------------------
# Spare-cell netlist
# ----------------------------------------------------------------------------

# The released top's routed netlist and DEF are the start. The patch
# netlist is bound to its nets, proved on random patterns against the
# patched synthesis, and each cell is given a free spare near its nets.
ECO_START      = $(BUILD)/corinna_prd/final.odb
ECO_START_V    = $(BUILD)/corinna_prd/final.v
ECO_START_DEF  = $(BUILD)/corinna_prd/final.def
ECO_CONFIG     = eco/patch/copy_done.toml
ECO_LIBERTY    = $(call lib_files,SS) $(MACRO_LIBS) $(ROUTED_VIEWS)/prd_corr_ss.lib
ECO_LEFS       = $(CELL_LEFS) $(MACRO_LEFS) $(ROUTED_VIEWS)/prd_corr.lef

# The release's own results are inputs by content only, so that no ECO
# target rebuilds the release: make eco builds it first.
$(ECO_DIR)/stamps/patch.stamp: $(ECO_BUILD)/corinna_prd/synth.v $(ECO_START_V) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_START_V) $(ECO_START_DEF) $(ECO_BUILD)/corinna_prd/synth.v \
	    $(ECO_CONFIG) eco/patch/copy_done.v eco/scripts/eco_netlist.py $(ECO_LIBERTY) $(ECO_LEFS)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/stamps/patch.stamp
	@echo "[eco] spare-cell netlist"
	@$(PYTHON) eco/scripts/eco_netlist.py --config $(ECO_CONFIG) --start $(ECO_START_V) \
	    --def $(ECO_START_DEF) --patched $(ECO_BUILD)/corinna_prd/synth.v \
	    $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    $(foreach net,$(ECO_AVOID),--avoid $(net)) \
	    --output $@ --report $(ECO_DIR)/patch.rpt --table $(ECO_DIR)/spares_used.tsv \
	    --names $(ECO_DIR)/register_names.tsv \
	    > $(ECO_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO_DIR)/patch.log; exit 1; }

eco-netlist: $(ECO_DIR)/patch.tcl
	@head -n 10 $(ECO_DIR)/patch.rpt

# ----------------------------------------------------------------------------
# Sign-off inputs
# ----------------------------------------------------------------------------

# The ECO's sign-off reads the RTL, testbench and model of the patched copy.
$(ECO_DIR)/design.json: $(ECO_TREE)/.patched design.json eco/scripts/eco_design.py
	@$(PYTHON) eco/scripts/eco_design.py --design design.json --tree $(ECO_TREE) --output $@

eco-design: $(ECO_DIR)/design.json

# A patch netlist with one input of one gate moved must fail the proof on
# the patterns.
ECO_FAULT = $(ECO_DIR)/fault

eco-netlist-fault: $(ECO_DIR)/patch.tcl
	@rm -rf $(ECO_FAULT) && mkdir -p $(ECO_FAULT)
	@sed 's/g_read_taken (.A(read_idle), .B(apb_rst),/g_read_taken (.A(read_idle), .B(apb_rst_n),/' \
	    eco/patch/copy_done.v > $(ECO_FAULT)/copy_done.v
	@cmp -s eco/patch/copy_done.v $(ECO_FAULT)/copy_done.v && { echo "eco: the fault did not change the patch"; exit 1; } || true
	@sed 's#^patch = .*#patch = "$(ECO_FAULT)/copy_done.v"#' $(ECO_CONFIG) > $(ECO_FAULT)/copy_done.toml
	@if $(PYTHON) eco/scripts/eco_netlist.py --config $(ECO_FAULT)/copy_done.toml --start $(ECO_START_V) \
	        --def $(ECO_START_DEF) --patched $(ECO_BUILD)/corinna_prd/synth.v \
	        $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	        --output $(ECO_FAULT)/patch.tcl --report $(ECO_FAULT)/patch.rpt --table $(ECO_FAULT)/spares_used.tsv \
	        > $(ECO_FAULT)/patch.log 2>&1; then \
	     echo "eco: the proof passed a patch whose read enable ignores the APB reset"; exit 1; fi
	@grep -q 'sinks differ from the patched synthesis' $(ECO_FAULT)/patch.log || \
	    { tail -n 5 $(ECO_FAULT)/patch.log; echo "eco: the bad patch failed, but not in the proof"; exit 1; }
	@echo "eco: the proof stops the bad patch: $$(grep -m2 'eco_netlist: u_apb' $(ECO_FAULT)/patch.log | tr '\n' ' ')"

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

include eco/layout.mk

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The ECO's netlist is proved against the patched RTL by the release's own
# proof, run in the patched copy on the ECO's database, which that copy
# must never build itself.
ECO_EQUIV_DB = $(ECO_BUILD)/corinna_prd/final.odb

.PHONY: eco-equiv

# The used spare flops keep their spare names in the layout, so the proof's
# copy of the netlist gives each the name of its register in the patched
# synthesis, which pairs them. A name changes no function.
ECO_EQUIV_NET = $(ECO_BUILD)/corinna_prd/equiv_final/in/net.v

eco-equiv: $(ECO_TOP)/final.odb $(ECO_BUILD)/corinna_prd/synth.v $(ECO_DIR)/patch.tcl
	@ln -sfn $(abspath $(ECO_TOP)/final.odb) $(ECO_EQUIV_DB)
	@$(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(ECO_BUILD) -o $(ECO_EQUIV_DB) $(ECO_EQUIV_NET)
	@tail -n +2 $(ECO_DIR)/register_names.tsv | while IFS="$$(printf '\t')" read spare register; do \
	     grep -q "^ *SDFHx1_ASAP7_75t_L $$spare " $(ECO_EQUIV_NET) || { echo "eco: $$spare is not a flop of $(ECO_EQUIV_NET)"; exit 1; }; \
	     sed -i "s/^\( *SDFHx1_ASAP7_75t_L \)$$spare /\1\\\\$$register /" $(ECO_EQUIV_NET); \
	 done
	@$(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(ECO_BUILD) -o $(ECO_EQUIV_DB) -o $(ECO_EQUIV_NET) equiv-final-corinna_prd
	@$(call equiv_verdict,$(ECO_BUILD)/corinna_prd/equiv_final)

# ----------------------------------------------------------------------------
# Runs of the patched copy
# ----------------------------------------------------------------------------

# The new runs of the copy-done interrupt, in the same testbench as a second
# bench. The plusargs are those of its extra_bench entry in
# signoff/corinna_prd_metal.toml.
ECO_RUNS     ?= copy_done copy_done_resets copy_done_cut
RELEASE_RUNS ?= workload prach pucch config stall resets pusch apb zones burst records closing
FLOOR_RUNS   ?= edge max noise commit commit_config slot_new slot_old sweep_resets
ECO_CHECKS   = $(abspath $(ECO_DIR)/checks)
ECO_SIM      = -C $(ECO_TREE) -f tools/sim.mk SIM_BUILD=$(ECO_CHECKS)/tb SIM_JOBS=4

.PHONY: eco-bench eco-bench-new eco-bench-netlist eco-slot-floor eco-model-tests eco-reset-x eco-reset-sweep

# Every run of release 1.3, the floor runs and the new runs on the patched RTL
eco-bench: $(ECO_TREE)/.patched
	@$(MAKE) --no-print-directory $(ECO_SIM) SIM_RUNS="$(RELEASE_RUNS) $(FLOOR_RUNS) $(ECO_RUNS)" bench

# The same runs on the ECO's routed netlist with release 1.3's partition
eco-bench-netlist: $(ECO_TREE)/.patched $(ECO_TOP)/final.odb $(ECO_LEVELS)/prd_corr
	@$(MAKE) --no-print-directory $(ECO_SIM) SCAN_ROUTE=$(abspath $(ECO_LEVELS)) \
	    SIM_NETLISTS="$(ECO_CHECKS)/tb/scan/prd_corr/netlist.v $(ECO_CHECKS)/tb/scan/corinna_prd/netlist.v" \
	    SIM_RUNS="$(RELEASE_RUNS) $(FLOOR_RUNS) $(ECO_RUNS)" -j4 bench-netlist

# The new runs alone in the four-state simulator, which builds in seconds
eco-bench-new: $(ECO_TREE)/.patched
	@$(MAKE) --no-print-directory $(ECO_SIM) SIM_RUNS="$(ECO_RUNS)" bench-four-state

eco-slot-floor: $(ECO_TREE)/.patched
	@$(MAKE) --no-print-directory $(ECO_SIM) slot-floor

eco-model-tests: $(ECO_TREE)/.patched
	@cd $(ECO_TREE) && $(PYTHON) -m pytest -q tests/test_model.py tests/test_model_floor.py tests/test_model_copy_done.py

eco-reset-x: $(ECO_TREE)/.patched
	@$(MAKE) --no-print-directory $(ECO_SIM) reset-x

eco-reset-sweep: $(ECO_TREE)/.patched
	@$(MAKE) --no-print-directory -C $(ECO_TREE) -f tools/reset.mk RESET_BUILD=$(ECO_CHECKS)/reset reset-sweep

# ----------------------------------------------------------------------------
# Checks of the ECO top
# ----------------------------------------------------------------------------

# The release's own checks run on the ECO's levels, release 1.3's partition
# and the ECO top, each into a folder of its own.
ECO_TIMING = TIMING_SOURCE=$(abspath $(ECO_LEVELS)) TIMING_BUILD=$(ECO_CHECKS)/timing

.PHONY: eco-flat-timing eco-port-budget eco-slvt-share eco-clock-slew eco-scan-shift eco-spares \
        eco-release-same eco-release-fault eco-hold-compare

eco-flat-timing: $(ECO_LAYOUT_RESULTS)
	@$(MAKE) --no-print-directory timing-flat $(ECO_TIMING)

eco-port-budget: $(ECO_LAYOUT_RESULTS)
	@$(MAKE) --no-print-directory timing-budget $(ECO_TIMING)

eco-slvt-share: $(ECO_LAYOUT_RESULTS)
	@$(MAKE) --no-print-directory timing-slvt $(ECO_TIMING)

eco-clock-slew: $(ECO_LAYOUT_RESULTS)
	@$(MAKE) --no-print-directory clock-slew SLEW_SOURCE=$(abspath $(ECO_LEVELS)) SLEW_BUILD=$(ECO_CHECKS)/slew

eco-scan-shift: $(ECO_LAYOUT_RESULTS) $(ECO_REPORTS)/scan_chains.rpt
	@$(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(ECO_CHECKS)/tb SCAN_ROUTE=$(abspath $(ECO_LEVELS)) scan-shift

# The ECO's list of used spares: the netlist patch's, and the spares that
# the layout's repair joined
$(ECO_REPORTS)/spares_used.tsv: $(ECO_TOP)/final.def $(ECO_DIR)/patch.tcl eco/scripts/used_spares.py
	@$(PYTHON) eco/scripts/used_spares.py --patch-table $(ECO_DIR)/spares_used.tsv \
	    --check $(ECO_REPORTS)/eco_check.rpt --def $(ECO_TOP)/final.def --output $@

# The touched endpoints, as patterns of the hold comparison
$(ECO_REPORTS)/eco_touched_endpoints.txt: $(ECO_STAGES)/3_check.odb
	@awk 'NR > 5 && NF > 1 { print $$1 }' $(ECO_REPORTS)/eco_check_endpoints.rpt \
	    | $(PYTHON) -c 'import glob, sys; print("# touched endpoints of the ECO"); [print(glob.escape(line.strip())) for line in sys.stdin]' > $@
	@test $$(grep -vc '^#' $@) -gt 0 || { echo "eco: no touched endpoint in $(ECO_REPORTS)/eco_check_endpoints.rpt"; exit 1; }

# Used spares exactly those of the ECO's list, every other spare tied and
# as inserted
eco-spares: $(ECO_TOP)/final.def $(ECO_REPORTS)/spares_used.tsv
	@$(PYTHON) scripts/check_spares.py corinna_prd $(ECO_TOP)/final.def --used $(ECO_REPORTS)/spares_used.tsv \
	    --report $(BUILD)/corinna_prd/reports/spare_cells.rpt \
	    $(foreach lef,$(LEFS_CHECK) $(LEFS_corinna_prd),--lef $(lef)) --output $(ECO_REPORTS)/spare_check.rpt

# The partition's layout, netlist and views and the ECO's start are release
# 1.3's, by the digests recorded from its release run. A record with one
# digest changed must fail.
ECO_RECORD = eco/release_1.3_files.tsv

eco-release-same:
	@$(PYTHON) eco/scripts/release_files.py --record $(ECO_RECORD) --only build --build $(BUILD) --handoff $(BUILD)/handoff

eco-release-fault:
	@mkdir -p $(ECO_CHECKS)
	@awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "build/prd_corr/final.def" { $$2 = "0" substr($$2, 2) } { print }' \
	    $(ECO_RECORD) > $(ECO_CHECKS)/release_fault.tsv
	@if $(PYTHON) eco/scripts/release_files.py --record $(ECO_CHECKS)/release_fault.tsv --only build \
	        --build $(BUILD) --handoff $(BUILD)/handoff > $(ECO_CHECKS)/release_fault.log 2>&1; then \
	     echo "eco: a changed digest passed"; exit 1; fi
	@grep -q 'FAIL  build/prd_corr/final.def differs from the release' $(ECO_CHECKS)/release_fault.log || \
	    { cat $(ECO_CHECKS)/release_fault.log; exit 1; }
	@echo "eco: a changed digest fails: $$(grep '^FAIL' $(ECO_CHECKS)/release_fault.log)"

# The flow's and sign-off's hold of the ECO top, with the endpoints of the
# paths that the ECO touched held to the flow's margin
eco-hold-compare: $(ECO_TOP)/final.odb $(ECO_REPORTS)/eco_touched_endpoints.txt
	@$(MAKE) --no-print-directory hold-compare HOLD_DB=$(abspath $(ECO_TOP)/final.odb) \
	    HOLD_SIGNOFF=$(BUILD)/signoff/corinna_prd_metal HOLD_BUILD=$(BUILD)/hold/eco \
	    HOLD_JUDGED=$(ECO_REPORTS)/eco_touched_endpoints.txt

# ----------------------------------------------------------------------------
# Sampled DRC
# ----------------------------------------------------------------------------

# The deck runs on a fifth of the die's windows, drawn from the top's name
# and the seed, so the ECO's drc check is repeated with further seeds until
# every window that holds an ECO wire or a used spare has been drawn. Seed
# 0 is the whole run's. With it, seeds 2, 3, 6, 7 and 8 draw all 56 ECO
# windows of release 1.4's layout (run record of the ECO, section 5); each
# further seed is a drc run of about half an hour.
ECO_DRC_SEEDS ?= 2 3 6 7 8
ECO_DRC_CORES ?= 12
ECO_DRC_RUN    = $(BUILD)/signoff/corinna_prd_metal.drc_seed

.PHONY: eco-drc-windows $(addprefix eco-drc-seed-,$(ECO_DRC_SEEDS))

$(addprefix eco-drc-seed-,$(ECO_DRC_SEEDS)): eco-drc-seed-%:
	@signoff run signoff/corinna_prd_metal.toml --only drc --seed $* -j $(ECO_DRC_CORES) --out $(ECO_DRC_RUN)$*
	@$(PYTHON) -c "import json, sys; status = json.load(open('$(ECO_DRC_RUN)$*/report.json'))['checks']['drc']['status']; \
	    sys.exit(0 if status == 'pass' else 'drc of seed $* is ' + status)"

eco-drc-windows: $(ECO_REPORTS)/spares_used.tsv
	@$(PYTHON) eco/scripts/drc_windows.py --def $(ECO_TOP)/final.def --touched $(ECO_REPORTS)/eco_touched_nets.txt \
	    --used $(ECO_REPORTS)/spares_used.tsv $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	    --drc 0=$(BUILD)/signoff/corinna_prd_metal/drc \
	    $(foreach seed,$(ECO_DRC_SEEDS),--drc $(seed)=$(ECO_DRC_RUN)$(seed)/drc) \
	    --output $(ECO_REPORTS)/drc_windows.rpt

# ----------------------------------------------------------------------------
# Sign-off steps
# ----------------------------------------------------------------------------

# make signoff builds the ECO after release 1.3, runs the whole sign-off of
# corinna_prd_metal after the release's, and then these own checks.
ECO_BUILD_TARGETS = eco-layout eco-design $(ECO_REPORTS)/spares_used.tsv $(ECO_REPORTS)/eco_touched_endpoints.txt
ECO_OWN_STEPS     = eco-netlist-fault eco-equiv eco-bench eco-bench-netlist eco-slot-floor eco-model-tests \
                    eco-reset-x eco-reset-sweep eco-flat-timing eco-port-budget eco-slvt-share eco-clock-slew \
                    eco-scan-shift eco-spares eco-layout-checks eco-release-same eco-release-fault \
                    hold-compare eco-hold-compare $(addprefix eco-drc-seed-,$(ECO_DRC_SEEDS)) eco-drc-windows

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI runs the ECO through its detailed route and the proof of its netlist,
# the function checks of its configuration, and the new runs on the patched
# RTL and on the ECO's netlist. make signoff runs every run on both.
.PHONY: ci-eco

# The checks are named in a variable, since a comma would split the step.
ECO_FIRST = lock,design,bench,frozen

ci-eco: FORCE
	$(call ci_step,eco-route,,$(MAKE) --no-print-directory eco-layout eco-design eco-netlist-fault)
	$(call ci_step,eco-signoff,,signoff run signoff/corinna_prd_metal.toml --only $(ECO_FIRST) \
	    -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/corinna_prd_metal.first)
	$(call ci_step,eco-runs,,$(MAKE) --no-print-directory eco-bench-new && \
	    $(MAKE) --no-print-directory eco-bench-netlist RELEASE_RUNS= FLOOR_RUNS=)
	$(call ci_step,eco-equiv,,$(MAKE) --no-print-directory eco-equiv)

# ----------------------------------------------------------------------------
# Hand-off of release 1.4
# ----------------------------------------------------------------------------

# The release's hand-off rules build the views of the ECO's levels, with
# the list of used spares, and the partition's views, pins and budget must
# be release 1.3's.
ECO_HANDOFF_RUN = m1

.PHONY: eco-handoff

eco-handoff: $(ECO_LAYOUT_RESULTS) $(ECO_REPORTS)/spares_used.tsv
	@$(MAKE) --no-print-directory eco-flat-timing eco-port-budget
	@$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(abspath $(ECO_LEVELS)) \
	    HANDOFF_TIMING=$(ECO_CHECKS)/timing HANDOFF_BUILD=$(ECO_DIR)/handoff HANDOFF_RUN=$(ECO_HANDOFF_RUN) \
	    HANDOFF_USED_SPARES=$(ECO_REPORTS)/spares_used.tsv
	@$(PYTHON) eco/scripts/release_files.py --record $(ECO_RECORD) --only handoff \
	    --handoff $(ECO_DIR)/handoff --build $(BUILD)
