# ============================================================================
# handoff_timing.tcl    flat timing with the worst paths of each group
# ============================================================================

# The flat session loads the design, writes its own reports and port path
# records, and fails on any fault of loading. The groups follow in the same
# session.
source [file join [file dirname [info script]] flat_timing.tcl]

set group_count $::env(GROUP_PATH_COUNT)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Register clock and data pins, inside the named partition instance or in
# the spine for an empty name.
proc register_pins {kind instance} {
    global prd_corr_instances
    set found {}
    foreach pin [all_registers -edge_triggered -$kind] {
        set owner ""
        regexp {^([^/]+)/} [get_full_name $pin] -> owner
        if {$owner ni $prd_corr_instances} {
            set owner ""
        }
        if {$owner eq $instance} {
            lappend found $pin
        }
    }
    return $found
}

proc cell_pins {kind patterns} {
    set found {}
    foreach pin [register_pins $kind ""] {
        set cell [get_full_name [$pin instance]]
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                lappend found $pin
                break
            }
        }
    }
    return $found
}

proc ports_of {patterns {direction ""}} {
    set found {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {$direction eq "" || [get_property $port direction] eq $direction} {
                lappend found $port
            }
        }
    }
    return $found
}

set pusch_ports  $::env(PUSCH_PORTS)
set reset_ports  $::env(RESET_PORTS)
set reset_starts [concat [ports_of $reset_ports] [cell_pins clock_pins $::env(RESET_CELLS)]]
set pusch_starts [concat [ports_of $pusch_ports input] [cell_pins clock_pins $::env(PUSCH_CELLS)]]
set pusch_ends   [concat [ports_of $pusch_ports output] [cell_pins data_pins $::env(PUSCH_CELLS)]]

set apart [lmap port [concat [ports_of $pusch_ports] [ports_of $reset_ports]] {get_full_name $port}]
set own_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $apart} {
        lappend own_inputs $port
    }
}
set own_outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $apart} {
        lappend own_outputs $port
    }
}

# The partition pins of the budget, which leaves out the clock.
set partition_pins {}
foreach instance $prd_corr_instances {
    foreach {pattern direction spine partition} $prd_corr_pin_budget {
        lappend partition_pins {*}[get_pins -quiet $instance/$pattern]
    }
}

# Each group is one or more path queries, whose ends are merged. Hold
# between the clocks and from the raw resets is false, so those two groups
# may have no hold path.
set groups {}
set queries {}
foreach instance $prd_corr_instances {
    lappend queries [list -from [register_pins clock_pins $instance] -to [register_pins data_pins $instance]]
}
dict set groups partition $queries
dict set groups spine [list [list -from [register_pins clock_pins ""] -to [register_pins data_pins ""]]]
dict set groups partition_ports [list [list -through $partition_pins]]
dict set groups spine_ports [list [list -from $own_inputs] [list -to $own_outputs]]
dict set groups pusch [list [list -from $pusch_starts -to $pusch_ends]]
set queries {}
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch ne $capture} {
            lappend queries [list -from $launch -to $capture]
        }
    }
}
dict set groups crossings $queries
dict set groups resets [list [list -from $reset_starts]]
set hold_free {crossings resets}

# Paths between the clocks belong to the crossings alone, and the reset
# group keeps those of the raw resets, which are bounded in the same way.
set cross_clock {crossings resets}
proc same_clock {end} {
    set launch [$end startpoint_clock]
    set capture [$end endpoint_clock]
    expr {$launch eq "NULL" || $capture eq "NULL" || [get_name $launch] eq [get_name $capture]}
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# report_path_ends takes the format of the last report_checks.
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > /dev/null

set table {}
dict for {group queries} $groups {
    foreach side {setup hold} delay {max min} {
        set ends {}
        foreach query $queries {
            foreach end [find_timing_paths {*}$query -path_delay $delay -group_path_count $group_count \
                             -endpoint_path_count 1 -sort_by_slack] {
                if {$group in $cross_clock || [same_clock $end]} {
                    lappend ends $end
                }
            }
        }
        set ranked [lsort -real -index 0 [lmap end $ends {list [sta::time_sta_ui [$end slack]] $end}]]
        set ranked [lrange $ranked 0 [expr {$group_count - 1}]]
        if {![llength $ranked]} {
            if {$side eq "setup" || $group ni $hold_free} {
                error "group $group has no $side path"
            }
            lappend table [list $group $side 0 - - -]
            continue
        }
        set worst [lindex $ranked 0 1]
        lappend table [list $group $side [llength $ranked] [format %.1f [lindex $ranked 0 0]] \
                           [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
        with_output_to_variable text {sta::report_path_ends [lmap item $ranked {lindex $item 1}]}
        set channel [open $reports/${group}_${side}.rpt w]
        puts $channel $text
        close $channel
    }
}

set channel [open $reports/groups.rpt w]
puts $channel "Worst paths by group, $mode at $corner"
puts $channel ""
set header [format "%-16s %-6s %6s %10s  %-44s %s" group side paths "slack ps" startpoint endpoint]
puts $channel $header
puts $channel [string repeat - [string length $header]]
foreach row $table {
    puts $channel [format "%-16s %-6s %6s %10s  %-44s %s" {*}$row]
}
puts $channel ""
puts $channel "partition        register to register inside one partition instance"
puts $channel "spine            register to register of the spine"
puts $channel "partition_ports  through a partition pin"
puts $channel "spine_ports      from an input or to an output of the top, PUSCH and raw resets aside"
puts $channel "pusch            from the PUSCH inputs, between the PUSCH stations, or to the PUSCH outputs"
puts $channel "crossings        from one clock to the other"
puts $channel "resets           from the raw reset inputs and the reset block's registers"
puts $channel "All but the crossings and resets keep to one clock. A path may belong to more than one group."
close $channel
puts "groups: [llength $table] rows written to $reports/groups.rpt"
