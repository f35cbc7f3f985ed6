# ============================================================================
# layout_checks.tcl    sign-off items of a routed level in one mode
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set mode    $::env(MODE)
set report  $::env(REPORT_FILE)
set base    [file rootname $report]
set listed  20

set figures {}
proc figure {name value {details {}}} {
    global figures
    lappend figures [list $name $value $details]
}

proc microns {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    split [string trimright $text \n] \n
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The parasitics are in place before the SDC is read, because its port
# budgets take the mean clock arrival of the routed tree.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef
file delete $base.spef

# The timer warns of each pattern, filter or name that matches nothing while
# the SDC is read. Its other warnings are listed apart.
set ::clock_tree_built 1
log_begin $base.sdc.log
read_sdc $::env(SDC_FILE)
log_end
set_propagated_clock [all_clocks]

set unmatched {}
set warnings {}
foreach line [read_lines $base.sdc.log] {
    if {![regexp {^\[(WARNING|ERROR)} $line]} {
        continue
    }
    if {[regexp {not found|keeps nothing|matches nothing|nothing is named|does nothing|there is no|no \S+ match} $line]} {
        lappend unmatched $line
    } else {
        lappend warnings $line
    }
}
figure "unmatched sdc objects" [llength $unmatched] $unmatched
figure "other sdc warnings" [llength $warnings] $warnings

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# The timer's check prints one counted warning for each kind of gap, with
# the objects below it. Any other line is not understood and stops the run.
proc setup_gaps {option path} {
    check_setup -verbose $option > $path
    set count 0
    set names {}
    foreach line [read_lines $path] {
        if {[regexp {^Warning: There (is|are) (\d+) } $line -> - number]} {
            incr count $number
        } elseif {[regexp {^\s+(\S.*)$} $line -> name]} {
            lappend names $name
        } elseif {[string trim $line] ne ""} {
            error "$path: unread line '$line'"
        }
    }
    if {[llength $names] != $count} {
        error "$path: $count gaps counted and [llength $names] listed"
    }
    return [list $count $names]
}

# An input port that drives nothing ends no path. It is listed as unread and
# left to sign-off's structure check. The spares' inputs sit on constant tie
# nets, so the timer lists none of them here, and one that shows up fails.
lassign [setup_gaps -unconstrained_endpoints $base.unconstrained.txt] count names
set endpoints {}
set unread {}
foreach name $names {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
        ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
        lappend unread $name
    } else {
        lappend endpoints $name
    }
}
figure "unconstrained endpoints" [llength $endpoints] [lrange $endpoints 0 [expr {$listed - 1}]]
figure "unread inputs" [llength $unread] [lrange $unread 0 [expr {$listed - 1}]]

foreach {name option} {
    "inputs without delay"    -no_input_delay
    "outputs without delay"   -no_output_delay
} {
    lassign [setup_gaps $option $base.[string trimleft $option -].txt] count names
    figure $name $count [lrange $names 0 [expr {$listed - 1}]]
}

# The spare flops are unclocked by design, because a metal-only fix joins
# the clock pin of the one it takes to a leaf of its domain. A pin is split
# off only as the CLK of a spare_* SDFH instance whose net a TIELO cell
# drives alone, and each such pin is listed with that evidence.
proc spare_clock_pin {name} {
    global block
    if {![regexp {^(spare_\d+_\w+)/CLK$} $name -> inst_name]} {
        return ""
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        return ""
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        return ""
    }
    set driver [lindex $drivers 0]
    set tie    [[$driver getInst] getMaster]
    if {![string match TIELO* [$tie getName]]} {
        return ""
    }
    return "$name ([[$inst getMaster] getName]) on [$net getName] from\
            [[$driver getInst] getName]/[[$driver getMTerm] getName] ([$tie getName])"
}

lassign [setup_gaps -no_clock $base.no_clock.txt] count names
set unclocked {}
set spare_clocks {}
foreach name $names {
    set evidence [spare_clock_pin $name]
    if {$evidence eq ""} {
        lappend unclocked $name
    } else {
        lappend spare_clocks $evidence
    }
}
figure "unclocked registers" [llength $unclocked] [lrange $unclocked 0 [expr {$listed - 1}]]
figure "spare clock pins on a tie net" [llength $spare_clocks] $spare_clocks

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

figure "setup WNS (ps)" [format %.1f [worst_slack -max]]
figure "hold WNS (ps)"  [format %.1f [worst_slack -min]]
report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -digits 1 \
    -format end > $base.slack.rpt

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro must be fixed, lie inside the die and overlap no other instance.
# Macros stand on the M4 track grid and the partitions on the spine's
# edges, not on the rows' site grid, so the site grid is not asked for.
set die    [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc overlap {first second} {
    expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}

set faults {}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    set at   "([microns [$box xMin]], [microns [$box yMin]])"
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "$name at $at reaches past the die"
    }
}

foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        if {[overlap [$first getBBox] [$second getBBox]]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}

set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        if {[overlap $box [$macro getBBox]]} {
            incr covered
            if {$covered <= $listed} {
                lappend faults "[$inst getName] lies on [$macro getName]"
            }
        }
    }
}

figure "macros" [llength $macros]
figure "macro faults" [expr {[llength $faults] + max(0, $covered - $listed)}] \
    [lrange $faults 0 [expr {$listed - 1}]]

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

set open {}
set count 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr count
            if {[llength $open] < $listed} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
figure "open supply pins" $count $open

# The grid check fails on a shape or an instance that its net does not
# reach, and lists them in its error file.
foreach net_name {VDD VSS} {
    set error_file $base.grid_$net_name.rpt
    file delete $error_file
    if {[catch {check_power_grid -net $net_name -error_file $error_file} message]} {
        set details [list $message]
        if {[file exists $error_file]} {
            lappend details {*}[lrange [read_lines $error_file] 0 [expr {$listed - 2}]]
        }
        figure "$net_name grid faults" 1 $details
    } else {
        figure "$net_name grid faults" 0
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set nets 0
set unrouted {}
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
        incr count
        if {[llength $unrouted] < $listed} {
            lappend unrouted [$net getName]
        }
    }
}
figure "nets with pins" $nets
figure "nets without wires" $count $unrouted

drt::check_drc -output_file $base.drc.rpt
set markers {}
foreach line [read_lines $base.drc.rpt] {
    if {[regexp {^violation type:\s*(.*)$} $line -> kind]} {
        lappend markers $kind
    }
}
set kinds {}
foreach kind [lsort -unique $markers] {
    lappend kinds "[llength [lsearch -all -exact $markers $kind]] $kind"
}
figure "router violations" [llength $markers] $kinds

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $report w]
puts $channel [format "%-28s %s" "design" [$block getName]]
puts $channel [format "%-28s %s" "mode" $mode]
puts $channel [format "%-28s %s" "corner" $corner]
foreach entry $figures {
    lassign $entry name value details
    puts $channel [format "%-28s %s" $name $value]
    foreach detail $details {
        puts $channel "    $detail"
    }
}
close $channel
