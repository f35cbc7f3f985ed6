# ============================================================================
# macro_place.tcl    macro columns with their keep-outs
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Roles
# ----------------------------------------------------------------------------

# Every macro of the netlist must take exactly one role, found by its master
# and the wrapper instance that holds it.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set role_inst [dict create]
foreach {role master pattern} $macro_roles {
    set found {}
    foreach inst $macros {
        set path [regsub {[./]u_macro$} [string map {\\ {}} [$inst getName]] {}]
        if {[[$inst getMaster] getName] eq $master && [regexp "${pattern}\$" $path]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro role $role ($master, $pattern) matches [llength $found] instances"
    }
    dict set role_inst $role [lindex $found 0]
}
if {[dict size $role_inst] != [llength $macros]} {
    error "[llength $macros] macros in the netlist, [dict size $role_inst] roles placed"
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# The pin side of a placed macro is found from where its signal pins lie.
proc pins_on_left {inst} {
    set box [$inst getBBox]
    set middle [expr {[$box xMin] + [$box xMax]}]
    set left 0
    set right 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {[$pin_box xMin] + [$pin_box xMax] < $middle} {
            incr left
        } else {
            incr right
        }
    }
    return [expr {$left > $right}]
}

set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_left   [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]
lassign $macro_span_y span_bottom span_top

set column_x $macro_first_x
foreach column $macro_columns {
    lassign $column orient roles
    set column_width 0.0
    set y $span_top
    set last [expr {[llength $roles] - 1}]
    foreach role $roles {
        set inst   [dict get $role_inst $role]
        set master [$inst getMaster]
        set width  [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set column_width [expr {max($column_width, $width)}]
        if {$role eq [lindex $roles $last] && $last > 0} {
            set y [expr {$span_bottom + $height}]
        }
        set y [expr {$y - $height}]
        set next_y [expr {$y - $macro_stack_gap}]

        # Set in the database, because partitions that fill the die reach past
        # the core, whose rows end on whole sites.
        $inst setOrient $orient
        $inst setLocation [expr {round($column_x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        if {[$box xMin] != round($column_x * $dbu) || [$box yMin] != round($y * $dbu)} {
            error "macro role $role landed at [$box xMin] [$box yMin]"
        }
        if {[$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || [$box yMin] < [$die yMin]} {
            error "macro role $role reaches past the die"
        }

        # The keep-out on the pin side is a hard blockage, which the row
        # cutting follows: the layout tool drops the sides of a mirrored
        # macro's halo.
        set box [$inst getBBox]
        set x_min  [expr {double([$box xMin]) / $dbu}]
        set x_max  [expr {double([$box xMax]) / $dbu}]
        set y_low  [expr {max(double([$box yMin]) / $dbu - $macro_keepout_end, $die_bottom)}]
        set y_high [expr {min(double([$box yMax]) / $dbu + $macro_keepout_end, $die_top)}]
        if {[pins_on_left $inst]} {
            set x_pin [expr {max($x_min - $macro_keepout_pin, $die_left)}]
            create_blockage -region [list $x_pin $y_low $x_min $y_high]
        } else {
            set x_pin [expr {min($x_max + $macro_keepout_pin, $die_right)}]
            create_blockage -region [list $x_max $y_low $x_pin $y_high]
        }
        set y $next_y
    }
    set column_x [expr {round(($column_x + $column_width + $macro_channel) * $dbu) / double($dbu)}]
}

set report [open $::env(REPORTS_DIR)/macro_place.rpt w]
foreach role [dict keys $role_inst] {
    set inst [dict get $role_inst $role]
    set box  [$inst getBBox]
    puts $report [format "%-12s %-16s %-4s %9.3f %9.3f %9.3f %9.3f  %s" $role \
        [[$inst getMaster] getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
        [$inst getName]]
}
close $report

write_db $::env(OUTPUT_DB)
