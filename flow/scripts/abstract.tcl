# ============================================================================
# abstract.tcl    partition abstract: LEF or one corner's timing view
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# A routed source is timed on its extracted wires and a built tree on its
# propagated clocks, so that the view carries the partition's own insertion
# delay. A placed source keeps ideal clocks and wire estimates.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set tree_built 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set tree_built 1
        }
    }
    break
}

set view $::env(VIEW)
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_FILE)
} else {
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {$routed} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef [file rootname $::env(OUTPUT_FILE)].spef
        read_spef [file rootname $::env(OUTPUT_FILE)].spef
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) \
        $::env(OUTPUT_FILE)

    # Registers and mean clk latency
    # The top's layout constraints rebuild the flat mean clock arrival from
    # these, so that its port paths are timed as flat timing times them.
    if {$tree_built} {
        set times {}
        foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} {
                continue
            }
            with_output_to_variable text [list report_arrival -digits 3 $pin]
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend times [expr {($early + $late) / 2}]
            }
        }
        if {![llength $times]} {
            error "clk reaches no register of $::env(DESIGN)"
        }
        set channel [open [file rootname $::env(OUTPUT_FILE)].clock w]
        puts $channel [format "%-12s %d" registers [llength $times]]
        puts $channel [format "%-12s %.3f" latency [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        close $channel
    }
}
