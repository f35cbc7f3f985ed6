# ============================================================================
# cts.tcl    clock tree and post-tree timing repair
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Tree roots
# ----------------------------------------------------------------------------

# The clock port, or the clock gate, that a clock net hangs from, through
# buffers and inverters.
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return "port [$bterm getName]"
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
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return "gate [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Sign-off wants a buffer at every switching port, and placement leaves
# ports that meet flops, gates or a block's pins directly. Each such port
# gets a buffer of its own. Clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
        if {$input != [$iterm isOutputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell $cts_port_buffer \
            -buffer_name port_buffer -net_name port_net
        lappend port_buffers [$bterm getName]
    }
}
puts "port buffers: [llength $port_buffers]"

# Timing repair removes buffers it finds idle, port buffers among them (at
# the top it left apb_rst_n on its synchronizer's first flop). Where the
# settings ask for it, the port buffers are kept as they are.
if {[info exists cts_keep_port_buffers] && $cts_keep_port_buffers} {
    set kept 0
    foreach name $port_buffers {
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match port_buffer* [$inst getName]]} {
                set_dont_touch [$inst getName]
                incr kept
            }
        }
    }
    puts "port buffers kept: $kept"
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, which
# reached them well before the flops. Their clock pins are taken off before
# the tree and hung on a leaf of the register tree after it.
set hung_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cts_hung_macros} {
        continue
    }
    set pin [$inst findITerm $cts_macro_clock_pin]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "macro [$inst getName] has no clock on $cts_macro_clock_pin"
    }
    lappend hung_pins [list $pin [tree_root [$pin getNet]]]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The layout tool's own options, such as its skew bound, come from the
# tool settings.
set tree_options {}
if {[info exists cts_buffer_distance]} {
    lappend tree_options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -apply_ndr $cts_apply_ndr -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}$tree_options \
    {*}$::env(CTS_TOOL_OPTIONS)

# The spare flops are held from here on. A dont_touch register stops the
# tree builder, so they got it only now.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "spare flops held: $spare_flops"

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [lsearch -exact $leaves $net] >= 0} {
        continue
    }
    lappend leaves $net
}
set leaf_drivers {}
foreach net $leaves {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend leaf_drivers [list $net [tree_root $net] [$iterm getInst]]
        }
    }
}

# Each SRAM gets a buffer of its own at its clock pin, a copy of the
# nearest leaf buffer on that leaf's own input. The SRAM then sits as deep
# in the tree as the registers beside it, and its pin's load and wire do not
# slow the leaf's edges.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set hung_report {}
set index 0
foreach entry $hung_pins {
    lassign $entry pin root
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaf_drivers {
        lassign $leaf net leaf_root driver
        if {$leaf_root ne $root} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf under $root for [[$pin getInst] getName]"
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$index"]
    set width  [[$best getMaster] getWidth]
    set height [[$best getMaster] getHeight]
    $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - $width))}] \
        [expr {max([$core yMin], min($y - $height / 2, [$core yMax] - $height))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block "sram_clock_$index"]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend hung_report [list [[$pin getInst] getName] [$parent getName] \
        [expr {double($best_distance) / $dbu}]]
    incr index
}

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_restitch.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set channel [open $reports/cts_tree.rpt w]
puts $channel "# SRAM clock buffers: macro, the net of the leaf buffer copied, distance to that buffer (um)"
foreach entry $hung_report {
    puts $channel [format "%-60s %-32s %8.1f" {*}$entry]
}
puts $channel ""
close $channel
foreach corner {ss ff} {
    report_clock_skew -corner $corner -digits 1 >> $reports/cts_tree.rpt
    report_clock_latency -corner $corner -digits 1 >> $reports/cts_tree.rpt
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival once it is built, so the
# constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
apply_wire_delays

repair_design
repair_setup_and_hold {-setup -hold}

detailed_placement
check_placement

estimate_parasitics -placement
report_wns
report_tns
report_wns -min

write_db $::env(OUTPUT_DB)
