# ============================================================================
# repair.tcl    setup and hold repair of the touched paths
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Repair may size and buffer the new cells and the touched nets only, so it
# acts on the paths that the edit made.
set touched [read_names $reports/eco_touched_netlist.txt]
set free [dict create]
foreach name $touched {
    dict set free $name 1
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $free [$net getName]]} {
        lappend held_nets $net
        $net setDoNotTouch 1
    }
}
set held_cells [start_insts]
foreach inst $held_cells {
    $inst setDoNotTouch 1
}

# The new nets have no wires yet, so the whole top is timed on placement
# estimates here, and on extracted wires after the route.
estimate_parasitics -placement
apply_wire_delays

set channel [open $reports/eco_repair.rpt w]
foreach corner {ss ff} {
    puts $channel [format "%-32s %s / %s" "before, $corner setup / hold" [worst max $corner] [worst min $corner]]
}

set before [net_pins]
repair_setup_and_hold {-setup -hold}
legalize
set repaired [changed_nets $before]

foreach corner {ss ff} {
    puts $channel [format "%-32s %s / %s" "after, $corner setup / hold" [worst max $corner] [worst min $corner]]
}
puts $channel [format "%-32s %d" "nets changed by repair" [llength $repaired]]
close $channel

foreach object [concat $held_cells $held_nets] {
    $object setDoNotTouch 0
}
write_names $reports/eco_touched_repair.txt [concat $touched $repaired]

write_db $::env(OUTPUT_DB)
