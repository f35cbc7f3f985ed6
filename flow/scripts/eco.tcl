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

set touched {}
if {[llength $sides] > 0} {
    set pins_before   [net_pins $block]
    set places_before [cell_places $block]

    global_route -start_incremental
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
    if {[llength $sides] == 0} {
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

puts $channel [format "%-32s %s" "misses after" [describe $missed]]
puts $channel [format "%-32s %s" "router violations after" $markers]
close $channel

write_db $::env(OUTPUT_DB)
