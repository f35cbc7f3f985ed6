# ============================================================================
# handoff_readback.tcl    read the hand-off views back in the open tools
# ============================================================================

# Each step records what the tool printed and what it found, and the
# checker judges the record. A step whose file is missing or whose command
# fails records an error, and the session goes on to the next step.

set results [open $::env(RESULTS_FILE) w]
fconfigure $results -buffering line
puts $results "session $::env(SESSION)"

proc record {args} {
    global results
    puts $results [join $args " "]
}

# The tool's printout of the step is in ::step_text for the optional
# second script, which runs after the capture ends, because captures do
# not nest.
proc step {name file script {after ""}} {
    record begin $name $file
    if {$file ne "" && (![file exists $file] || [file size $file] == 0)} {
        record error "$file is missing or empty"
        record end $name
        return 0
    }
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set ::step_text [sta::redirect_string_end]
    puts -nonewline $::step_text
    foreach line [split $::step_text \n] {
        if {[regexp {^\s*(Warning|Error)\M|\[(WARNING|ERROR)\M} $line]} {
            record message [string trim $line]
        }
    }
    if {!$failed && $after ne ""} {
        set failed [catch {uplevel 1 $after} message]
    }
    if {$failed} {
        record error [string map {\n " "} $message]
    }
    record end $name
    return [expr {!$failed}]
}

# Count and CRC of a sorted list of port names, to compare views.
proc digest {names} {
    set names [lsort -unique $names]
    list [llength $names] [format %08x [zlib crc32 [join $names ,]]]
}

# Bit names of a set of pins or ports, without the bus objects.
proc bit_names {names} {
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
            dict set buses $bus 1
        }
    }
    set bits {}
    foreach name $names {
        if {![dict exists $buses $name]} {
            lappend bits $name
        }
    }
    return $bits
}

set kind $::env(READBACK_KIND)

# ----------------------------------------------------------------------------
# LEF and the netlist with supply pins
# ----------------------------------------------------------------------------

if {$kind eq "lef"} {
    step kit "" {
        foreach lef_file $::env(KIT_LEFS) {
            read_lef $lef_file
        }
    }

    foreach lef_file $::env(VIEW_LEFS) {
        step lef $lef_file {
            read_lef $lef_file
            set macro [file rootname [file tail $lef_file]]
            set master [[ord::get_db] findMaster $macro]
            if {$master eq "NULL"} {
                error "$lef_file has no macro $macro"
            }
            set names {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    lappend names [$mterm getName]
                }
            }
            record figure macro $macro
            record figure size [format "%.3f %.3f" [ord::dbu_to_microns [$master getWidth]] \
                                    [ord::dbu_to_microns [$master getHeight]]]
            record figure signal_ports {*}[digest $names]
        }
    }

    # A block is linked in a session without its own LEF, whose macro would
    # take the place of the netlist's module.
    set netlist $::env(NETLIST)
    if {$netlist ne ""} {
        step link $netlist {
            read_verilog $netlist
            link_design $::env(TOP)
            set block [ord::get_db_block]
            set open_supply 0
            set supply_pins 0
            foreach inst [$block getInsts] {
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                        incr supply_pins
                        if {[$iterm getNet] eq "NULL"} {
                            incr open_supply
                        }
                    }
                }
            }
            # A port read from Verilog is a signal until a supply pin
            # shows its net to be a supply.
            set names {}
            foreach bterm [$block getBTerms] {
                set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
                set net [$bterm getNet]
                if {$net ne "NULL"} {
                    foreach iterm [$net getITerms] {
                        set supply [expr {$supply || [[$iterm getMTerm] getSigType] in {POWER GROUND}}]
                        break
                    }
                }
                if {!$supply} {
                    lappend names [$bterm getName]
                }
            }
            record figure instances [llength [$block getInsts]]
            record figure supply_pins $supply_pins
            record figure open_supply_pins $open_supply
            record figure signal_ports {*}[digest $names]
        }
    }
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

if {$kind eq "liberty"} {
    foreach lib_file $::env(VIEW_LIBS) {
        step liberty $lib_file {
            set before [lmap library [get_libs -quiet *] {get_name $library}]
            read_liberty $lib_file
            set library ""
            foreach name [lmap library [get_libs -quiet *] {get_name $library}] {
                if {$name ni $before} {
                    set library $name
                }
            }
            if {$library eq ""} {
                error "$lib_file adds no library"
            }
            set cells [get_lib_cells -quiet $library/*]
            if {[llength $cells] != 1} {
                error "$library holds [llength $cells] cells, not one"
            }
            set cell [get_name [lindex $cells 0]]
            record figure library $library
            record figure cell $cell
            record figure signal_ports {*}[digest [bit_names [lmap pin [get_lib_pins $library/$cell/*] {get_name $pin}]]]
        }
    }
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

if {$kind eq "timing"} {
    step kit "" {
        foreach lib_file $::env(KIT_LIBS) {
            read_liberty $lib_file
        }
    }

    set netlist $::env(NETLIST)
    set linked [step netlist $netlist {
        read_verilog $netlist
        if {![link_design -no_black_boxes $::env(TOP)]} {
            error "cells without a Liberty view are left in $::env(TOP)"
        }
        record figure instances [llength [get_cells *]]
        record figure signal_ports {*}[digest [bit_names [lmap port [get_ports *] {get_full_name $port}]]]
    }]

    # A driver may lack parasitics only where its net has no load.
    set spef $::env(SPEF_FILE)
    if {$linked} {
        step spef $spef {
            read_spef $spef
            report_parasitic_annotation -report_unannotated
        } {
            set counts {unannotated 0 partial 0 unloaded 0}
            set section ""
            foreach line [split $::step_text \n] {
                set name [string trim $line]
                if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count partial]} {
                    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
                    continue
                }
                if {$name eq "" || $section eq ""} {
                    continue
                }
                # A port drives the net of its own name.
                set object [get_pins -quiet $name]
                set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
                if {$object eq ""} {
                    set object [get_ports -quiet $name]
                    set net [get_nets -quiet $name]
                }
                set loads 0
                if {$net ne ""} {
                    set loads [expr {[llength [get_pins -quiet -of_objects $net]] +
                                     [llength [get_ports -quiet -of_objects $net]] - 1}]
                }
                if {$section eq "unannotated" && $object ne "" && $loads <= 0} {
                    dict incr counts unloaded
                    continue
                }
                dict incr counts $section
                if {[dict get $counts $section] <= 5} {
                    record figure ${section}_driver $name
                }
            }
            dict for {key value} $counts {
                record figure drivers_$key $value
            }
        }

        set sdc $::env(SDC_FILE)
        step sdc $sdc {
            read_sdc $sdc
            record figure clocks [llength [all_clocks]]
            record figure setup [format %.3f [worst_slack -max]]
            record figure hold [format %.3f [worst_slack -min]]
        }
    }
}

record done
close $results
