# ============================================================================
# connect.tcl    spare cells joined by the netlist patch
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
read_spef $::env(START_SPEF)

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

write_lines $reports/eco_start_cells.txt [lmap inst [$block getInsts] {place_line $inst}]
set start_pins [net_pins]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# A clock net is traced up through the tree's buffers and clock gates to
# its port. Any other driver stops the trace with an error.
proc trace_clock {net} {
    set gates {}
    set nets {}
    for {set depth 0} {$depth < 64} {incr depth} {
        lappend nets $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gates $nets]
            }
        }
        set output [driver $net]
        if {$output eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst   [$output getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            lappend gates [$inst getName]
            set input CLK
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set input A
        } else {
            error "clock net [$net getName] is driven by [$inst getName] ($master)"
        }
        set net [[find_iterm $inst $input] getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$input is open"
        }
    }
    error "the clock above [[lindex $nets 0] getName] is deeper than 64 levels"
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"
          && ![string match spare_* [$inst getName]]}
}

# Every register's leaf, with the gates above it
set leaves [dict create]
set registers 0
set gated_registers 0
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $leaves $name]} {
        lassign [trace_clock $net] port gates nets
        if {$port ne $eco_clock} {
            dict set leaves $name [dict create port $port]
            continue
        }
        dict set leaves $name [dict create port $port gates $gates sinks 0 net $net]
    }
    if {[dict get $leaves $name port] ne $eco_clock} {
        continue
    }
    dict set leaves $name sinks [expr {[dict get $leaves $name sinks] + 1}]
    incr registers
    if {[llength [dict get $leaves $name gates]] > 0} {
        incr gated_registers
    }
}

set reference_leaf [[find_iterm [find_inst $eco_clock_reference] CLK] getNet]
if {[llength [dict get $leaves [$reference_leaf getName] gates]] > 0} {
    error "$eco_clock_reference is behind [dict get $leaves [$reference_leaf getName] gates]"
}
set free_leaves {}
set gates {}
dict for {name leaf} $leaves {
    if {[dict get $leaf port] ne $eco_clock} {
        continue
    }
    if {[llength [dict get $leaf gates]] == 0} {
        lappend free_leaves $name
    } else {
        lappend gates {*}[dict get $leaf gates]
    }
}
set gates [lsort -unique $gates]

# The extracted slew of each free leaf, and its estimate on placement, so
# that a new sink's share can be added to the extracted figure.
set extracted_slew [dict create]
foreach name $free_leaves {
    dict set extracted_slew $name [net_slew [find_net $name]]
}
estimate_parasitics -placement
set estimated_slew [dict create]
foreach name $free_leaves {
    dict set estimated_slew $name [net_slew [find_net $name]]
}

# ----------------------------------------------------------------------------
# Guarded nets
# ----------------------------------------------------------------------------

# The nets of the guarded hold path, its clock nets from the port down to
# both registers included.
lassign $eco_guard_path guard_from guard_to
set guard_path [lindex [find_timing_paths -from [get_pins $guard_from] -to [get_pins $guard_to] \
    -path_delay min -corner ff] 0]
if {$guard_path eq ""} {
    error "no path runs from $guard_from to $guard_to"
}
set guard_nets $eco_guard_nets
foreach point [get_property $guard_path points] {
    set pin [get_property $point pin]
    set net [get_property $pin net]
    if {$net ne ""} {
        lappend guard_nets [get_full_name $net]
    }
}
foreach pin [list $guard_from $guard_to] {
    set inst [find_inst [file dirname $pin]]
    lappend guard_nets {*}[lmap net [lindex [trace_clock [[find_iterm $inst CLK] getNet]] 2] {$net getName}]
}
set guard_nets [lsort -unique [lmap name $guard_nets {
    set net [find_net $name]
    if {$net eq "NULL"} {
        error "guarded net $name is not in the database"
    }
    $net getName
}]]
write_lines $reports/eco_guard_nets.txt $guard_nets

proc guarded {name} {
    expr {$name in $::guard_nets}
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

source $::env(ECO_PATCH)
foreach name {eco_nets eco_cells eco_flops eco_rewire} {
    if {![info exists $name]} {
        error "the patch sets no $name"
    }
}

foreach name $eco_nets {
    if {[find_net $name] ne "NULL"} {
        error "new net $name is already in the database"
    }
    odb::dbNet_create $block $name
}

proc patch_net {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        error "net $name is neither new nor in the database"
    }
    return $net
}

# Each named spare pin leaves its island's tie net, or is open if it is an
# output.
set used [dict create]
foreach entry $eco_cells {
    set pins [lassign $entry name]
    if {![regexp {^spare_(\d+)_\w+$} $name -> island]} {
        error "$name is not a spare cell"
    }
    if {[dict exists $used $name]} {
        error "$name is used twice"
    }
    set inst [find_inst $name]
    set tie  [find_net spare_${island}_low]
    set flop [string match SDF* [[$inst getMaster] getName]]
    dict set used $name $island
    foreach pair $pins {
        lassign $pair pin net_name
        if {$flop && $pin in {CLK SE SI}} {
            error "the patch joins $name/$pin, which the clock and chain steps join"
        }
        set iterm [find_iterm $inst $pin]
        set net [patch_net $net_name]
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                error "$name/$pin already drives [[$iterm getNet] getName]"
            }
        } elseif {[$iterm getNet] ne $tie} {
            error "$name/$pin is not on its tie net spare_${island}_low"
        }
        reconnect $iterm $net
    }
}

set flops {}
foreach name $eco_flops {
    set inst [find_inst $name]
    if {![dict exists $used [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        error "$name is not a spare flop of the patch"
    }
    lappend flops $inst
}
dict for {name island} $used {
    if {[string match SDF* [[[find_inst $name] getMaster] getName]] && $name ni [lmap inst $flops {$inst getName}]} {
        error "spare flop $name is used but not listed in eco_flops"
    }
}

set rewired_nets {}
foreach entry $eco_rewire {
    lassign $entry name pin net_name
    set inst [find_inst $name]
    if {[string match spare_* [$inst getName]]} {
        error "$name is a spare cell, which eco_cells joins"
    }
    set iterm [find_iterm $inst $pin]
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        error "$name/$pin is not a connected input"
    }
    lappend rewired_nets [[$iterm getNet] getName]
    reconnect $iterm [patch_net $net_name]
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Each flop takes the nearest free leaf that has room and keeps its slew
# inside the limit, a guarded leaf only if no other will do.
set added_sinks [dict create]
set flop_lines {}
foreach inst $flops {
    lassign [iterm_xy [find_iterm $inst CLK]] x y
    set candidates {}
    foreach name $free_leaves {
        set net [find_net $name]
        set sinks [expr {[dict get $leaves $name sinks] + ([dict exists $added_sinks $name] ? [dict get $added_sinks $name] : 0)}]
        if {$sinks >= $eco_leaf_sinks} {
            continue
        }
        lappend candidates [list $name [guarded $name] [net_distance $net $x $y]]
    }
    set joined ""
    foreach candidate [lsort -integer -index 1 [lsort -real -index 2 $candidates]] {
        lassign $candidate name - distance
        set net [find_net $name]
        reconnect [find_iterm $inst CLK] $net
        estimate_parasitics -placement
        set predicted [expr {[dict get $extracted_slew $name] + [net_slew $net] - [dict get $estimated_slew $name]}]
        if {$predicted <= $eco_clock_slew_limit - $eco_clock_slew_guard} {
            set joined [list $name $distance $predicted]
            dict incr added_sinks $name
            break
        }
        reconnect [find_iterm $inst CLK] [find_net spare_[dict get $used [$inst getName]]_low]
    }
    if {$joined eq ""} {
        error "no free $eco_clock leaf has room for [$inst getName] within the slew limit"
    }
    lassign $joined name distance predicted
    dict set flop_clock [$inst getName] [list $name [pin_name [driver [find_net $name]]] \
        [format %.1f $distance] [format %.1f [dict get $extracted_slew $name]] [format %.1f $predicted] \
        [expr {[guarded $name] ? "guarded" : "-"}]]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The nets of the scan_en tree that already reach scan enables of the
# spine's registers
set scan_nets {}
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set enables 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend pending [[find_iterm $load Y] getNet]
        } elseif {[regexp {^INV} $master]} {
            error "the scan_en tree inverts at [$load getName]"
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [is_register $load]} {
            incr enables
        }
    }
    if {$enables > 0} {
        lappend scan_nets $net
    }
}
if {[llength $scan_nets] == 0} {
    error "$scan_enable_port reaches no scan enable"
}

foreach inst $flops {
    lassign [iterm_xy [find_iterm $inst SE]] x y
    set candidates [lmap net $scan_nets {list $net [guarded [$net getName]] [net_distance $net $x $y]}]
    lassign [lindex [lsort -integer -index 1 [lsort -real -index 2 $candidates]] 0] net - distance
    reconnect [find_iterm $inst SE] $net
    dict set flop_enable [$inst getName] [list [$net getName] [pin_name [driver $net]] [format %.1f $distance] \
        [expr {[guarded [$net getName]] ? "guarded" : "-"}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains [dict create]
set chain_clock [dict create]
foreach line [read_lines $::env(SCAN_REPORT)] {
    if {[regexp {^flop (\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict lappend chains $chain $name
    } elseif {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+scan_in\[} $line -> chain clock length]} {
        dict set chain_clock $chain $clock
    }
}
if {[dict size $chains] == 0} {
    error "$::env(SCAN_REPORT) lists no flop"
}

proc centre {name} {
    set box [[find_inst $name] getBBox]
    list [$box xCenter] [$box yCenter]
}

proc gap {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}
}

# A flop goes between the two neighbours of a chain of its clock where the
# detour is least. It takes the scan input of the later neighbour, which
# then shifts from the new flop's QN, so the chain gains one inversion with
# its flop. Pairs on guarded nets are passed over while another will do,
# and a synchronizer's first stage keeps its chain neighbour, because the
# crossing check reads everything that a first stage drives.
set insertions {}
foreach inst $flops {
    set here [centre [$inst getName]]
    set best ""
    dict for {chain names} $chains {
        if {[dict get $chain_clock $chain] ne $eco_clock || [llength $names] + 1 > $chain_limit} {
            continue
        }
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            set before [lindex $names $index]
            set after  [lindex $names $index+1]
            if {[regexp $first_stage_pattern $before]} {
                continue
            }
            set scan_net [[find_iterm [find_inst $after] SI] getNet]
            set held [expr {[guarded [$scan_net getName]] ||
                            [guarded [[[find_iterm [find_inst $before] QN] getNet] getName]]}]
            set a [centre $before]
            set b [centre $after]
            set detour [expr {[gap $a $here] + [gap $here $b] - [gap $a $b]}]
            if {$best eq "" || $held < [lindex $best 0] ||
                ($held == [lindex $best 0] && $detour < [lindex $best 1])} {
                set best [list $held $detour $chain $index]
            }
        }
    }
    if {$best eq ""} {
        error "no $eco_clock chain has room for [$inst getName]"
    }
    lassign $best held detour chain index
    set names  [dict get $chains $chain]
    set before [lindex $names $index]
    set after  [find_inst [lindex $names $index+1]]
    set scan_net [[find_iterm $after SI] getNet]
    set output [[find_iterm $inst QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [$inst getName]_scan]
        reconnect [find_iterm $inst QN] $output
    }
    reconnect [find_iterm $inst SI] $scan_net
    reconnect [find_iterm $after SI] $output
    dict set chains $chain [linsert $names $index+1 [$inst getName]]
    lappend insertions [list $chain $before [$inst getName]]
    dict set flop_chain [$inst getName] [list $chain $before [$after getName] [format %.1f $detour] \
        [expr {$held ? "guarded" : "-"}]]
}
write_lines $reports/eco_insertions.txt [lmap insertion $insertions {join $insertion " "}]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set after_pins [net_pins]
set touched [changed_nets $start_pins $after_pins]

# Every touched net has exactly one driver, and a new net has a load too.
foreach name $touched {
    set net [find_net $name]
    set drivers [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    set loads [expr {[llength [$net getITerms]] - $drivers}]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "net $name has $drivers drivers after the patch"
    }
    if {$name in $eco_nets && $loads == 0} {
        error "new net $name has no load"
    }
}

check_places $reports/eco_start_cells.txt

# Each touched net with the reason it was touched
proc kind {name} {
    global eco_nets rewired_nets added_sinks scan_nets guard_nets
    if {$name in $eco_nets || [string match *_scan $name]} {
        return new
    } elseif {[regexp {^spare_\d+_low$} $name]} {
        return tie
    } elseif {[dict exists $added_sinks $name]} {
        return clock
    } elseif {$name in [lmap net $scan_nets {$net getName}]} {
        return scan_enable
    } elseif {$name in $rewired_nets} {
        return rewired
    }
    return joined
}
set kinds [dict create]
set lines {}
foreach name $touched {
    set kind [kind $name]
    dict incr kinds $kind
    lappend lines [format "%-40s %s%s" $name $kind [expr {[guarded $name] ? " guarded" : ""}]]
}
write_lines $reports/eco_touched_nets.txt $lines

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open $reports/eco_flops.rpt w]
puts $channel "# Used spare flops: clock leaf, scan enable and chain place. Distances in um"
puts $channel "# from the flop to the nearest pin of the net, slews in ps at SS."
puts $channel ""
puts $channel [format "%-20s %-26s %-28s %8s %9s %9s %s" flop "clock net" "driver" distance "slew" \
    "with flop" guard]
foreach inst $flops {
    lassign [dict get $flop_clock [$inst getName]] net pin distance slew predicted guard
    puts $channel [format "%-20s %-26s %-28s %8s %9s %9s %s" [$inst getName] $net $pin $distance $slew \
        $predicted $guard]
}
puts $channel ""
puts $channel [format "%-20s %-26s %-28s %8s %s" flop "scan enable net" "driver" distance guard]
foreach inst $flops {
    lassign [dict get $flop_enable [$inst getName]] net pin distance guard
    puts $channel [format "%-20s %-26s %-28s %8s %s" [$inst getName] $net $pin $distance $guard]
}
puts $channel ""
puts $channel [format "%-20s %5s %8s %8s %-34s %-34s %7s %s" flop chain position length before after \
    detour guard]
foreach inst $flops {
    lassign [dict get $flop_chain [$inst getName]] chain before after detour guard
    set names [dict get $chains $chain]
    puts $channel [format "%-20s %5s %8d %8d %-34s %-34s %7s %s" [$inst getName] $chain \
        [lsearch -exact $names [$inst getName]] [llength $names] $before $after $detour $guard]
}
close $channel

set channel [open $reports/eco_connect.rpt w]
puts $channel [format "%-36s %s" "spare cells used" [dict size $used]]
puts $channel [format "%-36s %s" "spare flops used" [llength $flops]]
puts $channel [format "%-36s %s" "nets created" [llength $eco_nets]]
puts $channel [format "%-36s %s" "start pins rewired" [llength $eco_rewire]]
puts $channel [format "%-36s %d of %d, behind %s" "$eco_clock registers behind gates" \
    $gated_registers $registers [join $gates ", "]]
puts $channel [format "%-36s %d" "free $eco_clock leaves" [llength $free_leaves]]
puts $channel [format "%-36s %d" "scan_en nets with scan enables" [llength $scan_nets]]
puts $channel [format "%-36s %d" "guarded nets" [llength $guard_nets]]
puts $channel [format "%-36s %d" "nets touched" [llength $touched]]
dict for {kind count} $kinds {
    puts $channel [format "%-36s %d" "  $kind" $count]
}
close $channel

write_db $::env(OUTPUT_DB)
