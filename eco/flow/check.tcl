# ============================================================================
# check.tcl    extracted timing of the touched paths and their repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $route_thread_count

set kinds [dict create]
foreach line [read_lines $::env(TOUCHED_NETS)] {
    dict set kinds [lindex $line 0] [lindex $line 1]
}
set touched [dict keys $kinds]
set guards  [read_lines $::env(GUARD_NETS)]
set start   [read_slacks $::env(START_TIMING)]
set prefix  [file rootname $::env(OUTPUT_DB)]

# ----------------------------------------------------------------------------
# Touched endpoints
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
    get_full_name [get_pins [pin_name $iterm]]
}

proc is_data_pin {iterm} {
    expr {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {D SI SE}
          && [[$iterm getInst] findITerm CLK] ne "NULL"}
}

# The endpoints of every path through a touched data net, and the data
# pins of the registers on it. Tie nets carry constants and are passed over. A touched clock leaf moves the clock of its
# registers, so their data pins and every path that they launch count.
proc touched_endpoints {nets} {
    global kinds scenes
    set ends {}
    foreach name $nets {
        set net [find_net $name]
        if {$net eq "NULL"} {
            continue
        }
        set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : ""}]
        if {$kind eq "tie"} {
            continue
        }
        set clock [expr {$kind eq "clock"}]
        set starts {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$clock && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend starts [get_pins [pin_name $iterm]]
                foreach pin {D SI SE} {
                    set data [$inst findITerm $pin]
                    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                        lappend ends [sta_pin $data]
                    }
                }
            } elseif {!$clock && [is_data_pin $iterm]} {
                lappend ends [sta_pin $iterm]
            }
        }
        foreach scene $scenes {
            foreach side {max min} {
                if {$clock} {
                    set paths {}
                    foreach pin $starts {
                        lappend paths {*}[find_timing_paths -from $pin -path_delay $side -scene $scene \
                            -group_path_count 100000 -endpoint_path_count 1]
                    }
                } else {
                    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $side \
                        -scene $scene -group_path_count 100000 -endpoint_path_count 1]
                }
                foreach path $paths {
                    lappend ends [get_full_name [get_property $path endpoint]]
                }
            }
        }
    }
    lsort -unique $ends
}

# {endpoint scene side slack} of each touched endpoint below its margin
proc misses {ends table} {
    global scenes eco_setup_margin eco_hold_margin
    set found {}
    foreach endpoint $ends {
        foreach scene $scenes {
            foreach side {max min} {
                if {![dict exists $table $scene $side $endpoint]} {
                    continue
                }
                set slack [dict get $table $scene $side $endpoint]
                set margin [expr {$side eq "max" ? $eco_setup_margin : $eco_hold_margin}]
                if {$slack < $margin} {
                    lappend found [list $endpoint $scene $side $slack]
                }
            }
        }
    }
    return $found
}

extract_scenes ${prefix}_0.spef
set ends  [touched_endpoints $touched]
set table [endpoint_slacks $eco_slack_bound]
set found [misses $ends $table]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A spare is free while its inputs are on its island's tie net and its
# output is open.
proc free_spare {inst} {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[is_supply_iterm $iterm]} {
            continue
        }
        if {[$iterm isOutputSignal] ? $net ne "NULL" : ($net eq "NULL" || [$net getName] ne "spare_${island}_low")} {
            return 0
        }
    }
    return 1
}

proc is_supply_iterm {iterm} {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}
}

# Free spares of the given masters within reach (um) of a point, nearest first
proc free_spares {masters x y} {
    global block dbu eco_repair_reach
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters || ![free_spare $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {double(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / $dbu}]
        if {$distance <= $eco_repair_reach} {
            lappend found [list $inst $distance]
        }
    }
    lsort -real -index 1 $found
}

# The endpoint's pin moves behind a free spare buffer, or behind a pair of
# free INVx2 where no buffer is within reach, so that only its own path
# gains the delay.
set repair_count 0
proc repair_hold {endpoint} {
    global block eco_repair_cells eco_repair_inverter repair_count
    set inst [find_inst [file dirname $endpoint]]
    set iterm [find_iterm $inst [file tail $endpoint]]
    set old [$iterm getNet]
    lassign [iterm_xy $iterm] x y
    set buffers [free_spares $eco_repair_cells $x $y]
    if {[llength $buffers] > 0} {
        set chain [list [lindex $buffers 0 0]]
    } else {
        set inverters [free_spares [list $eco_repair_inverter] $x $y]
        if {[llength $inverters] < 2} {
            error "no free spare buffer or INVx2 pair within reach of $endpoint"
        }
        set chain [list [lindex $inverters 0 0] [lindex $inverters 1 0]]
    }
    set net $old
    foreach cell $chain {
        incr repair_count
        set output [odb::dbNet_create $block eco_hold_$repair_count]
        reconnect [find_iterm $cell A] $net
        reconnect [find_iterm $cell Y] $output
        set net $output
    }
    reconnect $iterm $net
    lmap cell $chain {$cell getName}
}

# A net over a slew or load limit gets a free spare buffer next to its
# driver, which then drives the buffer alone, the stronger buffer first.
proc repair_drive {net} {
    global block eco_repair_cells repair_count
    set output [driver $net]
    if {$output eq ""} {
        error "net [$net getName] is over a limit and has no driving cell"
    }
    lassign [iterm_xy $output] x y
    set buffer ""
    foreach master [lreverse $eco_repair_cells] {
        set found [free_spares [list $master] $x $y]
        if {[llength $found] > 0} {
            set buffer [lindex $found 0 0]
            break
        }
    }
    if {$buffer eq ""} {
        error "no free spare buffer within reach of [pin_name $output]"
    }
    incr repair_count
    set driven [odb::dbNet_create $block eco_drive_$repair_count]
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            reconnect $iterm $driven
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $driven
    }
    reconnect [find_iterm $buffer A] $net
    reconnect [find_iterm $buffer Y] $driven
    list [$buffer getName]
}

proc limit_nets {violations} {
    set names {}
    foreach violation $violations {
        lassign $violation mode check pin
        set iterm [find_iterm [find_inst [file dirname $pin]] [file tail $pin]]
        lappend names [[$iterm getNet] getName]
    }
    lsort -unique $names
}

set rounds 0
set repairs {}
set route_results {}
set limits [limit_violations]
while {([llength [lsearch -all -inline -index 2 $found min]] > 0 || [llength $limits] > 0) &&
       $rounds < $eco_repair_rounds} {
    incr rounds
    set pins_before [net_pins]
    foreach name [limit_nets $limits] {
        lappend repairs [list $rounds $name [repair_drive [find_net $name]]]
    }
    foreach endpoint [lsort -unique [lmap miss [lsearch -all -inline -index 2 $found min] {lindex $miss 0}]] {
        if {[file dirname $endpoint] eq "."} {
            error "hold misses at port $endpoint, which no spare can mend"
        }
        lappend repairs [list $rounds $endpoint [repair_hold $endpoint]]
    }
    set changed [changed_nets $pins_before [net_pins]]
    foreach name $changed {
        if {![dict exists $kinds $name]} {
            dict set kinds $name repair
        }
    }
    set touched [dict keys $kinds]

    set wires_before [wire_digests]
    set result [route_held $changed $guards $reports/eco_repair_${rounds}_drc.rpt]
    set moved [write_wire_report $reports/eco_repair_${rounds}_wires.rpt $wires_before [wire_digests] \
        $changed $result [guard_clearances $changed $guards $eco_guard_reach]]
    if {[llength $moved] > 0} {
        error "repair round $rounds changed the wires of [llength $moved] other nets, such as [lindex $moved 0]"
    }
    lappend route_results [list $rounds [llength $changed] [dict get $result markers]]

    extract_scenes ${prefix}_$rounds.spef
    set ends  [touched_endpoints $touched]
    set table [endpoint_slacks $eco_slack_bound]
    set found [misses $ends $table]
    set limits [limit_violations]
}
write_lines $::env(CHECK_NETS) [lmap name $touched {format "%-40s %s" $name [dict get $kinds $name]}]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc slack_text {table scene side endpoint {digits 1}} {
    if {![dict exists $table $scene $side $endpoint]} {
        return "-"
    }
    format %.${digits}f [dict get $table $scene $side $endpoint]
}

set channel [open $reports/eco_check_endpoints.rpt w]
puts $channel "# Touched endpoints: setup and hold slack (ps) at the start and after the ECO, by"
puts $channel "# mode and corner. A dash is an endpoint that is new or untimed."
puts $channel ""
set titles [format "%-48s" ""]
set columns [format "%-48s" endpoint]
foreach scene $scenes {
    append titles [format "  %-31s" [dict get $scene_names $scene]]
    append columns [format "  %7s %7s %7s %7s" setup after hold after]
}
puts $channel $titles
puts $channel $columns
foreach endpoint $ends {
    set line [format "%-48s" $endpoint]
    foreach scene $scenes {
        append line "  "
        foreach side {max min} {
            append line [format " %7s %7s" [slack_text $start $scene $side $endpoint] \
                [slack_text $table $scene $side $endpoint]]
        }
    }
    puts $channel $line
}
close $channel

set route_report $::env(ROUTE_REPORT)
proc report_figure {path key} {
    foreach line [read_lines $path] {
        if {[string first $key $line] == 0} {
            return [lindex $line end]
        }
    }
    error "$path gives no $key"
}

set leaf_slews {}
dict for {name kind} $kinds {
    if {$kind eq "clock"} {
        lappend leaf_slews [format "%s %.1f ps" $name [net_slew [find_net $name]]]
    }
}

set guard_end [get_full_name [get_pins [lindex $eco_guard_path 1]]]

set channel [open $reports/eco_check.rpt w]
puts $channel [format "%-36s %s" "nets touched" [llength $touched]]
puts $channel [format "%-36s %s" "nets routed by the route stage" [report_figure $route_report "nets routed again"]]
puts $channel [format "%-36s %s" "router violations, route stage" [report_figure $route_report "router violations"]]
foreach entry $route_results {
    lassign $entry round count markers
    puts $channel [format "%-36s %s nets, %s router violations" "repair round $round routed" $count $markers]
}
puts $channel [format "%-36s %s" "touched endpoints" [llength $ends]]
puts $channel [format "%-36s %s" "setup misses (below $eco_setup_margin ps)" [llength [lsearch -all -inline -index 2 $found max]]]
puts $channel [format "%-36s %s" "hold misses (below $eco_hold_margin ps)" [llength [lsearch -all -inline -index 2 $found min]]]
puts $channel [format "%-36s %s" "spares used by repair" [llength [concat {*}[lmap repair $repairs {lindex $repair 2}]]]]
puts $channel [format "%-36s %s" "limit violations, start and after" \
    "[format %.0f [dict get $start limits - *]] [llength $limits]"]
puts $channel [format "%-36s %s" "touched clock leaves" [join $leaf_slews ", "]]
puts $channel ""
puts $channel "worst slack of the whole top (ps), start and after"
foreach scene $scenes {
    foreach side {max min} {
        puts $channel [format "  %-20s %-6s %9s %9s" [dict get $scene_names $scene] \
            [expr {$side eq "max" ? "setup" : "hold"}] [slack_text $start $scene $side * 2] \
            [slack_text $table $scene $side * 2]]
    }
}
puts $channel ""
puts $channel "worst touched endpoint (ps) after the ECO"
foreach scene $scenes {
    foreach side {max min} {
        set worst ""
        foreach endpoint $ends {
            if {[dict exists $table $scene $side $endpoint] &&
                ($worst eq "" || [dict get $table $scene $side $endpoint] < [lindex $worst 0])} {
                set worst [list [dict get $table $scene $side $endpoint] $endpoint]
            }
        }
        puts $channel [format "  %-20s %-6s %9s  %s" [dict get $scene_names $scene] \
            [expr {$side eq "max" ? "setup" : "hold"}] \
            [expr {$worst eq "" ? "-" : [format %.2f [lindex $worst 0]]}] [lindex $worst 1]]
    }
}
puts $channel ""
puts $channel "guarded hold path to $guard_end (ps), start and after"
foreach scene $scenes {
    puts $channel [format "  %-20s %-6s %9s %9s" [dict get $scene_names $scene] hold \
        [slack_text $start $scene min $guard_end 2] [slack_text $table $scene min $guard_end 2]]
}
puts $channel ""
foreach miss $found {
    lassign $miss endpoint scene side slack
    puts $channel [format "miss  %-48s %-10s %-6s %.1f" $endpoint [dict get $scene_names $scene] \
        [expr {$side eq "max" ? "setup" : "hold"}] $slack]
}
foreach violation $limits {
    lassign $violation mode check pin limit value
    puts $channel [format "limit %-48s %-6s max %-12s %s over %s" $pin $mode $check $value $limit]
}
foreach repair $repairs {
    lassign $repair round place cells
    puts $channel [format "repair round %d  %-48s %s" $round $place [join $cells " "]]
}
close $channel

check_places $::env(START_CELLS)
if {[llength $found] > 0} {
    error "[llength $found] touched endpoints miss their margins after $rounds repair rounds, such as [lindex $found 0]"
}
if {[llength $limits] > [dict get $start limits - *]} {
    error "the ECO leaves [llength $limits] slew, load or fanout violations, such as [lindex $limits 0]"
}
foreach entry $route_results {
    if {[lindex $entry 2] > 0} {
        error "repair round [lindex $entry 0] left [lindex $entry 2] router violations"
    }
}

write_db $::env(OUTPUT_DB)
