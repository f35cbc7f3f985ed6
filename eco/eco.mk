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
$(ECO_DIR)/stamps/patch.stamp: $(ECO_BUILD)/corinna_prd/synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_START_V) $(ECO_START_DEF) $(ECO_BUILD)/corinna_prd/synth.v \
	    $(ECO_CONFIG) eco/patch/copy_done.v eco/scripts/eco_netlist.py $(ECO_LIBERTY) $(ECO_LEFS)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/stamps/patch.stamp
	@echo "[eco] spare-cell netlist"
	@$(PYTHON) eco/scripts/eco_netlist.py --config $(ECO_CONFIG) --start $(ECO_START_V) \
	    --def $(ECO_START_DEF) --patched $(ECO_BUILD)/corinna_prd/synth.v \
	    $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    $(foreach net,$(ECO_AVOID),--avoid $(net)) \
	    --output $@ --report $(ECO_DIR)/patch.rpt --table $(ECO_DIR)/spares_used.tsv \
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
