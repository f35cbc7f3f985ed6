# ============================================================================
# global_route.tcl    global routing, congestion and repair on its wires
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
set_thread_count $route_thread_count
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach adjustment $route_layer_adjustments {
    set_global_routing_layer_adjustment {*}$adjustment
}

# Overflow is judged here rather than left to stop the stage, so that the
# report and the picture show where it lies. Detailed routing refuses a
# database that still has some.
proc route_and_report {reports name arguments} {
    with_output_to_variable text [list global_route -allow_congestion -verbose \
        -congestion_report_file $reports/${name}_congestion.rpt {*}$arguments]
    puts $text
    set overflow ""
    foreach line [split $text \n] {
        if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
                -> resource demand usage horizontal vertical total]} {
            set overflow [list $total $horizontal $vertical $usage]
        }
    }
    if {$overflow eq ""} {
        error "global route printed no congestion total"
    }
    return $overflow
}

set first [route_and_report $reports global_route {}]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
apply_wire_delays
report_wns
report_tns
report_wns -min

global_route -start_incremental
repair_design
repair_setup_and_hold {-setup -hold}
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_wns
report_tns
report_wns -min

# ----------------------------------------------------------------------------
# Congestion after repair
# ----------------------------------------------------------------------------

# A full route again is cheap here and leaves fresh guides for the router.
set last [route_and_report $reports global_route_final {}]

set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]

set channel [open $reports/global_route_overflow.rpt w]
puts $channel [format "%-32s %s" "overflow before repair" [lindex $first 0]]
puts $channel [format "%-32s %s" "overflow" [lindex $last 0]]
puts $channel [format "%-32s %s" "horizontal overflow" [lindex $last 1]]
puts $channel [format "%-32s %s" "vertical overflow" [lindex $last 2]]
puts $channel [format "%-32s %s %%" "track usage" [lindex $last 3]]
puts $channel [format "%-32s %s" "antenna violations" $antennas]
close $channel

write_guides [file rootname $::env(OUTPUT_DB)].guide
write_db $::env(OUTPUT_DB)
