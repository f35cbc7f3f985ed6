# ============================================================================
# floorplan.tcl    die, core, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_lef $::env(TECH_LEF)
foreach lef_file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef_file
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

initialize_floorplan -die_area $die_area -core_area $core_area -site $place_site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
write_db $::env(OUTPUT_DB)
