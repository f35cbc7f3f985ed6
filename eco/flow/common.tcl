# ============================================================================
# common.tcl    database lookups shared by the ECO stages
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts corners.tcl]
read_db $::env(INPUT_DB)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The patch and the chain report give names as written or with their
# brackets escaped, as the database keeps them.
proc escaped {name} {
    string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

proc find_inst {name} {
    foreach form [list $name [escaped $name]] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "instance $name is not in the database"
}

proc find_net {name} {
    foreach form [list $name [escaped $name]] {
        set net [$::block findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc read_lines {path} {
    set channel [open $path r]
    set lines [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Nets and cells
# ----------------------------------------------------------------------------

proc is_supply {net} {
    expr {[$net getSigType] in {POWER GROUND}}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Every signal net with its pins, so that a stage can tell which nets an
# edit touched.
proc net_pins {} {
    set result [dict create]
    foreach net [$::block getNets] {
        if {[is_supply $net]} {
            continue
        }
        set names [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            lappend names [pin_name $iterm]
        }
        dict set result [$net getName] [lsort $names]
    }
    return $result
}

proc changed_nets {before after} {
    set names {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
        }
    }
    dict for {name pins} $before {
        if {![dict exists $after $name]} {
            lappend names $name
        }
    }
    lsort -unique $names
}

proc place_line {inst} {
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Every cell, fill included, must keep its master, place and orientation,
# and no cell may come or go.
proc check_places {path} {
    set start [dict create]
    foreach line [read_lines $path] {
        dict set start [lindex $line 0] $line
    }
    set faults {}
    set seen 0
    foreach inst [$::block getInsts] {
        set line [place_line $inst]
        set name [lindex $line 0]
        if {![dict exists $start $name]} {
            lappend faults "$name was added"
        } elseif {[dict get $start $name] ne $line} {
            lappend faults "$name changed from [lrange [dict get $start $name] 1 end] to [lrange $line 1 end]"
        }
        incr seen
    }
    if {$seen != [dict size $start]} {
        lappend faults "[expr {[dict size $start] - $seen}] start cells are missing"
    }
    if {[llength $faults] > 0} {
        error "[llength $faults] cells differ from the start, such as: [lindex $faults 0]"
    }
    return $seen
}

# A pin's place is the centre of its cell, which is close enough for
# choosing among nets tens of um apart.
proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    list [$box xCenter] [$box yCenter]
}

proc bterm_xy {bterm} {
    set box [$bterm getBBox]
    list [$box xCenter] [$box yCenter]
}

# Manhattan distance in um from a point to the nearest pin of a net
proc net_distance {net x y} {
    set best ""
    set points [lmap iterm [$net getITerms] {iterm_xy $iterm}]
    foreach bterm [$net getBTerms] {
        lappend points [bterm_xy $bterm]
    }
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    if {$best eq ""} {
        return ""
    }
    expr {double($best) / $::dbu}
}

# Worst slew (ps) at the pins of a net
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
    return $worst
}

# Dont-touch cells and nets are released for an edit of their pins only.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set held_nets {}
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend held_nets $other
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach other $held_nets {
        $other setDoNotTouch 1
    }
    $inst setDoNotTouch $held
}

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------

proc count_markers {path} {
    if {![file exists $path]} {
        error "the router wrote no report $path"
    }
    set channel [open $path r]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
