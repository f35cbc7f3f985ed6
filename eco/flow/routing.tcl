# ============================================================================
# routing.tcl    incremental route with every other wire held
# ============================================================================

# ----------------------------------------------------------------------------
# Wire digests
# ----------------------------------------------------------------------------

# The raw wire data of every routed signal net, so that a route can be
# shown to have left every other net's wires exactly as they were.
proc wire_digests {} {
    set digests [dict create]
    foreach net [$::block getNets] {
        if {[is_supply $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set digests [$net getName] {}
            continue
        }
        set data {}
        set count [$wire count]
        for {set index 0} {$index < $count} {incr index} {
            lappend data [$wire getOpcode $index] [$wire getData $index]
        }
        dict set digests [$net getName] [list [$wire getLength] [join $data ,]]
    }
    return $digests
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# The router moves the wires next to the nets that it routes, also those
# marked FIXED. Every net whose wires come near the touched nets is
# therefore made special for the route, with its shapes copied as special
# wires and its own wire detached, and gets that wire back afterwards.
proc hold_net {net} {
    set wire  [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set items [odb::dbWireShapeItr]
    $items begin $wire
    while {[$items next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "net [$net getName] has a via that is not the technology's"
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    $wire detach
    return $wire
}

proc release_net {net wire} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
}

proc overlaps {box region} {
    lassign $region x0 y0 x1 y1
    expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}
}

# The touched nets lose their wires and are routed again, globally and in
# detail, while every net within reach of their pins is held. Returns the
# router's violations and the counts of the nets held and routed.
proc route_held {touched guards drc_report} {
    global block dbu eco_hold_reach eco_guard_halo bottom_layer top_layer route_end_iterations

    # The box of the touched nets' pins, widened by the reach
    set xs {}
    set ys {}
    set nets {}
    foreach name $touched {
        set net [find_net $name]
        if {$net eq "NULL"} {
            error "touched net $name is not in the database"
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            lassign [iterm_xy $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            lassign [bterm_xy $bterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set reach [expr {round($eco_hold_reach * $dbu)}]
    set region [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
                     [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]

    # Obstructions stand beside the guarded wires for the route, widened by
    # the halo, so that new wires keep that far off them where they can. They
    # stay a micron inside the held box, so only held nets meet them.
    set halo  [expr {round($eco_guard_halo * $dbu)}]
    set inner [expr {round($dbu)}]
    lassign $region rx0 ry0 rx1 ry1
    set obstructions {}
    foreach name $guards {
        set net [find_net $name]
        if {$net eq "NULL" || $name in $touched} {
            continue
        }
        foreach box [wire_boxes $net] {
            lassign $box layer x0 y0 x1 y1
            set x0 [expr {max($x0 - $halo, $rx0 + $inner)}]
            set y0 [expr {max($y0 - $halo, $ry0 + $inner)}]
            set x1 [expr {min($x1 + $halo, $rx1 - $inner)}]
            set y1 [expr {min($y1 + $halo, $ry1 - $inner)}]
            if {$x0 < $x1 && $y0 < $y1} {
                lappend obstructions [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
                    $x0 $y0 $x1 $y1]
            }
        }
    }

    set held [dict create]
    set guarded 0
    foreach net [$block getNets] {
        if {[is_supply $net] || [$net isSpecial] || [$net getName] in $touched} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || ![overlaps [$wire getBBox] $region]} {
            continue
        }
        if {[$net getName] in $guards} {
            incr guarded
        }
        dict set held [$net getName] [list $net [hold_net $net]]
    }

    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file rootname $drc_report]_router.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_end_iterations

    # The router's own count takes in the obstructions and the held copies,
    # so the held box and the routed wires are checked again once the nets
    # have their wires back.
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    dict for {name entry} $held {
        release_net {*}$entry
    }
    set checked $region
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            set box [[$net getWire] getBBox]
            set checked [list [expr {min([lindex $checked 0], [$box xMin])}] [expr {min([lindex $checked 1], [$box yMin])}] \
                              [expr {max([lindex $checked 2], [$box xMax])}] [expr {max([lindex $checked 3], [$box yMax])}]]
        }
    }
    drt::check_drc -box $checked -output_file $drc_report
    set markers [count_markers $drc_report]

    set unrouted [lmap net $nets {
        expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
              ? [$net getName] : [continue]}
    }]
    if {[llength $unrouted] > 0} {
        error "[llength $unrouted] touched nets have no wire after the route, such as [lindex $unrouted 0]"
    }
    dict create markers $markers held [dict size $held] guarded $guarded obstructions [llength $obstructions] routed [llength $nets] \
        region [lmap value $region {format %.1f [expr {double($value) / $dbu}]}]
}

# ----------------------------------------------------------------------------
# Guarded nets
# ----------------------------------------------------------------------------

# Wire segments of a net as {layer x0 y0 x1 y1}
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shape [odb::dbShape]
    set items [odb::dbWireShapeItr]
    $items begin $wire
    while {[$items next $shape]} {
        if {![$shape isVia]} {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# The closest that each routed net's wires come to a guarded net's wires on
# one layer, for the pairs within the reach (um), closest first.
proc guard_clearances {touched guards reach_um} {
    set reach [expr {$reach_um * $::dbu}]
    set guard_boxes {}
    foreach name $guards {
        set net [find_net $name]
        if {$name ni $touched && $net ne "NULL"} {
            foreach box [wire_boxes $net] {
                lappend guard_boxes [list $name {*}$box]
            }
        }
    }
    set closest [dict create]
    foreach name $touched {
        foreach box [wire_boxes [find_net $name]] {
            lassign $box layer x0 y0 x1 y1
            foreach guard $guard_boxes {
                lassign $guard guard_name guard_layer gx0 gy0 gx1 gy1
                if {$guard_layer ne $layer} {
                    continue
                }
                set dx [expr {max(0, $gx0 - $x1, $x0 - $gx1)}]
                set dy [expr {max(0, $gy0 - $y1, $y0 - $gy1)}]
                set gap [expr {hypot($dx, $dy)}]
                set key [list $name $guard_name $layer]
                if {$gap <= $reach && (![dict exists $closest $key] || $gap < [dict get $closest $key])} {
                    dict set closest $key $gap
                }
            }
        }
    }
    set pairs {}
    dict for {key gap} $closest {
        lappend pairs [list {*}$key [expr {$gap / $::dbu}]]
    }
    lsort -real -index 3 $pairs
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Each routed net with its wire length before and after, and every other
# net whose wires differ, which must be none.
proc write_wire_report {path before after touched result clearances} {
    set moved {}
    dict for {name digest} $after {
        if {$name in $touched} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne $digest} {
            lappend moved $name
        }
    }
    set channel [open $path w]
    puts $channel [format "%-36s %s" "nets routed again" [dict get $result routed]]
    puts $channel [format "%-36s %s" "nets held" [dict get $result held]]
    puts $channel [format "%-36s %s" "guarded nets held" [dict get $result guarded]]
    puts $channel [format "%-36s %s" "obstructions beside guarded wires" [dict get $result obstructions]]
    puts $channel [format "%-36s %s um" "held region" [join [dict get $result region] " "]]
    puts $channel [format "%-36s %s" "router violations" [dict get $result markers]]
    puts $channel [format "%-36s %s" "other nets with changed wires" [llength $moved]]
    puts $channel [format "%-36s %s" "routed nets near guarded nets" \
        [llength [lsort -unique [lmap pair $clearances {lindex $pair 0}]]]]
    puts $channel ""
    puts $channel [format "%-40s %12s %12s" "routed net" "before (um)" "after (um)"]
    foreach name $touched {
        set old [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : ""}]
        set new [lindex [dict get $after $name] 0]
        puts $channel [format "%-40s %12s %12s" $name \
            [expr {$old eq "" ? "-" : [format %.2f [expr {double($old) / $::dbu}]]}] \
            [expr {$new eq "" ? "-" : [format %.2f [expr {double($new) / $::dbu}]]}]]
    }
    foreach name $moved {
        puts $channel "moved  $name"
    }
    puts $channel ""
    puts $channel [format "%-40s %-28s %-6s %s" "routed net near a guarded net" "guarded net" layer "gap (um)"]
    foreach pair $clearances {
        lassign $pair name guard layer gap
        puts $channel [format "%-40s %-28s %-6s %.3f" $name $guard $layer $gap]
    }
    close $channel
    return $moved
}
