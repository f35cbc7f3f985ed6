# ============================================================================
# write_netlist.tcl    gate netlist of a routed level for the scan shift
# ============================================================================

read_db $::env(INPUT_DB)

# Taps, fillers and decaps have no signal pins and no simulation model.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
