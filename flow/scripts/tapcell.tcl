# ============================================================================
# tapcell.tcl    rows cut at the macros, tap and end cells
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# The wider keep-outs on the macros' pin sides are hard blockages. Rows are
# cut back from them too, so that no end cell lands inside one.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set keep_out [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$keep_out yMin] || [$box yMin] >= [$keep_out yMax] ||
            [$box xMax] <= [$keep_out xMin] || [$box xMin] >= [$keep_out xMax]} {
            continue
        }
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        lassign [$row getOrigin] x_origin y_origin
        set x_end  [expr {$x_origin + [$row getSiteCount] * $site_width}]
        set x_cut  [expr {$x_origin + ([$keep_out xMin] - $x_origin) / $site_width * $site_width}]
        set x_skip [expr {$x_origin + ([$keep_out xMax] - $x_origin + $site_width - 1) / $site_width * $site_width}]
        odb::dbRow_destroy $row
        if {$x_cut > $x_origin} {
            odb::dbRow_create $block ${name}_a $site $x_origin $y_origin $orient HORIZONTAL \
                [expr {($x_cut - $x_origin) / $site_width}] $site_width
        }
        if {$x_end > $x_skip} {
            odb::dbRow_create $block ${name}_b $site $x_skip $y_origin $orient HORIZONTAL \
                [expr {($x_end - $x_skip) / $site_width}] $site_width
        }
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# The short row pieces in the channels beside the macros are easy to leave
# bare, so every point of every row is held to the reach of a tap.
set taps_at [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        dict lappend taps_at [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}

set reach      [expr {round($tap_reach * $dbu)}]
set far_rows   {}
set worst_gap  0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set taps [lsort -integer [expr {[dict exists $taps_at [$box yMin]] ? [dict get $taps_at [$box yMin]] : {}}]]
    set row_taps {}
    foreach x $taps {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
            lappend row_taps $x
        }
    }
    if {[llength $row_taps] == 0} {
        lappend far_rows [$row getName]
        continue
    }
    set gap [expr {max([lindex $row_taps 0] - [$box xMin], [$box xMax] - [lindex $row_taps end])}]
    foreach left [lrange $row_taps 0 end-1] right [lrange $row_taps 1 end] {
        set gap [expr {max($gap, ($right - $left) / 2)}]
    }
    set worst_gap [expr {max($worst_gap, $gap)}]
    if {$gap > $reach} {
        lappend far_rows [$row getName]
    }
}

set report [open $::env(REPORTS_DIR)/tapcell.rpt w]
puts $report [format "%-28s %8d" "rows" [llength [$block getRows]]]
puts $report [format "%-28s %8d" "tap cells" [llength [concat {*}[dict values $taps_at]]]]
puts $report [format "%-28s %8.2f um" "farthest point from a tap" [expr {double($worst_gap) / $dbu}]]
puts $report [format "%-28s %8d" "rows beyond reach" [llength $far_rows]]
close $report

if {[llength $far_rows] > 0} {
    error "[llength $far_rows] rows reach beyond $tap_reach um from a tap: [join [lrange $far_rows 0 9] {, }]"
}

write_db $::env(OUTPUT_DB)
