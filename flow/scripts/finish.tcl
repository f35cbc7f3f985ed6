# ============================================================================
# finish.tcl    final checks of the routed and filled level
# ============================================================================

source $::env(SETTINGS)
set_thread_count $route_thread_count
read_db $::env(INPUT_DB)

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The fill cells join the router's own check, since they came after it.
check_placement
drt::check_drc -output_file $reports/finish_drc.rpt
set channel [open $reports/finish_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

set antennas [check_antennas -report_file $reports/finish_antennas.rpt]

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain of the stitching report is traced again through the repair's
# buffers, from its scan input port to its scan output port, so the list that
# the shift simulation reads holds for the final layout.
set block [ord::get_db_block]
set scan_output_port scan_out

# The output ports and the scan or block pins that a net reaches through
# buffers, hold cells and inverters. Repair may feed a scan input from a twice-inverted
# copy of the flop's output, so only an odd count of inverters is a fault.
proc reached {net} {
    set found {}
    set nets [list $net 0]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net inverted]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} [$master getName] -> kind]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]
                }
            } elseif {$pin eq "SI"} {
                lappend found [list scan [$inst getName] $inverted]
            } elseif {[$master isBlock]} {
                lappend found [list block "[$inst getName] $pin" $inverted]
            }
        }
    }
    return $found
}

proc of_kind {found kind} {
    set values {}
    foreach entry $found {
        lassign $entry what name inverted
        if {$what eq $kind} {
            lappend values [expr {$inverted ? "$name (inverted)" : $name}]
        }
    }
    return $values
}

set chains [dict create]
set through {}
set channel [open $reports/scan_chains.rpt r]
foreach line [split [read $channel] \n] {
    if {[regexp {^flop (\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict lappend chains $chain $name
    } elseif {[regexp {^(\d+)\s.*through (\S+) \(\S+\) (\S+) to (\S+)$} $line -> chain inst pin back]} {
        lappend through [list $chain $inst $pin $back]
    }
}
close $channel
if {[dict size $chains] + [llength $through] == 0} {
    error "$reports/scan_chains.rpt lists no chain"
}

set scan_faults {}
dict for {chain names} $chains {
    set net [[$block findBTerm "$scan_input_port\[$chain\]"] getNet]
    set fault ""
    foreach name $names {
        set next [of_kind [reached $net] scan]
        if {$next ne [list $name]} {
            set fault "chain $chain reaches [lindex [concat $next none] 0] where $name was stitched"
            break
        }
        set net [[[$block findInst $name] findITerm QN] getNet]
    }
    if {$fault eq "" && "$scan_output_port\[$chain\]" ni [of_kind [reached $net] port]} {
        set fault "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$fault ne ""} {
        lappend scan_faults $fault
    }
}
foreach entry $through {
    lassign $entry chain inst pin back
    set entered [of_kind [reached [[$block findBTerm "$scan_input_port\[$chain\]"] getNet]] block]
    set left [of_kind [reached [[[$block findInst $inst] findITerm $back] getNet]] port]
    if {$entered ne [list "$inst $pin"] || $left ne [list "$scan_output_port\[$chain\]"]} {
        lappend scan_faults "chain $chain does not run from $inst/$pin to $inst/$back"
    }
}

set channel [open $reports/finish_checks.rpt w]
puts $channel [format "%-32s %s" "router violations" $violations]
puts $channel [format "%-32s %s" "antenna violations" $antennas]
puts $channel [format "%-32s %s" "unplaced cells" $unplaced]
puts $channel [format "%-32s %s" "scan chains traced" [expr {[dict size $chains] + [llength $through]}]]
puts $channel [format "%-32s %s" "scan chain faults" [llength $scan_faults]]
foreach fault [lrange $scan_faults 0 19] {
    puts $channel "  $fault"
}
close $channel

if {$unplaced > 0} {
    error "$unplaced cells are not placed"
}
if {[llength $scan_faults] > 0} {
    error "scan chains differ from the stitching report: [lindex $scan_faults 0]"
}

write_db $::env(OUTPUT_DB)
