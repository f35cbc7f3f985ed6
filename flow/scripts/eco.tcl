# ============================================================================
# eco.tcl    repair of the last violations on the routed database
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
set_thread_count $route_thread_count
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

proc count_markers {path} {
    set channel [open $path r]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# {side corner slack} of each side and corner that misses. Hold counts as
# missed below the repair margin, which the flat timing of the top needs.
proc misses {} {
    set missed {}
    foreach corner {ss ff} {
        foreach side {max min} {
            set slack [worst_slack -$side -corner $corner]
            set floor [expr {$side eq "min" ? $::repair_hold_margin : 0}]
            if {$slack < $floor} {
                lappend missed [list $side $corner [format %.1f $slack]]
            }
        }
    }
    return $missed
}

proc describe {missed} {
    if {[llength $missed] == 0} {
        return none
    }
    join [lmap miss $missed {join $miss " "}] ", "
}

# The nets that an edit touched: those of new, resized or moved cells, and
# those whose pins changed.
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

extract_for_timing [file rootname $::env(OUTPUT_DB)]_before.spef
apply_wire_delays
set missed [misses]
set markers [count_markers $reports/detail_route_drc.rpt]

set channel [open $reports/eco.rpt w]
puts $channel [format "%-32s %s" "misses before" [describe $missed]]
puts $channel [format "%-32s %s" "router violations before" $markers]

# ----------------------------------------------------------------------------
# Idle hold cells
# ----------------------------------------------------------------------------

# Hold repair before routing works on estimated wires and on the flat
# reference of that stage. At the top both read hold some 30 ps worse than
# extraction does (run s3), so many of the cells that repair added hold
# nothing now, cost power, and on the report queue's paths from rpt_ready
# take setup slack. A hold cell is taken out where the extracted hold slack
# of every endpoint behind it, at SS and FF, keeps the hold margin and a
# guard once its delay and that of the cells already taken out are gone.
# Cells on the latest paths go first.
proc point_arrival {path name} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            return [get_property $point arrival]
        }
    }
    error "$name is not on the path to [get_full_name [get_property $path endpoint]]"
}

# A port keeps a buffer of its own, so a hold cell that drives a port, or
# that stands between an input port and anything but buffers, stays.
proc keeps_port_buffer {inst} {
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
        return 1
    }
    if {[llength [$in_net getBTerms]] == 0} {
        return 0
    }
    foreach iterm [$out_net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && ![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Each pass judges the cells left on the timing that the passes before
# left, so a cell is weighed against the paths it is really on. Within a
# pass every cell taken out counts against each endpoint behind it.
proc recovery_candidates {} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || [$inst isDoNotTouch] || [keeps_port_buffer $inst]} {
            continue
        }
        set setup_path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay max -corner ss] 0]
        if {$setup_path ne ""} {
            lappend candidates [list [get_property $setup_path slack] $name]
        }
    }
    lsort -real -index 0 $candidates
}

# A cell's loads move to its input net, since the resizer's own removal
# keeps a buffer next to a port. A kept port buffer among them is released
# for the move only.
proc take_out {inst} {
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $in_net
        $load setDoNotTouch $held
    }
    odb::dbNet_destroy $out_net
    return [$in_net getName]
}

set removed_count 0
set late_removed 0
set first_count 0
set recovered_nets {}
set incremental 0
set late_log [open $reports/eco_recovery.rpt w]
puts $late_log "# hold cells on paths below the recovery bound: pass, cell, setup slack (ps), verdict"
for {set pass 1} {$pass <= $eco_recovery_passes} {incr pass} {
    set candidates [recovery_candidates]
    if {$pass == 1} {
        set first_count [llength $candidates]
    }
    set removed {}
    set taken [dict create]
    foreach candidate $candidates {
        lassign $candidate setup_slack name
        set losses {}
        set idle 1
        set reason ""
        foreach corner {ss ff} {
            set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner \
                -group_path_count $eco_recovery_ends -endpoint_path_count 1]
            if {[llength $paths] == 0 || [llength $paths] >= $eco_recovery_ends} {
                set idle 0
                set reason "[llength $paths] endpoints at $corner"
                break
            }
            foreach path $paths {
                set delay [expr {[point_arrival $path $name/Y] - [point_arrival $path $name/A]}]
                set endpoint [get_full_name [get_property $path endpoint]]
                set key "$corner $endpoint"
                set used [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0.0}]
                set slack [get_property $path slack]
                if {$slack - $used - $delay < $repair_hold_margin + $eco_recovery_guard} {
                    set idle 0
                    set reason [format "kept for %s at %s: hold %.1f, taken %.1f, own %.1f" \
                        $endpoint $corner $slack $used $delay]
                    break
                }
                lappend losses $key $delay
            }
            if {!$idle} {
                break
            }
        }
        if {$setup_slack < $eco_recovery_setup} {
            puts $late_log [format "%d  %-24s %8.1f  %s" $pass $name $setup_slack \
                [expr {$idle ? "removed" : $reason}]]
        }
        if {!$idle} {
            continue
        }
        lappend removed $name
        if {$setup_slack < $eco_recovery_setup} {
            incr late_removed
        }
        foreach {key delay} $losses {
            dict set taken $key [expr {([dict exists $taken $key] ? [dict get $taken $key] : 0.0) + $delay}]
        }
    }
    if {[llength $removed] == 0} {
        break
    }
    if {!$incremental} {
        global_route -start_incremental
        set incremental 1
    }
    foreach name $removed {
        lappend recovered_nets [take_out [$block findInst $name]]
    }
    incr removed_count [llength $removed]
}
close $late_log
if {$removed_count > 0} {
    set missed [misses]
}
puts $channel [format "%-32s %d of %d in %d passes, %d below %.0f ps of setup" "idle hold cells removed" \
    $removed_count $first_count [expr {$pass - 1}] $late_removed $eco_recovery_setup]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# A routed database takes hold repair and the near setup misses. A setup
# miss beyond the reach of sizing is left to the stages before, since the
# repair would only resize and reroute thousands of nets for nothing.
set sides {}
foreach miss $missed {
    lassign $miss side corner slack
    if {$side eq "min"} {
        lappend sides -hold
    } elseif {$slack > -$eco_setup_reach} {
        lappend sides -setup
    }
}
set sides [lsort -unique $sides]
puts $channel [format "%-32s %s" "repaired" [expr {[llength $sides] ? [join $sides] : "nothing"}]]

set touched $recovered_nets
if {[llength $sides] > 0} {
    set pins_before   [net_pins $block]
    set places_before [cell_places $block]

    if {!$incremental} {
        global_route -start_incremental
        set incremental 1
    }
    repair_setup_and_hold $sides

    # Unchanged cells are locked around legalizing, so only new and resized
    # cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] &&
            [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set pins_after [net_pins $block]
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend touched $name
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name] ||
            [dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------

# The nets at the router's last markers are routed again with the edit.
set marked {}
set marker_boxes {}
if {$markers > 0} {
    set channel_drc [open $reports/detail_route_drc.rpt r]
    foreach line [split [read $channel_drc] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            lappend touched $name
            lappend marked $name
        }
        if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line - x1 y1 x2 y2]} {
            lappend marker_boxes [list $x1 $y1 $x2 $y2]
        }
    }
    close $channel_drc
}

# The cells of a marked net get a site of room on each side and are placed
# again with every other cell locked, because a last marker that stays is a
# pin that abutting cells leave the router no access to.
set spread {}
foreach name [lsort -unique $marked] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend spread [$inst getName]
        }
    }
}
# Their neighbours within the marker's reach move with them, since a fault
# that one cell's move only shifts lies in the crowd around it.
set dbu    [$block getDbUnitsPerMicron]
set reach  [expr {round($eco_marker_reach * $dbu)}]
foreach box $marker_boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] >= $x1 - $reach && [$cell xMin] <= $x2 + $reach &&
            [$cell yMax] >= $y1 - $reach && [$cell yMin] <= $y2 + $reach} {
            lappend spread [$inst getName]
        }
    }
}
set spread [lsort -unique $spread]
puts $channel [format "%-32s %d" "cells given room" [llength $spread]]
if {[llength $spread] > 0} {
    set places_before [cell_places $block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $spread} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -instances [get_cells $spread] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $spread] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $spread {
        set inst [$block findInst $name]
        if {[dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
        }
    }
}

set touched [lsort -unique $touched]
puts $channel [format "%-32s %d" "nets routed again" [llength $touched]]

if {[llength $touched] > 0} {
    if {!$incremental} {
        global_route -start_incremental
    }
    foreach name $touched {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_end_iterations
    set markers [count_markers $reports/eco_drc.rpt]

    extract_for_timing [file rootname $::env(OUTPUT_DB)].spef
    set missed [misses]
} else {
    file copy -force $reports/detail_route_drc.rpt $reports/eco_drc.rpt
}

# A hold miss that the routed edit leaves, where the taken-out cells' nets
# now read their real wires, is mended on the extracted database by a cell
# of the branch type at each missing endpoint's own pin. The resizer's hold
# repair put three buffers in a row on a late path for a miss of 3 ps here
# (run s4), and each endpoint's cell delays no other path. Every other cell
# is locked around legalizing.
set hold_missed [lsearch -all -inline -index 0 $missed min]
if {[llength $hold_missed] > 0} {
    puts $channel [format "%-32s %s" "misses after the first route" [describe $missed]]
    set pins_before   [net_pins $block]
    set places_before [cell_places $block]
    set missing {}
    foreach corner {ss ff} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $repair_hold_margin \
                -group_path_count $eco_recovery_ends -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            if {![get_property $endpoint is_port]} {
                lappend missing [get_full_name $endpoint]
            }
        }
    }
    set missing [lsort -unique $missing]
    global_route -start_incremental
    foreach pin $missing {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_branch_cell \
            -buffer_name hold_branch -net_name hold_branch_net
    }
    puts $channel [format "%-32s %d" "endpoints given a hold cell" [llength $missing]]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] &&
            [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set again {}
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend again $name
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name] ||
            [dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend again [[$iterm getNet] getName]
                }
            }
        }
    }
    set again [lsort -unique $again]
    foreach name $again {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_end_iterations
    set markers [count_markers $reports/eco_drc.rpt]
    extract_for_timing [file rootname $::env(OUTPUT_DB)].spef
    set missed [misses]
    puts $channel [format "%-32s %d" "nets routed in the second round" [llength $again]]
}

puts $channel [format "%-32s %s" "misses after" [describe $missed]]
puts $channel [format "%-32s %s" "router violations after" $markers]
close $channel

write_db $::env(OUTPUT_DB)
