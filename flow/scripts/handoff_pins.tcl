# ============================================================================
# handoff_pins.tcl    signal pins and block instances of a routed level
# ============================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc microns {values} {
    global scale
    lmap value $values {format %.4f [expr {$value / $scale}]}
}

proc box_of {box} {
    microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set channel [open $::env(OUTPUT_FILE) w]
puts $channel "die [box_of [$block getDieArea]]"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# One line a pin shape. Supply pins are left out, because the LEF gives
# their straps.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $channel [join [concat port [list [$bterm getName] [string tolower [$bterm getIoType]] \
                                    [[$box getTechLayer] getName]] [box_of $box]] \t]
            incr shapes
        }
    }
    if {$shapes == 0} {
        error "port [$bterm getName] has no pin shape"
    }
}

# ----------------------------------------------------------------------------
# Block instances
# ----------------------------------------------------------------------------

# Each placed block with the shapes of its signal pins as the top sees them.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::env(BLOCK_MASTERS)} {
        continue
    }
    set origin [$inst getLocation]
    puts $channel [join [concat instance [list [$inst getName] [$master getName] [$inst getOrient]] \
                            [microns $origin] [box_of [$inst getBBox]]] \t]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] ni $layers} {
                    lappend layers [$layer getName]
                }
            }
        }
        puts $channel [join [concat pin [list [$inst getName] [$mterm getName] [join $layers ,]] \
                                [box_of [$iterm getBBox]]] \t]
    }
}
close $channel
