# ============================================================================
# abstract.tcl    partition abstract: LEF or one corner's timing view
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)

set view $::env(VIEW)
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_FILE)
} else {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) \
        $::env(OUTPUT_FILE)
}
