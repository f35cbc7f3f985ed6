# ============================================================================
# common.tcl    timing session and edit helpers of the ECO stages
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts corners.tcl]
set_thread_count $route_thread_count
read_db $::env(INPUT_DB)

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

# The cells of the released top, read from its netlist list, stay where
# they are and keep their masters.
set start_cells [dict create]
set channel [open $::env(START_CELLS) r]
foreach line [split [read $channel] \n] {
    if {$line ne ""} {
        dict set start_cells $line 1
    }
}
close $channel

proc start_insts {} {
    set result {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            lappend result $inst
        }
    }
    return $result
}

proc read_names {path} {
    if {![file exists $path]} {
        return {}
    }
    set channel [open $path r]
    set names [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    return $names
}

proc write_names {path names} {
    set channel [open $path w]
    puts $channel [join [lsort -unique $names] \n]
    close $channel
}

proc net_pins {} {
    set result [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set result [$net getName] [lsort $names]
    }
    return $result
}

proc changed_nets {before} {
    set names {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
        }
    }
    return $names
}

# Only new and resized cells move in legalizing.
proc legalize {} {
    set statuses {}
    foreach inst [start_insts] {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    check_placement
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
    }
    return $net
}

# The touched nets lose their wires and are routed again, globally and in
# detail, with every other wire kept.
proc route_again {names drc_report} {
    global_route -start_incremental
    foreach name $names {
        set net [find_net $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    with_output_to_variable text {global_route -end_incremental}
    puts $text
    set_overflow $text
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -droute_end_iter $::route_end_iterations
    set channel [open $drc_report r]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# The router's own reading of the overflow that an incremental route
# leaves comes from the tool hooks, without which no overflow is known.
if {![info exists ::env(ECO_HOOKS)]} {
    error "ECO_HOOKS names no hook file, so the route's overflow cannot be read"
}
source $::env(ECO_HOOKS)

proc set_overflow {text} {
    lassign [route_overflow $text] ::eco_overflow ::eco_adjusted_edges
}

proc write_overflow {path} {
    set channel [open $path w]
    puts $channel [format "%-32s %s" "overflow" $::eco_overflow]
    puts $channel [format "%-32s %s" "edges over adjusted capacity" $::eco_adjusted_edges]
    close $channel
}

proc worst {side corner} {
    format %.1f [worst_slack -$side -corner $corner]
}
