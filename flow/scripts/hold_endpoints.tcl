# ============================================================================
# hold_endpoints.tcl    hold slack at FF of every timed endpoint
# ============================================================================

# The session is the final stage report's: both corners, the mode's
# constraints and the platform's extraction.
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $::env(HOLD_THREADS)

set mode    $::env(MODE)
set folder  $::env(HOLD_DIR)
file mkdir $folder

# The table is in ps, the unit of the libraries and the SDC.
if {[sta::unit_scale time] != 1e-12} {
    error "the libraries set a time unit of [sta::unit_scale time] s, not 1 ps"
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer

# The SPEF only carries the extraction to the timer, so it goes once read.
extract_for_timing $folder/${mode}.spef
file delete $folder/${mode}.spef

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

proc picoseconds {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
        return output
    }
    set cell [get_lib_cells -of_objects [$pin instance]]
    if {[get_property $cell is_clock_gate]} {
        return clock_gate
    }
    if {[get_property $cell is_memory]} {
        return macro
    }
    if {[get_property $cell is_macro]} {
        return partition
    }
    if {[get_property $cell is_sequential]} {
        return register
    }
    return other
}

proc cell_name {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    get_property [get_lib_cells -of_objects [$pin instance]] name
}

# One path for each endpoint and path group, worst first. An endpoint that
# two groups capture has a row for each.
set ends [sta::find_timing_paths -path_delay min -scenes ff -sort_by_slack \
              -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $ends]} {
    error "no endpoint has a hold check at ff in mode $mode"
}

set worst [worst_slack -min -corner ff]
set table [open $folder/${mode}_endpoints.tsv w]
puts $table "# design\t[[ord::get_db_block] getName]"
puts $table "# mode\t$mode"
puts $table "# corner\tff"
puts $table "# database\t$::env(INPUT_DB)"
puts $table "# constraints\t$::env(SDC_FILE)"
puts $table "# worst hold (ps)\t[format %.3f $worst]"
puts $table [join {endpoint slack_ps kind cell role group startpoint} \t]
foreach end $ends {
    set pin [$end pin]
    puts $table [join [list [get_full_name $pin] [picoseconds [$end slack]] [endpoint_kind $pin] \
                           [cell_name $pin] [$end check_role] [$end path_group] \
                           [get_full_name [$end startpoint]]] \t]
}
puts $table "# endpoints\t[llength $ends]"
close $table

# ----------------------------------------------------------------------------
# Worst path
# ----------------------------------------------------------------------------

# Clock paths are expanded, so the nets of both trees are listed with the
# data path's.
set worst_pin [[lindex $ends 0] pin]
foreach {format suffix} {json json full_clock_expanded rpt} {
    report_checks -path_delay min -scenes ff -to $worst_pin \
        -group_path_count 1 -endpoint_path_count 1 -format $format \
        -fields {nets slew cap fanout} -digits 3 > $folder/${mode}_path.$suffix
}
