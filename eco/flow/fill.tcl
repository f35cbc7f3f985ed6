# ============================================================================
# fill.tcl    release fill kept as it stands
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The base layers keep release 1.3's fill, so no filler is placed or taken
# out here. Every cell, fill included, must stand as it did at the start.
proc is_fill {master} {
    expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}
}

set start_fill 0
foreach line [read_lines $::env(START_CELLS)] {
    if {[regexp {^(FILLER|DECAP)} [lindex $line 1]]} {
        incr start_fill
    }
}
set fill 0
foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} {
        incr fill
    }
}
set cells [check_places $::env(START_CELLS)]
check_placement

set channel [open $reports/eco_fill.rpt w]
puts $channel [format "%-36s %s" "fill cells at the start" $start_fill]
puts $channel [format "%-36s %s" "fill cells now" $fill]
puts $channel [format "%-36s %s" "cells as at the start" $cells]
close $channel

if {$fill != $start_fill} {
    error "the top holds $fill fill cells, the start $start_fill"
}

write_db $::env(OUTPUT_DB)
