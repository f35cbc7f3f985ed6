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
