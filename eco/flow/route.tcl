# ============================================================================
# route.tcl    incremental routing of the touched nets
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set touched [read_names $reports/eco_touched_repair.txt]
set violations [route_again $touched $reports/eco_route_drc.rpt]

write_overflow $reports/global_route_overflow.rpt

set channel [open $reports/eco_route.rpt w]
puts $channel [format "%-32s %d" "nets routed again" [llength $touched]]
puts $channel [format "%-32s %d" "router violations" $violations]
puts $channel [format "%-32s %s" "global route overflow" $eco_overflow]
close $channel

write_db $::env(OUTPUT_DB)
