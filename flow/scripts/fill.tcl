# ============================================================================
# fill.tcl    decap and filler cells in every row gap
# ============================================================================

source $::env(SETTINGS)
set_thread_count $thread_count
read_db $::env(INPUT_DB)

# Every row is filled, so that each n-well reaches a tap.
filler_placement $fill_cells

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $::env(OUTPUT_DB)
