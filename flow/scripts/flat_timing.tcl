# ============================================================================
# flat_timing.tcl    flat timing of the top and its four partitions
# ============================================================================

set_thread_count $::env(TIMING_THREADS)

set mode        $::env(TIMING_MODE)
set corner      $::env(TIMING_CORNER)
set reports     $::env(REPORTS_DIR)
set path_count  $::env(PATH_COUNT)
file mkdir $reports

# Runs a loading step and returns the warnings that it printed. The note
# that no LEF was read is expected, because the design is linked for timing
# alone.
proc checked {step script} {
    set failed [catch {with_output_to_variable text {uplevel 1 $script}} message]
    puts -nonewline $text
    if {$failed} {
        error "$step: $message"
    }
    set faults {}
    foreach line [split $text \n] {
        if {[regexp {WARNING|ERROR} $line] && ![string match {*LPN-0068*} $line]} {
            lappend faults $line
        }
    }
    return $faults
}

proc refuse {step faults} {
    if {[llength $faults]} {
        error "$step: [llength $faults] warnings, first: [lindex $faults 0]"
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# One corner a session, because a second corner's libraries mix their delays
# into the clock latencies of the first.
foreach lib_file $::env(LIB_FILES) {
    refuse "read_liberty $lib_file" [checked liberty [list read_liberty $lib_file]]
}

set top $::env(TOP)
refuse "read_verilog" [checked netlist {
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(PARTITION_NETLIST)
}]
refuse "link_design $top" [checked link {
    if {![link_design -no_black_boxes $top]} {
        error "cells without a Liberty view are left in $top"
    }
}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The partition's SPEF is read once for each instance of it.
source $::env(BUDGET_FILE)
refuse "read_spef $::env(TOP_SPEF)" [checked spef {read_spef $::env(TOP_SPEF)}]
foreach instance $prd_corr_instances {
    refuse "read_spef -path $instance" [checked spef {
        read_spef -path $instance $::env(PARTITION_SPEF)
    }]
}

# read_spef keeps quiet about nets that a file lacks. A driver without
# parasitics fails the run unless its net has no load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets of the SDC count from the built tree.
set ::clock_tree_built 1
set constraint_faults [checked sdc {read_sdc $::env(SDC_FILE)}]
set_propagated_clock [all_clocks]

# The top's constraints see the partitions as blocks. The partitions' SRAMs
# have one Liberty view for every corner, so they are derated here by 10%
# each way, as the partition's constraints derate them.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures {}
proc figure {name value} {
    global figures
    lappend figures $name $value
}

figure design $top
figure mode $mode
figure corner $corner

foreach side {setup hold} delay {max min} {
    figure "$side WNS (ps)" [format %.1f [worst_slack -$delay]]
    figure "$side TNS (ps)" [format %.1f [total_negative_slack -$delay]]
    figure "$side violating endpoints" [sta::endpoint_violation_count $delay]

    set ends [find_timing_paths -path_delay $delay -group_path_count $path_count \
                  -endpoint_path_count 1 -sort_by_slack]
    set groups {}
    foreach end $ends {
        set group [$end path_group_name]
        if {![dict exists $groups $group]} {
            dict set groups $group [get_property $end slack]
        }
    }
    dict for {group slack} $groups {
        figure "$side WNS $group (ps)" [format %.1f $slack]
    }

    # report_path_ends takes the format of the last report_checks.
    report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > /dev/null
    with_output_to_variable text {sta::report_path_ends [lrange $ends 0 [expr {$path_count - 1}]]}
    set channel [open $reports/${side}_paths.rpt w]
    puts $channel $text
    close $channel
}

with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set channel [open $reports/unconstrained.rpt w]
puts $channel $text
close $channel
set unconstrained 0
if {[string match *unconstrained* $text] &&
    ![regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained]} {
    error "check_setup gave an unconstrained count that cannot be read"
}
set names {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend names $name
    }
}
if {[llength $names] != $unconstrained} {
    error "check_setup counted $unconstrained unconstrained endpoints and listed [llength $names]"
}

# The timer lists an input port that has an input delay and drives nothing
# as an unconstrained endpoint, although it ends no path. Such a port is
# counted as an unread input, as in the layout checks, and the flat timing
# check holds it to the sign-off's list of unread inputs.
set endpoints {}
set unread {}
foreach name $names {
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input" &&
        ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        lappend unread $name
    } else {
        lappend endpoints $name
    }
}
figure "unconstrained endpoints" [llength $endpoints]
figure "unread inputs" [llength $unread]
figure "unread input names" [expr {[llength $unread] ? [join $unread ,] : "none"}]

# ----------------------------------------------------------------------------
# Clock arrival at each partition
# ----------------------------------------------------------------------------

# Both sides of a partition port count from the mean arrival of clk at the
# partition's registers, midway between early and late, as the partition's
# port budgets do. Macro clock pins are left out. The spine's own mean is
# given beside them.
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
        continue
    }
    if {![regexp {^([^/]+)/} [get_full_name $pin] -> instance] || $instance ni $prd_corr_instances} {
        set instance $top
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        dict lappend arrivals $instance [expr {($early + $late) / 2}]
    }
}
set reference {}
foreach instance $prd_corr_instances {
    if {![dict exists $arrivals $instance]} {
        error "clk reaches no register of $instance"
    }
    set times [dict get $arrivals $instance]
    dict set reference $instance [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    figure "clk mean arrival $instance (ps)" [format %.1f [dict get $reference $instance]]
}
set times [dict get $arrivals $top]
figure "clk mean arrival $top (ps)" [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]

# ----------------------------------------------------------------------------
# Paths through the partition pins
# ----------------------------------------------------------------------------

# One line for the worst setup and the worst hold path through each pin of
# each instance. The crossing is the first pin of the path on the far side
# of the partition edge, so the wire across the edge counts to the driving
# side.
set period [get_property [get_clocks clk] period]
set channel [open $reports/port_paths.txt w]
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel [format "period %.3f" $period]
dict for {instance time} $reference {
    puts $channel [format "reference %s %.3f" $instance $time]
}

set pin_count 0
foreach instance $prd_corr_instances {
    foreach {pattern direction spine partition} $prd_corr_pin_budget {
        foreach pin [get_pins -quiet $instance/$pattern] {
            set name [string range [get_full_name $pin] [string length $instance/] end]
            set pin_direction [get_property $pin direction]
            incr pin_count
            foreach side {setup hold} delay {max min} {
                set ends [find_timing_paths -through $pin -path_delay $delay \
                              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
                if {![llength $ends]} {
                    with_output_to_variable text [list report_constant $pin]
                    set inner [get_nets -quiet $instance/$name]
                    if {[lindex $text end] in {0 1}} {
                        set reason constant
                    } elseif {$inner eq "" || ![llength [get_pins -quiet -of_objects $inner]]} {
                        set reason unconnected
                    } else {
                        set reason untimed
                    }
                    puts $channel "nopath $side $instance $name $pin_direction $reason"
                    continue
                }

                # The methods of a path end are used here, because point
                # objects taken by get_property went stale after some
                # thousand paths.
                set end [lindex $ends 0]
                set crossing ""
                set entering [expr {$pin_direction eq "input"}]
                set before ""
                foreach point [$end points] {
                    set inside [string match $instance/* [get_full_name [$point pin]]]
                    if {$before ne "" && $inside != $before && $inside == $entering} {
                        set crossing [sta::time_sta_ui [$point arrival]]
                        break
                    }
                    set before $inside
                }
                if {$crossing eq ""} {
                    error "the $side path through $instance/$name never crosses the partition edge"
                }
                set edge [sta::time_sta_ui [$end target_clk_time]]
                puts $channel [format "path %s %s %s %s %.3f %.3f %.3f %s %s" \
                    $side $instance $name $pin_direction [sta::time_sta_ui [$end slack]] $edge $crossing \
                    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
            }
        }
    }
}
close $channel
figure "partition pins" $pin_count

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Names in the constraints that the netlist lacks leave the reports valid
# for the netlist, so the session writes them and fails after. The figures
# also go to the log, because make deletes the summary of a failed session.
figure "constraint faults" [llength $constraint_faults]
set channel [open $reports/summary.rpt w]
foreach {name value} $figures {
    puts $channel [format "%-36s %s" $name $value]
    puts [format "%-36s %s" $name $value]
}
close $channel

if {[llength $constraint_faults]} {
    error "the constraints gave [llength $constraint_faults] warnings, first: [lindex $constraint_faults 0]"
}
