# ============================================================================
# spare_cells.tcl    spare-cell islands after global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Island
# ----------------------------------------------------------------------------

# Each island is one strip of cells in a row, in the order of the settings,
# with its tie cell in the middle so that the tie net stays short.
set strip_width 0
set strip {}
foreach {kind master_name} $spare_island {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cell $master_name is not in the libraries"
    }
    lappend strip $kind $master
    incr strip_width [$master getWidth]
}
if {[llength [lsearch -all -exact $spare_island $spare_tie_cell]] != 1} {
    error "an island needs exactly one $spare_tie_cell"
}

# ----------------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------------

# Fixed cells (taps and end cells), hard blockages and every signal pin of
# the die, widened by the pin clearance, are kept clear. Rows are already
# cut back from the macros by their halos, and from their pin sides by the
# hard keep-outs.
set keep_clear {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set clearance [dbu $spare_pin_clearance]
proc widened {box clearance} {
    list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
         [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
}
set pins_cleared 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend keep_clear [widened $box $clearance]
            incr pins_cleared
        }
    }
}
# A partition's abstract keeps the placer's lower layers blocked a little
# past its edge (a spare flop 1.2 um from one failed the placement check on
# M2), so the blocks are kept clear by a distance of their own.
set block_clearance [dbu $spare_block_clearance]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $block_clearance > 0} {
        lappend keep_clear [widened [$inst getBBox] $block_clearance]
    }
}

# The placement check refuses a flop across a supply strap on M3, as at the
# top's spine edges, so upright supply wires on M2 and M3 are kept clear.
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M2 M3} || [$box dy] <= [$box dx]} {
                continue
            }
            lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Each row as a list of free spans {x_start x_end}, in DBU.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach clear $keep_clear {
        lassign $clear x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} {
            continue
        }
        set cut {}
        foreach span $spans {
            lassign $span start end
            if {$x1 <= $start || $x0 >= $end} {
                lappend cut $span
                continue
            }
            if {$x0 > $start} {
                lappend cut [list $start $x0]
            }
            if {$x1 < $end} {
                lappend cut [list $x1 $end]
            }
        }
        set spans $cut
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box yMax] $spans]
}

# ----------------------------------------------------------------------------
# Placing one island
# ----------------------------------------------------------------------------

# The strip goes on the free span nearest the wanted centre, on the site
# grid of its row. The span is then taken from the row.
proc site_floor {x row_x site} {
    expr {$row_x + (($x - $row_x) / $site) * $site}
}

proc find_strip {want_x want_y search} {
    global rows strip_width
    set best ""
    set best_cost 0
    set index 0
    foreach entry $rows {
        lassign $entry row row_x y0 y1 spans
        set centre_y [expr {($y0 + $y1) / 2}]
        set gap_y [expr {abs($centre_y - $want_y)}]
        if {$gap_y > $search} {
            incr index
            continue
        }
        set site [[$row getSite] getWidth]
        foreach span $spans {
            lassign $span start end
            set first [expr {$row_x + (($start - $row_x + $site - 1) / $site) * $site}]
            set last  [site_floor [expr {$end - $strip_width}] $row_x $site]
            if {$last < $first} {
                continue
            }
            set x [site_floor [expr {$want_x - $strip_width / 2}] $row_x $site]
            set x [expr {max($first, min($x, $last))}]
            set cost [expr {abs($x + $strip_width / 2 - $want_x) + $gap_y}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $index $x [expr {$x + $strip_width / 2}] $centre_y]
                set best_cost $cost
            }
        }
        incr index
    }
    if {$best eq "" || $best_cost > $search} {
        return ""
    }
    return $best
}

# One site is left free on each side of a strip that is taken.
proc take_strip {found} {
    global rows strip_width
    lassign $found index x centre_x centre_y
    lassign [lindex $rows $index] row row_x y0 y1 spans
    set site [[$row getSite] getWidth]
    set taken_start [expr {$x - $site}]
    set taken_end   [expr {$x + $strip_width + $site}]
    set cut {}
    foreach span $spans {
        lassign $span start end
        if {$taken_end <= $start || $taken_start >= $end} {
            lappend cut $span
            continue
        }
        if {$taken_start > $start} {
            lappend cut [list $start $taken_start]
        }
        if {$taken_end < $end} {
            lappend cut [list $taken_end $end]
        }
    }
    lset rows $index 4 $cut
    list $row $x $y0 $centre_x $centre_y
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The grid points lie on a checkerboard of the pitch, whose Manhattan
# circles of that radius tile the plane, so every row point lies within one
# pitch of a grid point. The grid is centred on the core. An island goes on
# the free span nearest each grid point that has one within the search
# distance. Points over the macros have none and are left out.
set core   [$block getCoreArea]
set pitch  [dbu $spare_pitch]
set search [dbu $spare_search]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines   [expr {int(ceil(double([$core dy]) / $pitch))}]
set start_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set start_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set islands {}
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        if {($column + $line) % 2 != 0} {
            continue
        }
        set found [find_strip [expr {$start_x + $column * $pitch}] [expr {$start_y + $line * $pitch}] $search]
        if {$found ne ""} {
            lappend islands [take_strip $found]
        }
    }
}
set grid_islands [llength $islands]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Row points stand for the cells that any later stage may place. They are
# taken every 1 um along every second row, so a cell lies within 0.77 um of
# a point, and the reach stays that much inside the limit. Points that the
# grid leaves beyond the reach (in the channels between the macros and the
# strips above and below them) are covered by further islands, each at the
# candidate strip that covers the most points still uncovered.
# A row's line counts rows from the bottom of the core, since a row cut at
# the macros stands as several rows.
proc row_line {entry} {
    global core
    lassign $entry row row_x y0 y1
    expr {($y0 - [$core yMin]) / ($y1 - $y0)}
}

set step   [dbu 1.0]
set points {}
foreach entry $rows {
    lassign $entry row row_x y0 y1 spans
    if {[row_line $entry] % 2 != 1} {
        continue
    }
    set box [$row getBBox]
    set y [expr {($y0 + $y1) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        lappend points $x $y
    }
}

proc covered_by {points x y reach} {
    set flags {}
    foreach {point_x point_y} $points {
        lappend flags [expr {abs($point_x - $x) + abs($point_y - $y) <= $reach}]
    }
    return $flags
}

set reach   [dbu $spare_reach]
set covered [lrepeat [expr {[llength $points] / 2}] 0]
foreach island $islands {
    lassign $island - - - island_x island_y
    set covered [lmap old $covered new [covered_by $points $island_x $island_y $reach] {expr {$old || $new}}]
}

# Candidate strips every 3 um along every eleventh row's free spans, each
# with the points within its reach.
set candidates {}
set candidate_step [dbu 3.0]
set index 0
foreach entry $rows {
    lassign $entry row row_x y0 y1 spans
    if {[row_line $entry] % 11 == 5} {
        set site [[$row getSite] getWidth]
        set centre_y [expr {($y0 + $y1) / 2}]
        foreach span $spans {
            lassign $span start end
            set first [expr {$row_x + (($start - $row_x + $site - 1) / $site) * $site}]
            for {set x $first} {$x + $strip_width <= $end} {incr x $candidate_step} {
                set x [site_floor $x $row_x $site]
                set centre_x [expr {$x + $strip_width / 2}]
                set reached {}
                set point 0
                foreach {point_x point_y} $points {
                    if {abs($point_x - $centre_x) + abs($point_y - $centre_y) <= $reach} {
                        lappend reached $point
                    }
                    incr point
                }
                lappend candidates [list $index $x $centre_x $centre_y $reached]
            }
        }
    }
    incr index
}

# A candidate that overlaps a taken strip, with its site of space, is
# dropped.
proc clashes {candidate} {
    global rows strip_width
    lassign $candidate index x
    set start [expr {$x - 1}]
    set end   [expr {$x + $strip_width + 1}]
    foreach span [lindex $rows $index 4] {
        lassign $span span_start span_end
        if {$start >= $span_start - 1 && $end <= $span_end + 1} {
            return 0
        }
    }
    return 1
}

set added 0
while {[lsearch -exact $covered 0] >= 0} {
    set best -1
    set best_gain 0
    set number 0
    foreach candidate $candidates {
        set gain 0
        foreach point [lindex $candidate 4] {
            incr gain [expr {![lindex $covered $point]}]
        }
        if {$gain > $best_gain && ![clashes $candidate]} {
            set best $number
            set best_gain $gain
        }
        incr number
    }
    if {$best < 0} {
        set far [lsearch -exact $covered 0]
        error "no free span within [um $reach] um of the row point\
            ([um [lindex $points [expr {2 * $far}]]], [um [lindex $points [expr {2 * $far + 1}]]])"
    }
    set candidate [lindex $candidates $best]
    set island [take_strip [lrange $candidate 0 3]]
    lappend islands $island
    incr added
    foreach point [lindex $candidate 4] {
        lset covered $point 1
    }
}

# Islands that the later ones made redundant are dropped again, those that
# cover fewest points first.
set reached_by {}
foreach island $islands {
    lassign $island - - - island_x island_y
    set reached {}
    set point 0
    foreach {point_x point_y} $points {
        if {abs($point_x - $island_x) + abs($point_y - $island_y) <= $reach} {
            lappend reached $point
        }
        incr point
    }
    lappend reached_by $reached
}
set counts [lrepeat [expr {[llength $points] / 2}] 0]
foreach reached $reached_by {
    foreach point $reached {
        lset counts $point [expr {[lindex $counts $point] + 1}]
    }
}
set order [lsort -integer -indices [lmap reached $reached_by {llength $reached}]]
set dropped {}
foreach index $order {
    set needed 0
    foreach point [lindex $reached_by $index] {
        if {[lindex $counts $point] < 2} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        lappend dropped $index
        foreach point [lindex $reached_by $index] {
            lset counts $point [expr {[lindex $counts $point] - 1}]
        }
    }
}
set kept {}
set index 0
foreach island $islands {
    if {$index ni $dropped} {
        lappend kept $island
    }
    incr index
}
set islands $kept
set redundant [llength $dropped]
if {[llength $islands] > $spare_island_limit} {
    error "coverage needs [llength $islands] islands, more than $spare_island_limit"
}

# The farthest point from its nearest island, for the report.
set worst 0
foreach {point_x point_y} $points {
    set nearest -1
    foreach island $islands {
        lassign $island - - - island_x island_y
        set distance [expr {abs($point_x - $island_x) + abs($point_y - $island_y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    set worst [expr {max($worst, $nearest)}]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every input of an island, the flops' clock, scan and data pins included,
# is tied low by the island's tie cell, and every output is left open. The
# flops stay free of dont_touch until the clock tree is built, because a
# dont_touch register stops the tree builder.
set report_lines {}
set number 0
foreach island $islands {
    lassign $island row x y centre_x centre_y
    set orient [$row getOrient]
    set tie_net [odb::dbNet_create $block "spare_${number}_low"]
    $tie_net setSigType SIGNAL
    lappend report_lines [format "island  %4d  %9.3f  %9.3f" $number [um $centre_x] [um $centre_y]]
    foreach {kind master} $strip {
        set name "spare_${number}_${kind}"
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            } elseif {[$master getName] eq $spare_tie_cell} {
                $iterm connect $tie_net
            }
        }
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
        lappend report_lines [format "cell    %4d  %-24s %-24s %9.3f  %9.3f  %s" \
            $number $name [$master getName] [um $x] [um $y] $orient]
        incr x [$master getWidth]
    }
    $tie_net setDoNotTouch 1
    incr number
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open [file join $::env(REPORTS_DIR) spare_cells.rpt] w]
puts $channel "# Spare cells as inserted. Places are the lower-left corners (um)."
puts $channel [format "%-12s %s" design [$block getName]]
puts $channel [format "%-12s %.1f" radius [um $reach]]
puts $channel [format "%-12s %.1f" pitch $spare_pitch]
puts $channel [format "%-12s %d" islands [llength $islands]]
puts $channel [format "%-12s %d" grid $grid_islands]
puts $channel [format "%-12s %d" added $added]
puts $channel [format "%-12s %d" redundant $redundant]
puts $channel [format "%-12s %.2f" farthest [um $worst]]
puts $channel ""
puts $channel [join $report_lines \n]
close $channel

puts "spare cells: [llength $islands] islands ($grid_islands on the grid, $added for coverage, $redundant dropped),\
    [expr {[llength $islands] * [llength $strip] / 2}] cells, farthest row point [format %.2f [um $worst]] um,\
    $pins_cleared pins kept clear"

write_db $::env(OUTPUT_DB)
