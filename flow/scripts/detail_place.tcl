# ============================================================================
# detail_place.tcl    design and timing repair, legal placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_design

# Setup repair aims past zero to leave room for the clock tree and wires.
repair_timing -setup -setup_margin $place_setup_margin
report_wns
report_tns

detailed_placement
improve_placement -random_seed $place_seed
check_placement

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUTPUT_DB)
