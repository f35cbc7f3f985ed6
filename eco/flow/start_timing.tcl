# ============================================================================
# start_timing.tcl    extracted timing of the released top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]

# The check stage compares its endpoints with these, extracted by the same
# rules in the same session setup.
extract_scenes [file rootname $::env(OUTPUT_TABLE)].spef
set table [endpoint_slacks $eco_slack_bound]
dict set table limits - * [llength [limit_violations]]
write_slacks $::env(OUTPUT_TABLE) $table
