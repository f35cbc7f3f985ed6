# ============================================================================
# scan_stitch.tcl    scan chains stitched by flop location
# ============================================================================

# Sourced by global_place.tcl right after global placement, with the layout
# constraints read.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_rules.tcl]
set bin_width_um         4.0

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set scan_output_port scan_out

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A flop belongs to the clock port that its clock pin traces back to through
# buffers, inverters and clock gates.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Whether a net carries the port's own value, through buffers and pairs of
# inverters.
proc traces_to {net port} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port && !$inverted}]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^BUF} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set flops_of [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set source [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
    if {$source eq ""} {
        lappend unclocked [$inst getName]
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan flop [$inst getName] already has a scan input"
    }
    dict lappend flops_of $source $inst
}
if {[llength $unclocked] > 0} {
    error "[llength $unclocked] scan flops trace to no clock port: [join [lrange $unclocked 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

set gates 0
set gates_joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || ![traces_to $net $scan_enable_port]} {
        if {$net ne "NULL"} {
            $test_enable disconnect
        }
        $test_enable connect $scan_enable_net
        incr gates_joined
    }
}

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------

# Chains that run through a hardened block are only recorded. Every other
# chain takes the clock that its ports are timed against, so the stitching
# follows the constraints.
set sdc_copy [file join $::env(REPORTS_DIR) scan_stitch_constraints.sdc]
write_sdc $sdc_copy
set port_clock [dict create]
set channel [open $sdc_copy r]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(scan_(?:in|out)\[\d+\])\}\]} \
            $line -> direction clock port]} {
        dict set port_clock $port $clock
    }
}
close $channel
file delete $sdc_copy

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

# The first pin behind a net that is not a buffer's output.
proc source_behind {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

# The pins ahead of a net that are not a buffer's input.
proc loads_ahead {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[is_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[loads_ahead [$output getNet]]
        } elseif {![is_buffer $inst]} {
            lappend found $iterm
        }
    }
    return $found
}

set free_chains [dict create]
set through_chains {}
for {set chain 0} {[$block findBTerm "${scan_input_port}\[$chain\]"] ne "NULL"} {incr chain} {
    set in_port  [$block findBTerm "${scan_input_port}\[$chain\]"]
    set out_port [$block findBTerm "${scan_output_port}\[$chain\]"]
    if {$out_port eq "NULL"} {
        error "port ${scan_input_port}\[$chain\] has no ${scan_output_port}\[$chain\]"
    }
    set in_net  [$in_port getNet]
    set out_net [$out_port getNet]

    set block_pins {}
    if {$in_net ne "NULL"} {
        foreach iterm [loads_ahead $in_net] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend block_pins $iterm
            }
        }
    }
    if {[llength $block_pins] > 1} {
        error "chain $chain enters [llength $block_pins] blocks"
    }
    if {[llength $block_pins] == 1} {
        set block_pin [lindex $block_pins 0]
        set inst [$block_pin getInst]
        set pin  [[$block_pin getMTerm] getName]
        set back [string map [list $scan_input_port $scan_output_port] $pin]
        set source [expr {$out_net eq "NULL" ? "NULL" : [source_behind $out_net]}]
        if {$source eq "NULL" || [$source getInst] ne $inst || [[$source getMTerm] getName] ne $back} {
            error "chain $chain enters [$inst getName]/$pin but leaves elsewhere"
        }
        lappend through_chains [list $chain [$inst getName] $pin $back [$inst getOrient]]
        continue
    }

    foreach port [list "${scan_input_port}\[$chain\]" "${scan_output_port}\[$chain\]"] {
        if {![dict exists $port_clock $port]} {
            error "port $port has no delay on a clock, so its chain has no domain"
        }
    }
    set clock [dict get $port_clock "${scan_input_port}\[$chain\]"]
    if {[dict get $port_clock "${scan_output_port}\[$chain\]"] ne $clock} {
        error "the ports of chain $chain are timed against two clocks"
    }
    dict lappend free_chains $clock $chain
}

foreach clock [dict keys $flops_of] {
    if {![dict exists $free_chains $clock]} {
        error "[llength [dict get $flops_of $clock]] flops on $clock and no chain timed against it"
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The chains of a domain share its flops in bands along the edge that holds
# the scan pins, in the order of their pins. Each chain runs out from the
# edge in one half of its band and back in the other, in a serpentine over
# narrow bins, so both of its ends lie near the pins. The bands run along y
# for a pin on an east or west edge, which a mirror about y leaves as it is.
set die [$block getDieArea]
set first_pin [$block findBTerm "${scan_input_port}\[[lindex [concat {*}[dict values $free_chains]] 0]\]"]
lassign [centre $first_pin] pin_x pin_y
set edge_gaps [list \
    west  [expr {abs($pin_x - [$die xMin])}] east [expr {abs([$die xMax] - $pin_x)}] \
    south [expr {abs($pin_y - [$die yMin])}] north [expr {abs([$die yMax] - $pin_y)}]]
set pin_edge [lindex [lsort -stride 2 -index 1 -real $edge_gaps] 0]

# along: place along the pin edge; depth: distance from it.
proc band_coordinates {object edge die} {
    lassign [centre $object] x y
    switch $edge {
        east  { list $y [expr {[$die xMax] - $x}] }
        west  { list $y [expr {$x - [$die xMin]}] }
        north { list $x [expr {[$die yMax] - $y}] }
        south { list $x [expr {$y - [$die yMin]}] }
    }
}

proc serpentine {items bin descending} {
    set bins [dict create]
    foreach item $items {
        lassign $item along depth inst
        dict lappend bins [expr {int($depth / $bin)}] $item
    }
    set keys [lsort -integer [dict keys $bins]]
    if {$descending} {
        set keys [lreverse $keys]
    }
    set order {}
    set upward 1
    foreach key $keys {
        set members [lsort -real -index 0 [dict get $bins $key]]
        if {!$upward} {
            set members [lreverse $members]
        }
        set upward [expr {!$upward}]
        foreach member $members {
            lappend order [lindex $member 2]
        }
    }
    return $order
}

proc split_even {items parts} {
    set count [llength $items]
    set pieces {}
    for {set part 0} {$part < $parts} {incr part} {
        set start [expr {$part * $count / $parts}]
        set end   [expr {($part + 1) * $count / $parts - 1}]
        lappend pieces [lrange $items $start $end]
    }
    return $pieces
}

set bin [expr {round($bin_width_um * $dbu)}]
set chain_flops [dict create]
set chain_clock [dict create]
dict for {clock chains} $free_chains {
    set flops [expr {[dict exists $flops_of $clock] ? [dict get $flops_of $clock] : {}}]
    set pinned {}
    foreach chain $chains {
        lassign [band_coordinates [$block findBTerm "${scan_input_port}\[$chain\]"] $pin_edge $die] along
        lappend pinned [list $chain $along]
    }
    set chains [lmap entry [lsort -real -index 1 $pinned] {lindex $entry 0}]

    set placed {}
    foreach inst $flops {
        lappend placed [list {*}[band_coordinates $inst $pin_edge $die] $inst]
    }
    set placed [lsort -real -index 0 $placed]
    foreach chain $chains band [split_even $placed [llength $chains]] {
        lassign [split_even $band 2] outward inward
        set order [concat [serpentine $outward $bin 0] [serpentine $inward $bin 1]]

        # A chain may not end on a synchronizer's first stage, whose output
        # would then reach a port unsynchronized.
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
        dict set chain_flops $chain $order
        dict set chain_clock $chain $clock
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster $port_buffer_cell]
if {$buffer_master eq "NULL"} {
    error "port buffer $port_buffer_cell is not in the libraries"
}
set core [$block getCoreArea]

proc place_near {inst object core} {
    lassign [centre $object] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc output_net {block inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

dict for {chain order} $chain_flops {
    set in_port  [$block findBTerm "${scan_input_port}\[$chain\]"]
    set out_port [$block findBTerm "${scan_output_port}\[$chain\]"]

    # The scan input reaches the first flop through a port buffer, which
    # synthesis may have left on the unread port already.
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "${scan_input_port}\[$chain\]"]
        $in_port connect $in_net
    }
    if {[llength [loads_ahead $in_net]] > 0} {
        error "${scan_input_port}\[$chain\] is read by logic already"
    }
    set in_buffer NULL
    foreach iterm [$in_net getITerms] {
        if {[is_buffer [$iterm getInst]] && $in_buffer eq "NULL"} {
            set in_buffer [$iterm getInst]
        }
    }
    if {$in_buffer eq "NULL"} {
        set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        place_near $in_buffer $in_port $core
        [$in_buffer findITerm A] connect $in_net
    }
    set link [output_net $block $in_buffer Y "scan_chain_${chain}_head"]

    foreach inst $order {
        [$inst findITerm SI] connect $link
        set link [output_net $block $inst QN "scan_chain_${chain}_[$inst getId]"]
    }

    # The RTL ties the scan output low. The buffer that synthesis put on the
    # port now takes the last flop, and the tie cell goes once nothing else
    # reads it.
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "${scan_output_port}\[$chain\]"]
        $out_port connect $out_net
    }
    set source [source_behind $out_net]
    if {$source ne "NULL" && ![string match TIE* [[[$source getInst] getMaster] getName]]} {
        error "${scan_output_port}\[$chain\] is driven by [[$source getInst] getName], not by a constant"
    }
    set out_driver [driver_of $out_net]
    if {$out_driver ne "NULL" && [is_buffer [$out_driver getInst]]} {
        set out_buffer [$out_driver getInst]
        [$out_buffer findITerm A] disconnect
    } else {
        if {$out_driver ne "NULL"} {
            $out_driver disconnect
        }
        set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        place_near $out_buffer $out_port $core
        [$out_buffer findITerm Y] connect $out_net
    }
    [$out_buffer findITerm A] connect $link
    if {$source ne "NULL"} {
        set tie_net [$source getNet]
        set tie [$source getInst]
        if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set longest 0
set total 0
dict for {chain order} $chain_flops {
    set longest [expr {max($longest, [llength $order])}]
    incr total [llength $order]
}
set chains_needed 0
dict for {clock flops} $flops_of {
    incr chains_needed [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
}
set within [expr {$longest <= $chain_limit}]

set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
puts $report "# Every scan flop drives the next scan input from QN, so each flop inverts."
puts $report "# Positions count from the scan input. Chains through a block are listed"
puts $report "# in that block's own report, under its chain numbers."
puts $report ""
puts $report [format "%-28s %s" "design" [$block getName]]
puts $report [format "%-28s %d" "stitched chains" [dict size $chain_flops]]
puts $report [format "%-28s %d" "chains through blocks" [llength $through_chains]]
puts $report [format "%-28s %d" "stitched flops" $total]
puts $report [format "%-28s %d" "longest chain" $longest]
puts $report [format "%-28s %d" "chain limit" $chain_limit]
puts $report [format "%-28s %s" "within limit" [expr {$within ? "yes" : "no"}]]
puts $report [format "%-28s %d" "chains the limit needs" $chains_needed]
puts $report [format "%-28s %d of %d" "clock gates joined" $gates_joined $gates]
puts $report [format "%-28s %s" "pin edge" $pin_edge]
puts $report ""
puts $report [format "%-6s %-10s %7s  %-16s %-16s" chain clock length input output]
foreach chain [lsort -integer [dict keys $chain_flops]] {
    puts $report [format "%-6d %-10s %7d  %-16s %-16s" $chain [dict get $chain_clock $chain] \
        [llength [dict get $chain_flops $chain]] "${scan_input_port}\[$chain\]" "${scan_output_port}\[$chain\]"]
}
foreach entry $through_chains {
    lassign $entry chain inst pin back orient
    puts $report [format "%-6d %-10s %7s  %-16s %-16s through %s (%s) %s to %s" $chain - - \
        "${scan_input_port}\[$chain\]" "${scan_output_port}\[$chain\]" $inst $orient $pin $back]
}
puts $report ""
puts $report "# chain position instance"
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set position 0
    foreach inst [dict get $chain_flops $chain] {
        puts $report "flop $chain $position [$inst getName]"
        incr position
    }
}
close $report

puts "scan stitch: [dict size $chain_flops] chains, $total flops, longest $longest, [llength $through_chains] through blocks"
if {!$within} {
    puts "Warning: scan stitch: longest chain $longest is over the limit of $chain_limit; $chains_needed chains are needed"
}
