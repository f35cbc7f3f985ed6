# ============================================================================
# check.tcl    extracted timing of every endpoint after the route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The router also moves the wires next to the touched nets and the clock
# trunks, so every endpoint is timed again on extracted wires at SS and FF.
# Endpoints below the margins are repaired and routed again, with the start
# cells held as they are.
proc below_margins {} {
    set count 0
    foreach corner {ss ff} {
        if {[worst_slack -max -corner $corner] < $::repair_setup_margin} {
            incr count
        }
        if {[worst_slack -min -corner $corner] < $::repair_hold_margin} {
            incr count
        }
    }
    return $count
}

proc endpoints_below {side margin} {
    set count 0
    foreach corner {ss ff} {
        with_output_to_variable text {
            report_checks -path_delay $side -corner $corner -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1 -format end
        }
        incr count [regexp -all -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+ \(VIOLATED\)|^\S+\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+} $text]
    }
    return $count
}

set spef [file rootname $::env(OUTPUT_DB)]
extract_for_timing ${spef}_0.spef
apply_wire_delays

set channel [open $reports/eco_check.rpt w]
proc record {channel label} {
    foreach corner {ss ff} {
        puts $channel [format "%-36s %8s / %s" "$label, $corner setup / hold" [worst max $corner] [worst min $corner]]
    }
}
record $channel "after the route"

foreach inst [start_insts] {
    $inst setDoNotTouch 1
}
set touched {}
set violations 0
for {set round 1} {$round <= $eco_check_rounds && [below_margins] > 0} {incr round} {
    set before [net_pins]
    repair_setup_and_hold {-setup -hold}
    legalize
    set changed [changed_nets $before]
    lappend touched {*}$changed
    set violations [route_again $changed $reports/eco_check_drc.rpt]
    write_overflow $reports/global_route_overflow.rpt
    extract_for_timing ${spef}_$round.spef
    apply_wire_delays
    puts $channel [format "%-36s %d nets, %d router violations" "round $round repaired and routed" \
        [llength $changed] $violations]
    record $channel "after round $round"
}
foreach inst [start_insts] {
    $inst setDoNotTouch 0
}

puts $channel [format "%-36s %d" "corners below the margins" [below_margins]]

# Worst endpoints and paths of the last round
with_output_to_variable text {
    report_checks -path_delay max -corner ss -group_path_count 30 -endpoint_path_count 1 -format end
    report_checks -path_delay min -corner ff -group_path_count 30 -endpoint_path_count 1 -format end
    report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner ff -group_path_count 3 -fields {slew cap fanout} -digits 1
}
set paths [open $reports/eco_check_paths.rpt w]
puts $paths $text
close $paths
puts $channel [format "%-36s %d" "router violations" $violations]
close $channel
write_names $reports/eco_touched_check.txt $touched

if {$violations > 0} {
    error "$violations router violations after the last round"
}

write_db $::env(OUTPUT_DB)
