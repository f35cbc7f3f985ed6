# ============================================================================
# load.tcl    settings and timing libraries of a layout stage
# ============================================================================

source $::env(SETTINGS)
set_thread_count $thread_count

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib_file $::env(LIB_FILES_$corner) {
    read_liberty $lib_file
}
