# ============================================================================
# corners.tcl    settings with the slow and fast libraries together
# ============================================================================

source $::env(SETTINGS)
set_thread_count $thread_count

# Repair and the stage reports weigh setup at SS and hold at FF in one
# session.
define_corners ss ff
foreach corner {ss ff} {
    foreach lib_file $::env(LIB_FILES_[string toupper $corner]) {
        read_liberty -corner $corner $lib_file
    }
}

# Routed wires are extracted with the platform's rules and handed to the
# timer through a SPEF file, which serves both corners.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Setup repair runs ahead of hold repair, and only hold repair may take the
# kit's hold cells, which the placement and setup steps leave alone.
proc repair_setup_and_hold {sides} {
    global repair_setup_margin repair_hold_margin repair_hold_buffers hold_cells
    if {"-setup" in $sides} {
        repair_timing -setup -setup_margin $repair_setup_margin
    }
    if {"-hold" in $sides} {
        set setup_kept $repair_setup_margin
        if {[info exists ::repair_hold_setup_margin]} {
            set setup_kept $::repair_hold_setup_margin
        }
        if {[llength $hold_cells]} {
            unset_dont_use $hold_cells
        }
        repair_timing -hold -setup_margin $setup_kept -hold_margin $repair_hold_margin \
            -max_buffer_percent $repair_hold_buffers {*}$::env(REPAIR_TOOL_OPTIONS)
        if {[llength $hold_cells]} {
            set_dont_use $hold_cells
        }
    }
}

# Delays that count from the tree's arrivals with their wires are applied
# once a stage has its parasitics, where the constraints define them.
proc apply_wire_delays {} {
    if {[info commands flat_reference_delays] ne ""} {
        flat_reference_delays
    }
}
