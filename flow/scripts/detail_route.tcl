# ============================================================================
# detail_route.tcl    detailed routing and antenna check
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
set_thread_count $route_thread_count
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Start only without overflow
# ----------------------------------------------------------------------------

set channel [open $reports/global_route_overflow.rpt r]
set overflow ""
foreach line [split [read $channel] \n] {
    regexp {^overflow\s+(\d+)$} $line -> overflow
}
close $channel
if {$overflow eq ""} {
    error "the global route's report gives no overflow"
}
if {$overflow > 0} {
    error "global routing left $overflow tracks of overflow: read its congestion report and picture first"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

proc count_markers {path} {
    set channel [open $path r]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -output_drc $reports/detail_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_end_iterations -verbose 1

# ASAP7's LEF has no antenna rules, so the check is expected to find none.
set antennas [check_antennas -report_file $reports/detail_route_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/detail_route_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_end_iterations
    set antennas [check_antennas -report_file $reports/detail_route_antennas.rpt]
}

set violations [count_markers $reports/detail_route_drc.rpt]

set channel [open $reports/detail_route_checks.rpt w]
puts $channel [format "%-32s %s" "router violations" $violations]
puts $channel [format "%-32s %s" "antenna violations" $antennas]
close $channel

write_db $::env(OUTPUT_DB)
