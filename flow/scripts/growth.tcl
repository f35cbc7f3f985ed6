# ============================================================================
# growth.tcl    cells of a layout, traced to their nets and paths
# ============================================================================

if {[info exists ::env(GROWTH_THREADS)]} {
    set_thread_count $::env(GROWTH_THREADS)
}

set output_dir $::env(GROWTH_DIR)
set stage      $::env(GROWTH_STAGE)
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# OpenROAD reads the layout as DEF, the layout tool as its own database.
if {[info exists ::env(GROWTH_DEF)] && $::env(GROWTH_DEF) ne ""} {
    read_lef $::env(TECH_LEF)
    foreach lef_file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef_file
    }
    read_def $::env(GROWTH_DEF)
} else {
    read_db $::env(GROWTH_DB)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$stage: the database holds no cells"
}

proc open_table {name header} {
    global output_dir stage
    set channel [open [file join $output_dir $stage.$name.tsv] w]
    puts $channel [join $header \t]
    return $channel
}

# Database names escape the brackets of hierarchical names, the timer's do not.
proc plain {name} {
    string map {\\ {}} $name
}

proc area_um2 {width height} {
    global dbu
    expr {double($width) * $height / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

proc cell_class {master} {
    set name [$master getName]
    switch -glob -- [$master getType] {
        BLOCK*              { return block }
        CORE_SPACER         { return fill }
        CORE_WELLTAP        { return tap }
        ENDCAP*             { return tap }
        CORE_TIEHIGH        { return tie }
        CORE_TIELOW         { return tie }
        CORE_ANTENNACELL    { return antenna }
    }
    switch -regexp -- $name {
        {^(FILLER|DECAP)}           { return fill }
        {^TAPCELL}                  { return tap }
        {^TIE(HI|LO)}               { return tie }
        {^ANTENNA}                  { return antenna }
        {^ICG}                      { return clock_gate }
        {^(BUF|HB)}                 { return buffer }
        {^(INV|CKINV)}              { return inverter }
        {^(S?DFF|SDF|DHL|DLL|ASYNC)} { return flop }
    }
    return logic
}

set class_of [dict create]
foreach master_lib [[ord::get_db] getLibs] {
    foreach master [$master_lib getMasters] {
        dict set class_of [$master getName] [cell_class $master]
    }
}

proc inst_class {inst} {
    dict get $::class_of [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    expr {[inst_class $inst] in {buffer inverter}}
}

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------

set channel [open_table cells {name master class area_um2 x_um y_um}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%s\t%.4f\t%.3f\t%.3f" [plain [$inst getName]] [$master getName] \
        [inst_class $inst] [area_um2 [$master getWidth] [$master getHeight]] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

proc box_area {box} {
    area_um2 [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]
}

# Overlap of two boxes given as {x1 y1 x2 y2} in database units.
proc overlap {first second} {
    lassign $first  ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    area_um2 $width $height
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set channel [open_table areas {item area_um2 count}]
puts $channel [format "die\t%.3f\t1" [box_area [$block getDieArea]]]
puts $channel [format "core\t%.3f\t1" [box_area [$block getCoreArea]]]

set block_boxes {}
set totals [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
    set class [inst_class $inst]
    if {$class eq "block"} {
        lappend block_boxes [box_list [$inst getBBox]]
    }
    set master [$inst getMaster]
    set area [area_um2 [$master getWidth] [$master getHeight]]
    dict incr counts $class
    if {[dict exists $totals $class]} {
        set area [expr {$area + [dict get $totals $class]}]
    }
    dict set totals $class $area
}
dict for {class area} $totals {
    puts $channel [format "cells_%s\t%.3f\t%d" $class $area [dict get $counts $class]]
}

set row_area 0.0
set row_count 0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [box_area [$row getBBox]]}]
    incr row_count
}
puts $channel [format "rows\t%.3f\t%d" $row_area $row_count]

# Hard placement blockages that lie on rows take sites away from the spine.
set blocked 0.0
set blockage_count 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [box_list [$blockage getBBox]]
    foreach row [$block getRows] {
        set blocked [expr {$blocked + [overlap $box [box_list [$row getBBox]]]}]
    }
    incr blockage_count
}
puts $channel [format "rows_blocked\t%.3f\t%d" $blocked $blockage_count]

set rows_on_blocks 0.0
foreach box $block_boxes {
    foreach row [$block getRows] {
        set rows_on_blocks [expr {$rows_on_blocks + [overlap $box [box_list [$row getBBox]]]}]
    }
}
puts $channel [format "rows_on_blocks\t%.3f\t%d" $rows_on_blocks [llength $block_boxes]]

set core_box [box_list [$block getCoreArea]]
set core_on_blocks 0.0
foreach box $block_boxes {
    set core_on_blocks [expr {$core_on_blocks + [overlap $core_box $box]}]
}
puts $channel [format "core_on_blocks\t%.3f\t%d" $core_on_blocks [llength $block_boxes]]
close $channel

if {![info exists ::env(GROWTH_TRACE)] || !$::env(GROWTH_TRACE)} {
    exit
}

# ----------------------------------------------------------------------------
# Pin kinds
# ----------------------------------------------------------------------------

# A port or pin name without its bit index.
proc base_name {name} {
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

# The first instance in a cell's name past any generate scopes, or "-" for
# a cell of the level itself.
proc owner {inst} {
    if {[regexp {^(?:g_[A-Za-z0-9_]+\\?\[[0-9]+\\?\]\.)*(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> top]} {
        return $top
    }
    return -
}

# Masters of the SRAM macros, whose pins are told apart from those of a
# partition.
set sram_masters {}
if {[info exists ::env(GROWTH_MACROS)]} {
    set sram_masters $::env(GROWTH_MACROS)
}

# kind:pin:owner of a cell pin or a port. A partition pin is owned by its
# instance, an SRAM pin by its master and a port by none.
proc iterm_kind {iterm} {
    global sram_masters
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set class [inst_class $inst]
    if {$class eq "block"} {
        set master [[$inst getMaster] getName]
        if {$master in $sram_masters} {
            return "sram:[base_name $pin]:$master"
        }
        return "part:[base_name $pin]:[$inst getName]"
    }
    return "$class:$pin:[owner $inst]"
}

proc bterm_kind {bterm} {
    set side [expr {[$bterm getIoType] eq "INPUT" ? "port_in" : "port_out"}]
    return "$side:[base_name [$bterm getName]]:-"
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    return {}
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# The first driver behind a net that is not a buffer or inverter, with the
# names of the repeaters passed on the way.
set roots [dict create]
proc root_of {net} {
    global roots
    set name [$net getName]
    if {[dict exists $roots $name]} {
        return [dict get $roots $name]
    }
    set driver [driver_of $net]
    if {![llength $driver]} {
        set result [list none: {}]
    } elseif {[lindex $driver 0] eq "bterm"} {
        set result [list [bterm_kind [lindex $driver 1]]|[[lindex $driver 1] getName] {}]
    } else {
        set iterm [lindex $driver 1]
        set inst [$iterm getInst]
        set upstream [input_net $inst]
        if {[is_repeater $inst] && $upstream ne "NULL"} {
            lassign [root_of $upstream] root passed
            set result [list $root [linsert $passed 0 [$inst getName]]]
        } else {
            set result [list [iterm_kind $iterm]|[$inst getName]/[[$iterm getMTerm] getName] {}]
        }
    }
    dict set roots $name $result
    return $result
}

# The pins ahead of a net that are not a repeater's input, as a dict of kind
# to count, with one pin of each kind.
set reaches [dict create]
proc reach_of {net} {
    global reaches
    set name [$net getName]
    if {[dict exists $reaches $name]} {
        return [dict get $reaches $name]
    }
    set found [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            set kind [bterm_kind $bterm]
            add_reach found $kind 1 [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set downstream [output_net $inst]
        if {[is_repeater $inst] && $downstream ne "NULL"} {
            dict for {kind entry} [reach_of $downstream] {
                add_reach found $kind {*}$entry
            }
        } elseif {![is_repeater $inst]} {
            add_reach found [iterm_kind $iterm] 1 "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict set reaches $name $found
    return $found
}

proc add_reach {var kind count example} {
    upvar 1 $var found
    if {[dict exists $found $kind]} {
        lassign [dict get $found $kind] total first
        dict set found $kind [list [expr {$total + $count}] $first]
    } else {
        dict set found $kind [list $count $example]
    }
}

# Every pin ahead of a net that is not a repeater's input, for the hold
# buffers, whose loads are few. A repeater that drives nothing ends the
# trace with the load "-".
proc loads_ahead {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend found [list port [$bterm getName] [bterm_kind $bterm]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set downstream [output_net $inst]
        if {![is_repeater $inst]} {
            lappend found [list pin "[$inst getName]/[[$iterm getMTerm] getName]" [iterm_kind $iterm]]
        } elseif {$downstream ne "NULL"} {
            lappend found {*}[loads_ahead $downstream]
        } else {
            lappend found [list none - -]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

# One line for every buffer and inverter: the root that it repeats, the
# kinds of pins that it reaches, and the net it drives.
set hold_pattern $::env(HOLD_PATTERN)
set endpoints [dict create]
set hold_channel [open_table hold_loads {buffer load}]
set channel [open_table repeaters {name master area_um2 root root_pin depth reach reach_examples net}]
foreach inst [$block getInsts] {
    if {![is_repeater $inst]} {
        continue
    }
    set upstream   [input_net $inst]
    set downstream [output_net $inst]
    if {$upstream eq "NULL" || $downstream eq "NULL"} {
        set root none:
        set passed {}
        set reach {}
    } else {
        lassign [root_of $upstream] root passed
        set reach [reach_of $downstream]
    }
    lassign [split $root |] root_kind root_pin
    set kinds {}
    set examples {}
    dict for {kind entry} $reach {
        lappend kinds "$kind=[lindex $entry 0]"
        lappend examples [lindex $entry 1]
    }
    set master [$inst getMaster]
    puts $channel [format "%s\t%s\t%.4f\t%s\t%s\t%d\t%s\t%s\t%s" [plain [$inst getName]] [$master getName] \
        [area_um2 [$master getWidth] [$master getHeight]] $root_kind [plain $root_pin] [llength $passed] \
        [join $kinds ,] [plain [join $examples ,]] [expr {$downstream eq "NULL" ? "-" : [plain [$downstream getName]]}]]

    # A hold buffer whose load is not found is listed with the load "-",
    # which the report refuses.
    if {[string match $hold_pattern [$inst getName]]} {
        set loads [expr {$downstream eq "NULL" ? {} : [loads_ahead $downstream]}]
        if {![llength $loads]} {
            set loads [list [list none - -]]
        }
        foreach load $loads {
            lassign $load type name kind
            if {$type ne "none"} {
                dict set endpoints $name [list $type $kind]
            }
            puts $hold_channel "[plain [$inst getName]]\t[plain $name]"
        }
    }
}
close $channel
close $hold_channel

# Hold buffers between each endpoint and its root.
proc holds_behind {net} {
    global hold_pattern
    set count 0
    for {set depth 0} {$depth < 256} {incr depth} {
        set driver [driver_of $net]
        if {![llength $driver] || [lindex $driver 0] eq "bterm"} {
            break
        }
        set inst [[lindex $driver 1] getInst]
        if {![is_repeater $inst]} {
            break
        }
        if {[string match $hold_pattern [$inst getName]]} {
            incr count
        }
        set net [input_net $inst]
        if {$net eq "NULL"} {
            break
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Timing of the hold endpoints
# ----------------------------------------------------------------------------

if {![info exists ::env(SDC_FILE)] || $::env(SDC_FILE) eq ""} {
    exit
}

define_corners ss ff
foreach corner {ss ff} {
    foreach lib_file $::env(LIB_FILES_[string toupper $corner]) {
        read_liberty -corner $corner $lib_file
    }
}

# Routed stages are timed on their extracted wires, a placed stage on the
# estimates that its repair saw.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
        set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    }
}

# The port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {![info exists ::env(SPEF_FILE)] || $::env(SPEF_FILE) eq ""} {
    estimate_parasitics -placement
}

# The delays that the layout stages add once their wires are in, such as
# the top's flat reference of its clk ports.
if {[info commands flat_reference_delays] ne ""} {
    flat_reference_delays
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    get_name $clock
}

proc object_name {object} {
    if {$object eq "" || $object eq "NULL"} {
        return -
    }
    get_full_name $object
}

# Delay of the hold buffers on a path (each cell and the wire into it) and
# their count.
proc hold_delay {end} {
    global hold_pattern
    set previous ""
    set delay 0.0
    set count 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [string match $hold_pattern [get_name [$pin instance]]]} {
            set delay [expr {$delay + $arrival - $previous}]
            if {[get_property $pin direction] eq "output"} {
                incr count
            }
        }
        set previous $arrival
    }
    list $delay $count
}

# Parts of the required time come from the timer's own path methods, which
# are read only where the session has them.
proc end_part {end part} {
    if {[info commands ::sta::time_sta_ui] eq "" || [catch {$end $part} value]} {
        return -
    }
    format %.2f [sta::time_sta_ui $value]
}

# The database pin of a timer pin name, whose cell name may need its
# brackets escaped.
proc find_iterm {name} {
    global block
    set slash [string last / $name]
    set cell [string range $name 0 [expr {$slash - 1}]]
    set pin  [string range $name [expr {$slash + 1}] end]
    foreach candidate [list $cell [string map {[ \\[ ] \\]} $cell]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return [$inst findITerm $pin]
        }
    }
    return NULL
}

# The worst hold path at a corner, read out at once, because the timer frees
# its path objects at the next search.
proc worst_hold {object through corner} {
    set side [expr {$through ? "-through" : "-to"}]
    set end [lindex [find_timing_paths -path_delay min $side $object -corner $corner \
                         -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} {
        return {}
    }
    lassign [hold_delay $end] delay count
    dict create slack [get_property $end slack] delay $delay count $count \
        endpoint [object_name [get_property $end endpoint]] \
        startpoint [object_name [get_property $end startpoint]] \
        launch [clock_name [get_property $end startpoint_clock]] \
        capture [clock_name [get_property $end endpoint_clock]] \
        arrival [get_property [lindex [get_property $end points] 0] arrival] \
        latency [end_part $end target_clk_delay] hold_time [end_part $end margin]
}

# Each load is timed at both corners, because the slack that it would have
# without its hold buffers can be worst at the corner that is not worst now.
# A load that is a gate's input is checked at the end of the worst path
# through it.
set header {endpoint kind holds_behind load startpoint launch capture slack_ps
            ss_slack_ps ss_hold_delay_ps ff_slack_ps ff_hold_delay_ps holds_on_path
            launch_ps capture_latency_ps hold_time_ps}
set channel [open_table hold_endpoints $header]
set unchecked 0
set examples [dict create]
dict for {name entry} $endpoints {
    lassign $entry type kind
    if {$type eq "port"} {
        set object [get_ports -quiet [plain $name]]
        set net [[$block findBTerm $name] getNet]
    } else {
        set object [get_pins -quiet [plain $name]]
        set net [[$block findITerm $name] getNet]
    }
    if {[llength $object] != 1} {
        error "the timer does not know the hold buffer load $name"
    }
    set behind [holds_behind $net]
    set load [plain $name]
    set through [regexp {^(logic|buffer|inverter|tie):} $kind]
    set worst {}
    set bare {}
    set corners {}
    foreach corner {ss ff} {
        set path [worst_hold $object $through $corner]
        if {![dict size $path]} {
            lappend corners - 0.00
            continue
        }
        lappend corners [format %.2f [dict get $path slack]] [format %.2f [dict get $path delay]]
        if {![dict size $worst] || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
        set without [expr {[dict get $path slack] - [dict get $path delay]}]
        if {![llength $bare] || $without < [lindex $bare 0]} {
            set bare [list $without [dict get $path delay] $corner]
        }
    }
    set check $load
    if {![dict size $worst]} {
        set line [concat [list - - - unchecked] $corners [list 0 - - -]]
        incr unchecked
    } else {
        set line [concat [list [dict get $worst startpoint] [dict get $worst launch] \
                              [dict get $worst capture] [format %.2f [dict get $worst slack]]] \
                      $corners [list [dict get $worst count] [format %.2f [dict get $worst arrival]] \
                                    [dict get $worst latency] [dict get $worst hold_time]]]
        if {$through} {
            set check [dict get $worst endpoint]
            set port [$block findBTerm $check]
            if {$port ne "NULL"} {
                set kind [bterm_kind $port]
            } else {
                set iterm [find_iterm $check]
                set kind [expr {$iterm eq "NULL" ? "logic:-:-" : [iterm_kind $iterm]}]
            }
        }
    }
    puts $channel [join [concat [list $check $kind $behind $load] $line] \t]

    if {[dict size $worst]} {
        lassign $bare without delay corner
        set key "$kind [expr {[string first / [dict get $worst startpoint]] < 0}]"
        if {![dict exists $examples $key] || $delay > [lindex [dict get $examples $key] 0]} {
            dict set examples $key [list $delay $check $corner]
        }
    }
}
close $channel
puts "hold buffer loads: [dict size $endpoints], without a hold check: $unchecked"

# ----------------------------------------------------------------------------
# Example paths
# ----------------------------------------------------------------------------

# For each kind of endpoint, from a port or a register, the path with the
# most hold-buffer delay, at the corner where it would be worst without
# them.
set report [file join $output_dir $stage.hold_paths.rpt]
file delete $report
dict for {key entry} $examples {
    lassign $entry delay name corner
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports $name]
    }
    report_checks -path_delay min -to $object -corner $corner -format full_clock_expanded \
        -digits 1 >> $report
}
