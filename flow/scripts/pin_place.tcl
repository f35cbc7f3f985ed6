# ============================================================================
# pin_place.tcl    ports placed in their groups along the die edge
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

# A name stands for its port, for the bits of a bus from bit 0 up, or for a
# range of bits (name[high:low]) from low up.
proc expand_ports {block names} {
    set ports {}
    foreach name $names {
        if {[$block findBTerm $name] ne "NULL"} {
            lappend ports $name
            continue
        }
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> bus high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                if {[$block findBTerm "$bus\[$bit\]"] eq "NULL"} {
                    error "port $bus\[$bit\] is not in the design"
                }
                lappend ports "$bus\[$bit\]"
            }
            continue
        }
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^[regsub -all {[][\\.]} $name {\\\\&}]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
                lappend bits [list $bit [$bterm getName]]
            }
        }
        if {[llength $bits] == 0} {
            error "port $name is not in the design"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

set placed {}
foreach group $pin_groups {
    lassign $group edge first last layers names

    # First and last places are expressions over the settings.
    set first [expr $first]
    set last  [expr $last]

    set ports [expand_ports $block $names]
    set count [llength $ports]
    set step  [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]

    # Pins that share a layer must stay two of its tracks apart.
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set least [expr {2.0 * [$layer getPitch] / $dbu}]
        if {$count > [llength $layers] && abs($step) * [llength $layers] < $least - 1e-6} {
            error "pin group [lindex $names 0]: [format %.3f [expr {abs($step)}]] um is too tight for $layers"
        }
    }

    for {set index 0} {$index < $count} {incr index} {
        set port  [lindex $ports $index]
        set place [expr {$first + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            left   { set location [list $die_left $place] }
            right  { set location [list $die_right $place] }
            bottom { set location [list $place $die_bottom] }
            top    { set location [list $place $die_top] }
            default { error "pin group [lindex $names 0]: edge $edge is unknown" }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        lappend placed $port
    }
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "ports in no pin group: [join [lrange $missing 0 19] {, }]"
}

write_pin_placement $::env(REPORTS_DIR)/pin_place.rpt
write_db $::env(OUTPUT_DB)
