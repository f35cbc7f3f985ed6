# ============================================================================
# scan_restitch.tcl    scan chains reordered along the clock tree
# ============================================================================

# Sourced by cts.tcl once the tree is built. Neighbours in a chain that
# hang on different branches see the clock-path derate on every segment
# they do not share, and their shift paths then take hold buffers. Each
# domain's chains are therefore laid out again as one walk over its tree,
# leaf group by leaf group, and cut into chains of equal length.

source [file join [file dirname [info script]] scan_rules.tcl]

set block [ord::get_db_block]
set scan_output_port scan_out
set chain_report [file join $::env(REPORTS_DIR) scan_chains.rpt]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Spare flops have their scan pins tied and join no chain.
proc is_scan_flop {inst} {
    expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Each scan input is traced back through repeaters to the flop or port
# that feeds it. Setup repair after the stitch may have put inverter pairs
# on a flop's output, which the trace passes.
proc scan_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? {} : [list port [$bterm getName]]}]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return [expr {$inverted ? {} : [list flop $inst]}]
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        } elseif {![is_repeater $inst]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

set next_flop [dict create]
set head_flop [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        error "scan flop [$inst getName] has no scan input"
    }
    lappend scan_flops $inst
    lassign [scan_source $net] kind source
    switch $kind {
        flop {
            if {[dict exists $next_flop $source]} {
                error "[$source getName] feeds two scan inputs"
            }
            dict set next_flop $source $inst
        }
        port {
            if {![regexp "^${scan_input_port}\\\[(\\d+)\\\]$" $source -> chain]} {
                error "scan flop [$inst getName] is fed by port $source"
            }
            dict set head_flop $chain $inst
        }
        default {
            error "the scan input of [$inst getName] traces to neither a flop nor a port through buffers and inverter pairs"
        }
    }
}

set chain_flops [dict create]
set counted 0
foreach chain [lsort -integer [dict keys $head_flop]] {
    set order {}
    set inst [dict get $head_flop $chain]
    while {1} {
        lappend order $inst
        if {![dict exists $next_flop $inst]} {
            break
        }
        set inst [dict get $next_flop $inst]
        if {[llength $order] > [llength $scan_flops]} {
            error "chain $chain runs in a loop"
        }
    }
    dict set chain_flops $chain $order
    incr counted [llength $order]
}
if {$counted != [llength $scan_flops]} {
    error "the chains hold $counted of [llength $scan_flops] scan flops"
}

# The buffer that drives each chain's scan output takes the new last flop.
# Repair may have shared its old input with functional loads, so only the
# buffer at the port moves.
proc output_buffer_input {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $port has no net"
    }
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "port $port is not driven by a buffer"
    }
    return [[$driver getInst] findITerm A]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree as a map from each clock cell to its children, with the port or
# the first cell that is neither a buffer nor a gate as its root.
proc clock_parent {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set pin CLK
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set pin A
    } else {
        return ""
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

set children [dict create]
set leaf_of [dict create]
set roots {}
foreach inst $scan_flops {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver eq "NULL"} {
        error "scan flop [$inst getName] has no clock driver"
    }
    set node [$driver getInst]
    dict set leaf_of $inst $node
    dict lappend children $node $inst
    for {set depth 0} {$depth < 64} {incr depth} {
        set parent [clock_parent $node]
        if {$parent eq ""} {
            error "the clock of [$inst getName] stops at [$node getName]"
        }
        set known [dict exists $children $parent]
        if {!$known || [lsearch -exact [dict get $children $parent] $node] < 0} {
            dict lappend children $parent $node
        }
        if {[string match port:* $parent]} {
            if {[lsearch -exact $roots $parent] < 0} {
                lappend roots $parent
            }
            break
        }
        if {$known} {
            break
        }
        set node $parent
    }
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where a subtree lies, as the mean of its flops.
set middle [dict create]
proc subtree_middle {node} {
    global children middle
    if {[dict exists $middle $node]} {
        return [dict get $middle $node]
    }
    if {![dict exists $children $node]} {
        set point [list {*}[centre $node] 1]
    } else {
        set x 0.0
        set y 0.0
        set count 0
        foreach child [dict get $children $node] {
            lassign [subtree_middle $child] child_x child_y child_count
            set x [expr {$x + $child_x * $child_count}]
            set y [expr {$y + $child_y * $child_count}]
            incr count $child_count
        }
        set point [list [expr {$x / $count}] [expr {$y / $count}] $count]
    }
    dict set middle $node $point
    return $point
}

# The walk takes, under every cell, the nearest child first and then the
# nearest of those left, so that each step of a chain stays short.
proc nearest_first {items here} {
    set order {}
    lassign $here x y
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            lassign [subtree_middle $item] item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        set items [lreplace $items $best $best]
        lassign [subtree_middle $item] x y
    }
    return $order
}

proc walk {node here} {
    global children
    if {![dict exists $children $node]} {
        return [list $node]
    }
    set flops {}
    foreach child [nearest_first [dict get $children $node] $here] {
        set part [walk $child $here]
        lappend flops {*}$part
        set here [centre [lindex $part end]]
    }
    return $flops
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc split_even {items parts} {
    set count [llength $items]
    set pieces {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend pieces [lrange $items [expr {$part * $count / $parts}] \
            [expr {($part + 1) * $count / $parts - 1}]]
    }
    return $pieces
}

proc distance {from to} {
    lassign [centre $from] from_x from_y
    lassign [centre $to] to_x to_y
    expr {abs($from_x - $to_x) + abs($from_y - $to_y)}
}

# Chains keep their domain and their number. Within a domain the walk is
# cut into as many pieces as it has chains, and each chain takes the piece
# whose ends lie nearest its ports, in the direction that suits them.
set domain_chains [dict create]
dict for {chain order} $chain_flops {
    set root ""
    set node [dict get $leaf_of [lindex $order 0]]
    while {![string match port:* $node]} {
        set node [clock_parent $node]
    }
    dict lappend domain_chains $node $chain
}

set new_order [dict create]
set head_nets [dict create]
set tail_inputs [dict create]
dict for {root chains} $domain_chains {
    foreach chain $chains {
        set first [lindex [dict get $chain_flops $chain] 0]
        dict set head_nets $chain [[$first findITerm SI] getNet]
        dict set tail_inputs $chain [output_buffer_input $block "${scan_output_port}\[$chain\]"]
    }
    set flops [walk $root [centre [$block findBTerm "${scan_input_port}\[[lindex $chains 0]\]"]]]
    set pieces [split_even $flops [llength $chains]]

    set free $chains
    foreach piece $pieces {
        set best ""
        set best_cost 0
        foreach chain $free {
            set head [net_driver [dict get $head_nets $chain]]
            set tail [dict get $tail_inputs $chain]
            foreach candidate [list $piece [lreverse $piece]] {
                set cost [expr {[distance [$head getInst] [lindex $candidate 0]] + \
                                [distance [$tail getInst] [lindex $candidate end]]}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $chain $candidate]
                    set best_cost $cost
                }
            }
        }
        lassign $best chain order
        set free [lsearch -all -inline -not -exact $free $chain]

        # A chain may not end on a synchronizer's first stage.
        set last [expr {[llength $order] - 1}]
        for {set position $last} {$position >= 0} {incr position -1} {
            if {![regexp $first_stage_pattern [[lindex $order $position] getName]]} {
                break
            }
        }
        if {$position < 0} {
            error "chain $chain holds only synchronizer first stages"
        }
        if {$position != $last} {
            set keep [lindex $order $position]
            set order [linsert [lreplace $order $position $position] end $keep]
        }
        if {[llength $order] > $chain_limit} {
            error "chain $chain would hold [llength $order] flops, over the limit of $chain_limit"
        }
        dict set new_order $chain $order
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Each flop's scan input moves to its new neighbour's output. Repeaters left
# without loads by the old order are removed.
foreach inst $scan_flops {
    [$inst findITerm SI] disconnect
}
dict for {chain order} $new_order {
    set link [dict get $head_nets $chain]
    foreach inst $order {
        [$inst findITerm SI] connect $link
        set output [$inst findITerm QN]
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            $output connect $link
        }
    }
    set tail [dict get $tail_inputs $chain]
    $tail disconnect
    $tail connect $link
}

set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        if {[string match clkbuf* [$inst getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The stitch's report keeps its header, and its chain table and flop lines
# are written again. A neighbour pair shares its leaf when both flops hang
# on one clock cell.
set channel [open $chain_report r]
set lines [split [read $channel] \n]
close $channel
proc chain_length {chains} {
    set total 0.0
    dict for {chain order} $chains {
        for {set position 1} {$position < [llength $order]} {incr position} {
            set total [expr {$total + [distance [lindex $order $position-1] [lindex $order $position]]}]
        }
    }
    return [format %.0f [expr {$total / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set longest 0
set shared 0
set pairs 0
dict for {chain order} $new_order {
    set longest [expr {max($longest, [llength $order])}]
    for {set position 1} {$position < [llength $order]} {incr position} {
        incr pairs
        if {[dict get $leaf_of [lindex $order $position]] eq [dict get $leaf_of [lindex $order $position-1]]} {
            incr shared
        }
    }
}

set channel [open $chain_report w]
set section header
foreach line $lines {
    if {[regexp {^chain\s+clock\s+length} $line]} {
        set section table
        puts $channel $line
        foreach chain [lsort -integer [dict keys $new_order]] {
            set clock [string range [lindex [dict keys [dict filter $domain_chains script {root chains} {
                expr {[lsearch -exact $chains $chain] >= 0}}]] 0] 5 end]
            puts $channel [format "%-6d %-10s %7d  %-16s %-16s" $chain $clock \
                [llength [dict get $new_order $chain]] "${scan_input_port}\[$chain\]" "${scan_output_port}\[$chain\]"]
        }
        continue
    }
    if {$section eq "table"} {
        if {[string match "*through*" $line]} {
            puts $channel $line
        } elseif {[string match "# chain position*" $line]} {
            set section flops
            puts $channel ""
            puts $channel $line
            foreach chain [lsort -integer [dict keys $new_order]] {
                set position 0
                foreach inst [dict get $new_order $chain] {
                    puts $channel "flop $chain $position [$inst getName]"
                    incr position
                }
            }
        }
        continue
    }
    if {$section eq "flops"} {
        continue
    }
    if {[regexp {^longest chain\s} $line]} {
        set line [format "%-28s %d" "longest chain" $longest]
    }
    puts $channel $line
}
close $channel

puts "scan restitch: [dict size $new_order] chains, [llength $scan_flops] flops, longest $longest,\
    $shared of $pairs neighbour pairs on one leaf, $removed repeaters removed"
puts "scan restitch: flop-to-flop length [chain_length $chain_flops] um before, [chain_length $new_order] um after"
