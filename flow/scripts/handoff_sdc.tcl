# ============================================================================
# handoff_sdc.tcl    constraints of a routed level as the timer applies them
# ============================================================================

# The session either writes the constraints of a mode, with the clock
# arrivals that their port budgets count from, or times the plain
# constraints written from them. Both record the worst slack through every
# port, which must agree between the two.
set_thread_count $::env(HANDOFF_THREADS)

foreach lib_file $::env(LIB_FILES) {
    read_liberty $lib_file
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the built tree. A name that the constraints
# give and the netlist lacks would be written as nothing at all, so any
# warning but the expected ones stops the session.
set ::clock_tree_built 1
with_output_to_variable text {read_sdc $::env(SDC_FILE)}
puts -nonewline $text
foreach line [split $text \n] {
    if {![regexp -nocase {warning|error} $line]} {
        continue
    }
    set expected 0
    foreach message $::env(EXPECTED_MESSAGES) {
        if {[string first $message $line] >= 0} {
            set expected 1
        }
    }
    if {!$expected} {
        error "read_sdc $::env(SDC_FILE): $line"
    }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The worst setup and hold path through each port, with the credit that the
# timer gave it for the clock path shared by its two ends (ps).
set channel [open $::env(OUTPUT_PORTS) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {setup hold} delay {max min} {
        set ends [find_timing_paths $through $port -path_delay $delay -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            puts $channel [format "port %s %s - 0.000" [get_full_name $port] $side]
            continue
        }
        set end [lindex $ends 0]
        puts $channel [format "port %s %s %.3f %.3f" [get_full_name $port] $side \
                           [sta::time_sta_ui [$end slack]] [expr {abs([sta::time_sta_ui [$end crpr]])}]]
    }
}
close $channel

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Only the writing session measures the arrivals and writes the constraints.
if {$::env(OUTPUT_SDC) ne ""} {
    # Each clock with registers: the mean arrival at them, and the early and
    # late arrival at the pin that the port delays count from.
    set channel [open $::env(OUTPUT_ARRIVALS) w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set reference [at_mean_arrival $name]
        if {[llength $reference] != 4} {
            continue
        }
        set pin [lindex $reference 3]
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $name at [get_full_name $pin]: $text"
        }
        puts $channel [format "clock %s %.3f %.3f %.3f %s" $name [mean_clock_arrival $name] \
                           $early $late [get_full_name $pin]]
    }
    close $channel

    write_sdc -digits 3 $::env(OUTPUT_SDC)
}
