# ============================================================================
# global_place.tcl    timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -virtual_cts -density $place_density \
    -random_seed $place_seed

# Scan chains are stitched here, by where the flops have landed.
if {[info exists ::env(POST_GLOBAL_PLACE_TCL)] && $::env(POST_GLOBAL_PLACE_TCL) ne ""} {
    source $::env(POST_GLOBAL_PLACE_TCL)
}

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUTPUT_DB)
