# ============================================================================
# timing_inputs.tcl    netlist and parasitics of a routed level
# ============================================================================

source $::env(SETTINGS)
set_thread_count $thread_count
read_db $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, decaps and fillers have no Liberty view, so they are left out and
# every cell of the netlist can be linked for timing.
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(OUTPUT_NETLIST)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one file serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
