# ============================================================================
# handoff_netlist.tcl    netlist of a routed level with its supply pins
# ============================================================================

# Taps, decaps and fillers stay in, so that every supply connection of the
# layout is in the netlist.
read_db $::env(INPUT_DB)
write_verilog -include_pwr_gnd $::env(OUTPUT_NETLIST)
