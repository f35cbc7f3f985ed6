# ============================================================================
# netlist.tcl    new cones, flops and chains on the routed top
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts load.tcl]
read_db $::env(INPUT_DB)
source $::env(ECO_PATCH)

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

proc escaped {name} {
    string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "instance $name is not in the database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

# A patch reference is {net NAME}, {port NAME} or {pin INSTANCE PIN}.
proc resolve {reference {buffered 1}} {
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
                lappend ::created_nets $name
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                set bterm [$::block findBTerm [escaped $name]]
            }
            if {$bterm eq "NULL"} {
                error "port $name is not in the database"
            }
            # Every input port drives its logic through a buffer of its
            # own, which the new loads share.
            set net [$bterm getNet]
            if {$buffered && [$bterm getIoType] eq "INPUT"} {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
                        return [pin_net $inst Y]
                    }
                }
                error "input port $name has no buffer"
            }
            return $net
        }
        pin {
            set net [pin_net [find_inst $name] $pin]
            if {$net eq "NULL"} {
                error "$name/$pin drives no net"
            }
            return $net
        }
    }
    error "patch reference $reference is not understood"
}

proc connect {inst pin reference} {
    if {$reference eq ""} {
        return
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    $iterm connect [resolve $reference]
}

proc master {name} {
    set cell [$::db findMaster $name]
    if {$cell eq "NULL"} {
        error "cell $name is not in the libraries"
    }
    return $cell
}

proc places {} {
    set result [dict create]
    foreach inst [$::block getInsts] {
        dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $result
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The start's tree is timed at SS on its extracted wires before any edit,
# and each net that clocks registers keeps the arrival at its driver.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

set clock_arrival [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {[dict exists $clock_arrival [$net getName]]} {
        continue
    }
    set time ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set time [arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    dict set clock_arrival [$net getName] $time
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Fill leaves the rows without a free site, so it goes first and comes back
# after routing.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
set start_places [places]
set created_nets {}

proc net_pins {} {
    set result [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set result [$net getName] [lsort $names]
    }
    return $result
}
set start_pins [net_pins]

# ----------------------------------------------------------------------------
# Cells and flops
# ----------------------------------------------------------------------------

# Synthesis maps the flops to DFFHQN, and each new one takes its scan twin.
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name cell pins
    set inst [odb::dbInst_create $block [master $cell] $name]
    dict for {pin reference} $pins {
        connect $inst $pin $reference
    }
    lappend new_cells $inst
}

set new_flops {}
foreach entry $eco_registers {
    lassign $entry name cell clock pins
    if {![regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $cell -> edge size flavour]} {
        error "new register $name is a $cell, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [master SDF${edge}${size}_ASAP7_75t_$flavour] [escaped $name]]
    dict for {pin reference} $pins {
        if {$pin ne "CLK"} {
            connect $inst $pin $reference
        }
    }
    lappend new_flops [list $inst $clock]
}

# Changed sinks of the release take their new cones.
foreach entry $eco_rewired {
    lassign $entry name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [resolve $reference]
}

# ----------------------------------------------------------------------------
# Gates without a load
# ----------------------------------------------------------------------------

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# The patch lists the gates in no order, so they go as their loads go.
set removed {}
set remaining [lmap name $eco_removed {find_inst $name}]
while {[llength $remaining]} {
    set kept {}
    foreach inst $remaining {
        set outputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
                incr loaded [loads [$iterm getNet]]
            }
        }
        if {$loaded > 0} {
            lappend kept $inst
            continue
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    if {[llength $kept] == [llength $remaining]} {
        error "[llength $kept] listed gates still have loads, such as [[lindex $kept 0] getName]"
    }
    set remaining $kept
}

set emptied 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the pins that it shares nets
# with, new cells counting from their last estimate, and legalizing then
# finds it a free site nearby.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [dict exists $::estimate [$peer getName]]} {
                lappend points [dict get $::estimate [$peer getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    return $points
}

set estimate [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        dict set estimate [$inst getName] [$inst getLocation]
    }
}
set moving [concat $new_cells [lmap entry $new_flops {lindex $entry 0}]]
for {set round 0} {$round < $eco_place_rounds} {incr round} {
    foreach inst $moving {
        set points [neighbours $inst]
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            lassign $point px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        dict set estimate [$inst getName] [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
}
foreach inst $moving {
    if {![dict exists $estimate [$inst getName]]} {
        error "[$inst getName] shares no net with a placed cell"
    }
    $inst setLocation {*}[dict get $estimate [$inst getName]]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The leaves of a clock are the nets that reach register clock pins from its
# root through the tree's buffers. A new flop joins the leaf within reach
# whose arrival lies nearest the mean clock arrival of the registers that
# feed it, so that its paths see no more skew than their neighbours. With
# no such register it takes the nearest leaf.

# Registers of the release that reach a pin through logic alone
proc feeding_registers {inst pin} {
    set found {}
    set nets [list [pin_net $inst $pin]]
    set seen [dict create]
    while {[llength $nets] && [dict size $seen] < 2000} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        if {[[$driver getMaster] isSequential]} {
            if {[dict exists $::start_places [$driver getName]]} {
                lappend found $driver
            }
            continue
        }
        foreach iterm [$driver getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
                [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return [lsort -unique $found]
}
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
                lappend nets [pin_net $inst Y]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock port behind a leaf, through buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [pin_net $driver $input]
    }
    error "no clock port drives [$net getName]"
}

set dbu [$block getDbUnitsPerMicron]
set leaf_added [dict create]
set clock_joins {}
foreach entry $new_flops {
    lassign $entry inst clock
    set root [resolve $clock 0]
    lassign [$inst getLocation] x y

    set arrivals {}
    foreach register [feeding_registers $inst D] {
        set clock_pin [$register findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" &&
            [clock_port [$clock_pin getNet]] eq [clock_port $root]} {
            set clock_net [[$clock_pin getNet] getName]
            set time [expr {[dict exists $clock_arrival $clock_net] ? [dict get $clock_arrival $clock_net] : ""}]
            if {$time ne ""} {
                lappend arrivals $time
            }
        }
    }
    set target [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : ""}]

    set candidates {}
    foreach leaf [tree_leaves $root] {
        lassign $leaf net sinks
        set driver [net_driver $net]
        set added [expr {[dict exists $leaf_added [$net getName]] ? [dict get $leaf_added [$net getName]] : 0}]
        if {$driver eq "" || $sinks + $added >= $eco_leaf_sinks} {
            continue
        }
        lassign [$driver getLocation] dx dy
        lappend candidates [list $net [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}] $driver]
    }
    if {[llength $candidates] == 0} {
        error "no leaf of [$root getName] has room for [$inst getName]"
    }
    set candidates [lsort -real -index 1 $candidates]
    set best [lindex $candidates 0]
    if {$target ne ""} {
        set best_gap ""
        foreach candidate $candidates {
            lassign $candidate net distance driver
            if {$distance > $eco_leaf_reach} {
                break
            }
            set time [expr {[dict exists $clock_arrival [$net getName]] ? [dict get $clock_arrival [$net getName]] : ""}]
            if {$time ne "" && ($best_gap eq "" || abs($time - $target) < $best_gap)} {
                set best $candidate
                set best_gap [expr {abs($time - $target)}]
            }
        }
    }
    lassign $best net distance
    [$inst findITerm CLK] connect $net
    dict incr leaf_added [$net getName]
    set leaf_time [expr {[dict exists $clock_arrival [$net getName]] ? [dict get $clock_arrival [$net getName]] : ""}]
    lappend clock_joins [list [$inst getName] [$net getName] [clock_port $net] [format %.1f $distance] \
        [expr {$target eq "" ? "-" : [format %.1f $target]}] [expr {$leaf_time eq "" ? "-" : [format %.1f $leaf_time]}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new flop goes into a chain of its own clock next to the nearest flop
# of that chain. The new flops of a domain in eco_even_domains are shared
# evenly among its chains, so that none comes near the chain limit.
set chains [dict create]
set chain_clock [dict create]
set channel [open $::env(SCAN_REPORT) r]
foreach line [split [read $channel] \n] {
    if {[regexp {^flop (\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict lappend chains $chain $name
    } elseif {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+scan_in} $line -> chain clock length]} {
        dict set chain_clock $chain $clock
    }
}
close $channel

set domain_count [dict create]
foreach entry $new_flops {
    dict incr domain_count [clock_port [pin_net [lindex $entry 0] CLK]]
}
set share [dict create]
dict for {domain count} $domain_count {
    set members [llength [lmap {chain clock} $chain_clock {expr {$clock eq $domain ? $chain : [continue]}}]]
    if {$members == 0} {
        error "no chain is clocked by $domain"
    }
    dict set share $domain [expr {$domain in $eco_even_domains ? ($count + $members - 1) / $members : $chain_limit}]
}

set chain_added [dict create]
set insertions {}
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set domain [clock_port [pin_net $inst CLK]]
    lassign [$inst getLocation] x y
    set best ""
    dict for {chain names} $chains {
        if {[dict get $chain_clock $chain] ne $domain} {
            continue
        }
        set added [expr {[dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0}]
        if {$added >= [dict get $share $domain] || [llength $names] + 1 > $chain_limit} {
            continue
        }
        set index 0
        foreach name $names {
            lassign [[find_inst $name] getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $chain $index $distance]
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "no $domain chain has room for [$inst getName]"
    }
    lassign $best chain index
    set names [dict get $chains $chain]
    # The new flop goes after its neighbour, or before the last flop, so the
    # scan output keeps its driver.
    if {$index == [llength $names] - 1} {
        incr index -1
    }
    set next [find_inst [lindex $names [expr {$index + 1}]]]
    set scan_net [pin_net $next SI]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    [$next findITerm SI] connect [pin_net $inst QN]
    [$inst findITerm SE] connect [pin_net $next SE]
    dict set chains $chain [linsert $names [expr {$index + 1}] [$inst getName]]
    dict incr chain_added $chain
    lappend insertions [list $chain [lindex $names $index] [$inst getName]]
}

set channel [open $reports/eco_insertions.txt w]
foreach insertion $insertions {
    puts $channel [join $insertion " "]
}
close $channel

# ----------------------------------------------------------------------------
# Legalizing
# ----------------------------------------------------------------------------

# Every start cell is locked, so only the new cells find sites.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] &&
        [dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved > 0} {
    error "$moved start cells moved in legalizing"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The nets whose pins changed are routed again by the next stages.
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        lappend touched $name
    }
}
set channel [open $reports/eco_touched_netlist.txt w]
puts $channel [join $touched \n]
close $channel

set channel [open $reports/eco_start_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        puts $channel [$inst getName]
    }
}
close $channel

set channel [open $reports/eco_netlist.rpt w]
puts $channel [format "%-32s %d" "fill cells removed" $fillers]
puts $channel [format "%-32s %d" "cone cells added" [llength $new_cells]]
puts $channel [format "%-32s %d" "flops added" [llength $new_flops]]
puts $channel [format "%-32s %d" "sinks rewired" [llength $eco_rewired]]
puts $channel [format "%-32s %d" "gates removed" [llength $removed]]
puts $channel [format "%-32s %d" "nets created" [llength $created_nets]]
puts $channel [format "%-32s %d" "nets emptied" $emptied]
puts $channel [format "%-32s %d" "nets touched" [llength $touched]]
puts $channel [format "%-32s %d" "start cells moved" $moved]
puts $channel ""
puts $channel "clock leaves (flop, leaf net, clock, distance to leaf driver in um, wanted and leaf arrival in ps)"
foreach join $clock_joins {
    puts $channel "  [join $join {  }]"
}
puts $channel "chain insertions (chain, after, new flop)"
foreach insertion $insertions {
    puts $channel "  [join $insertion {  }]"
}
dict for {chain count} $chain_added {
    puts $channel [format "chain %-4s %-8s %4d flops, %2d new" $chain [dict get $chain_clock $chain] \
        [llength [dict get $chains $chain]] $count]
}
puts $channel "removed gates"
foreach entry $removed {
    puts $channel "  [join $entry {  }]"
}
close $channel

write_db $::env(OUTPUT_DB)
