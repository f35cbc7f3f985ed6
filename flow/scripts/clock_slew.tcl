# ============================================================================
# clock_slew.tcl    clock-tree slew against the SDC's clock-path limit
# ============================================================================

source $::env(SETTINGS)
set_thread_count $thread_count

set mode        $::env(SLEW_MODE)
set corner      $::env(SLEW_CORNER)
set reports     $::env(REPORTS_DIR)
set worst_count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 20}]
file mkdir $reports

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Missing inputs
set lib_files [regexp -all -inline {\S+} $::env(LIB_FILES)]
set missing {}
foreach path [concat $::env(INPUT_DB) $::env(SPEF_FILE) $::env(SDC_FILE) $lib_files] {
    if {![file isfile $path]} {
        lappend missing $path
    }
}
if {![llength $lib_files]} {
    lappend missing "Liberty files of corner $corner"
}
if {[llength $missing]} {
    error "[llength $missing] inputs are missing: [join $missing {, }]"
}

# Libraries, layout and parasitics
foreach lib_file $lib_files {
    read_liberty $lib_file
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set design [$block getName]

# The SDC's limits and the slews read below share the libraries' unit,
# which must be the ps of the SDC.
if {[sta::unit_scale time] != 1e-12} {
    error "the libraries set a time unit of [sta::unit_scale time] s, where the SDC is in ps"
}

# ----------------------------------------------------------------------------
# Clock-path limit
# ----------------------------------------------------------------------------

# set_max_transition is wrapped while the SDC is read, and each limit that
# names clocks is kept for its edges. A limit without -clock_path or
# -data_path binds both kinds of path. The SDC calls the global command,
# which is imported from sta, so both names are wrapped.
set clock_limits {}

proc record_limit {arguments} {
    global clock_limits
    set flags {}
    set values {}
    foreach argument $arguments {
        if {$argument in {-clock_path -data_path -rise -fall}} {
            lappend flags $argument
        } else {
            lappend values $argument
        }
    }
    if {"-data_path" in $flags && "-clock_path" ni $flags} {
        return
    }
    set edges {}
    foreach edge {rise fall} {
        if {"-$edge" in $flags || ("-rise" ni $flags && "-fall" ni $flags)} {
            lappend edges $edge
        }
    }
    set limit [lindex $values 0]
    foreach object [concat {*}[lrange $values 1 end]] {
        if {[catch {sta::object_type $object} type] || $type ne "Clock"} {
            continue
        }
        set name [get_name $object]
        foreach edge $edges {
            if {![dict exists $clock_limits $name $edge] || $limit < [dict get $clock_limits $name $edge]} {
                dict set clock_limits $name $edge $limit
            }
        }
    }
}

# Wrapped commands
foreach name {::sta::set_max_transition ::set_max_transition} {
    if {[info commands $name] eq ""} {
        continue
    }
    rename $name ${name}_sdc
    proc $name {args} [format {
        record_limit $args
        uplevel 1 [list %s {*}$args]
    } ${name}_sdc]
}

# SDC warnings are listed in the report and fail nothing, because a limit
# that names no clock is caught below.
set ::clock_tree_built 1
if {[catch {with_output_to_variable sdc_text {read_sdc $::env(SDC_FILE)}} message]} {
    error "read_sdc $::env(SDC_FILE): $message"
}
puts -nonewline $sdc_text
set constraint_warnings [lsearch -all -inline -regexp [split $sdc_text \n] {WARNING|ERROR}]
set_propagated_clock [all_clocks]

# Limits of every clock edge
if {![dict size $clock_limits]} {
    error "$::env(SDC_FILE) sets no clock-path slew limit (set_max_transition -clock_path on clocks)"
}
set unlimited {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
        if {![dict exists $clock_limits $name $edge]} {
            lappend unlimited "$name $edge"
        }
    }
}
if {[llength $unlimited]} {
    error "the SDC leaves clock edges without a clock-path slew limit: [join $unlimited {, }]"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc is_port {object} {
    expr {[sta::object_type $object] eq "Port" || [$object is_top_level_port]}
}

proc pin_kind {pin} {
    if {[is_port $pin]} {
        return port
    }
    set instance [$pin instance]
    if {[get_property $instance is_memory]} {
        return sram
    }
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        return partition
    }
    if {[get_property $pin is_register_clock]} {
        return register
    }
    foreach kind {clock_gate buffer inverter} {
        if {[get_property $instance is_$kind]} {
            return [string map {clock_gate gate} $kind]
        }
    }
    return logic
}

# The walk starts at each clock's sources and takes every load of every
# clock net. It goes on through a cell where the timer carries the clock to
# an output (buffers, inverters, gates, muxes) and ends at registers, SRAMs
# and partitions. Each pin keeps the clocks that reach it.
set network {}
set drivers {}
set unmapped {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set queue [get_property $clock sources]
    foreach source $queue {
        dict set network [get_full_name $source] [list $source $clock_name]
    }
    while {[llength $queue]} {
        set driver [lindex $queue 0]
        set queue [lrange $queue 1 end]
        dict set drivers [get_full_name $driver] 1
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        foreach load [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
            set name [get_full_name $load]
            if {$name eq [get_full_name $driver]} {
                continue
            }
            if {[dict exists $network $name]} {
                set known [dict get $network $name]
                if {$clock_name ni [lrange $known 1 end]} {
                    dict set network $name [concat $known $clock_name]
                }
                continue
            }
            dict set network $name [list $load $clock_name]
            if {[is_port $load]} {
                continue
            }
            set instance [$load instance]
            if {[get_property $instance liberty_cell] eq ""} {
                lappend unmapped [get_full_name $instance]
                continue
            }
            foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
                if {[sta::is_clock $output] && ![dict exists $network [get_full_name $output]]} {
                    dict set network [get_full_name $output] [list $output $clock_name]
                    lappend queue $output
                }
            }
        }
    }
}

if {![dict size $network]} {
    error "no clock pins were found in $design"
}
if {[llength $unmapped]} {
    error "[llength $unmapped] cells of the clock network have no Liberty view, first [lindex $unmapped 0]"
}

# A register outside the walk (a tree cut by case analysis, a clock without
# a source) fails the check. Spare flops have their clock pin tied low until
# a fix uses one, so a spare clock pin on a net that a tie cell drives is
# counted apart.
set unreached {}
set spare_pins 0
foreach pin [all_registers -clock_pins] {
    if {[dict exists $network [get_full_name $pin]]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set tied 0
    if {[string match spare_* [[$iterm getInst] getName]] && $net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {$tied} {
        incr spare_pins
    } else {
        lappend unreached [get_full_name $pin]
    }
}
puts "spare clock pins on a tie net: $spare_pins"

if {[llength $unreached]} {
    error "[llength $unreached] register clock pins lie outside the clock network, first [lindex $unreached 0]"
}

# A tree net without parasitics would be timed as an ideal wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name] && [dict exists $drivers $name]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] clock net drivers have no parasitics, first [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

# Both edges of every pin, under the tightest limit of its clocks
set readings {}
set unread {}
dict for {name entry} $network {
    set pin [lindex $entry 0]
    set clocks [lrange $entry 1 end]
    set kind [pin_kind $pin]
    set cell [expr {$kind eq "port" ? "-" : [get_property [$pin instance] ref_name]}]
    foreach edge {rise fall} {
        set limit ""
        foreach clock $clocks {
            set value [dict get $clock_limits $clock $edge]
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
        set slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $slew] || ($slew <= 0 && $kind ne "port")} {
            lappend unread "$name $edge"
            continue
        }
        lappend readings [list $slew $limit $edge $kind [join $clocks ,] $cell $name]
    }
}
if {[llength $unread]} {
    error "[llength $unread] clock pin edges have no slew, first [lindex $unread 0]"
}

# Pins over the limit
set readings [lsort -real -decreasing -index 0 $readings]
set over {}
foreach reading $readings {
    if {[lindex $reading 0] > [lindex $reading 1]} {
        lappend over $reading
    }
}

# One line a pin, at its worse edge.
proc pin_lines {readings count} {
    set lines {}
    set seen {}
    foreach reading $readings {
        lassign $reading slew limit edge kind clocks cell name
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        lappend lines [format "%9.1f  %10.1f  %-4s  %-9s  %-8s  %-22s  %s" \
            $slew $limit $edge $kind $clocks $cell $name]
        if {[dict size $seen] == $count} {
            break
        }
    }
    return $lines
}

set kinds {}
foreach reading $readings {
    dict lappend kinds [lindex $reading 3] $reading
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Summary figures
set tightest [tcl::mathfunc::min {*}[lmap {name edges} $clock_limits {tcl::mathfunc::min {*}[dict values $edges]}]]
set over_pins [llength [lsort -unique [lmap reading $over {lindex $reading end}]]]
lassign [lindex $readings 0] worst_slew worst_limit worst_edge worst_kind
set worst_pin [lindex $readings 0 end]

set summary {}
lappend summary design $design mode $mode corner $corner
dict for {name edges} $clock_limits {
    lappend summary "limit $name (ps)" [format "%.1f rise, %.1f fall" [dict get $edges rise] [dict get $edges fall]]
}
lappend summary "limit (ps)" [format %.1f $tightest]
lappend summary "pins read" [dict size $network]
lappend summary "pins over" $over_pins
lappend summary "worst slew (ps)" [format %.1f $worst_slew]
lappend summary "worst pin" "$worst_pin ($worst_kind, $worst_edge)"
lappend summary "constraint warnings" [llength $constraint_warnings]
lappend summary verdict [expr {$over_pins ? "FAIL" : "PASS"}]

# Full report
set header "slew (ps)  limit (ps)  edge  kind       clock     cell                    pin"
set text {}
foreach {name value} $summary {
    lappend text [format "%-36s %s" $name $value]
}
lappend text "" "kind       pins   worst (ps)  pin"
dict for {kind entries} $kinds {
    set pins [llength [lsort -unique [lmap reading $entries {lindex $reading end}]]]
    lappend text [format "%-9s  %5d  %10.1f  %s" $kind $pins [lindex $entries 0 0] [lindex $entries 0 end]]
}
lappend text "" "worst pins" $header {*}[pin_lines $readings $worst_count]
lappend text "" "over the limit" $header {*}[pin_lines $over [llength $over]]
lappend text "" "constraint warnings" {*}$constraint_warnings

set channel [open $reports/clock_slew.rpt w]
puts $channel [join $text \n]
close $channel

# The log ends with the first pins over the limit and the figures, because
# make shows only its tail. Only a passing session writes its summary.
foreach line [lrange [pin_lines $over [llength $over]] 0 9] {
    puts "over  $line"
}
foreach {name value} $summary {
    puts [format "%-36s %s" $name $value]
}

if {$over_pins} {
    error "$over_pins clock pins of $design are over the clock-path limit in $mode at $corner"
}

set channel [open $reports/summary.rpt w]
foreach {name value} $summary {
    puts $channel [format "%-36s %s" $name $value]
}
close $channel
