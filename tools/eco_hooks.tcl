# ============================================================================
# eco_hooks.tcl    laypnr messages read by the ECO stages
# ============================================================================

# laypnr's incremental global route states the overflow it leaves
# (GRT-0752), then the gcell edges over their adjusted capacity and whether
# real tracks remain there (GRT-9010). Only edges without a free track
# count. It prints neither line when it leaves no overflow.
proc route_overflow {text} {
    if {![regexp {left an overflow of (\d+)} $text]} {
        return {0 0}
    }
    if {![regexp {(\d+) gcell edges exceed the adjusted capacity by \d+ tracks; (all|\d+) have free tracks} \
            $text -> edges free]} {
        error "the incremental route left an overflow that it did not break down"
    }
    return [list [expr {$free eq "all" ? 0 : $edges - $free}] $edges]
}
