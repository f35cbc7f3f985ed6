# ============================================================================
# pdn.tcl    power grid
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
foreach strap $pdn_straps {
    lassign $strap layer width spacing pitch offset count
    set options {}
    if {$count ne ""} {
        set options [list -number_of_straps $count]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -extend_to_core_ring {*}$options
}

# ----------------------------------------------------------------------------
# Row-end straps
# ----------------------------------------------------------------------------

# A row that ends at a macro or at the core edge is fed from one side only,
# and its rail carries the current of its last cells to the nearest strap.
# Each row end that lies farther than the reach from the regular straps of
# the layer gets a pair of its own, the inset in from the end.
if {[info exists pdn_row_end_straps] && [llength $pdn_row_end_straps] > 0} {
    lassign $pdn_row_end_straps end_layer end_width end_spacing end_inset end_reach
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_left [expr {double([$core xMin]) / $units}]
    set core_right [expr {double([$core xMax]) / $units}]

    set pairs {}
    foreach strap $pdn_straps {
        lassign $strap layer width spacing pitch offset
        if {$layer ne $end_layer} {
            continue
        }
        for {set centre [expr {$core_left + $offset}]} {$centre < $core_right} \
                {set centre [expr {$centre + $pitch}]} {
            lappend pairs [list [expr {$centre - $width / 2}] \
                [expr {$centre + 1.5 * $width + $spacing}]]
        }
    }

    set row_ends {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set row_ends [expr {double([$box xMin]) / $units}] 1
        dict set row_ends [expr {double([$box xMax]) / $units}] -1
    }

    set pair_width [expr {2 * $end_width + $end_spacing}]
    dict for {edge side} $row_ends {
        if {$side > 0} {
            set reach_left $edge
            set reach_right [expr {$edge + $end_reach}]
            set first [expr {$edge + $end_inset + $end_width / 2}]
        } else {
            set reach_left [expr {$edge - $end_reach}]
            set reach_right $edge
            set first [expr {$edge - $end_inset - $pair_width + $end_width / 2}]
        }
        set covered 0
        foreach pair $pairs {
            lassign $pair pair_left pair_right
            if {$pair_right > $reach_left && $pair_left < $reach_right} {
                set covered 1
            }
        }
        if {!$covered} {
            add_pdn_stripe -grid core -layer $end_layer -width $end_width \
                -spacing $end_spacing -pitch [expr {2 * $pair_width}] \
                -offset [format %.3f [expr {$first - $core_left}]] \
                -number_of_straps 1 -extend_to_core_ring
        }
    }
}

foreach connect $pdn_connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

define_pdn_grid -name macros -macro -cells $pdn_macro_cells -voltage_domains CORE
foreach connect $pdn_macro_connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid macros -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid macros -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT_DB)
