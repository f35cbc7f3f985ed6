# ============================================================================
# route.tcl    incremental routing of the touched nets
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
set_thread_count $route_thread_count

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set touched [lmap line [read_lines $::env(TOUCHED_NETS)] {lindex $line 0}]
set guards  [read_lines $::env(GUARD_NETS)]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set before [wire_digests]
set result [route_held $touched $guards $reports/eco_route_drc.rpt]
set after  [wire_digests]
set moved  [write_wire_report $reports/eco_route_wires.rpt $before $after $touched $result \
    [guard_clearances $touched $guards $eco_guard_reach]]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_places $::env(START_CELLS)
if {[dict get $result markers] > 0} {
    error "[dict get $result markers] router violations after the ECO's route"
}
if {[llength $moved] > 0} {
    error "the route changed the wires of [llength $moved] other nets, such as [lindex $moved 0]"
}

write_db $::env(OUTPUT_DB)
