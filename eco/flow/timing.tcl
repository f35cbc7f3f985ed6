# ============================================================================
# timing.tcl    extracted timing of both modes at SS and FF
# ============================================================================

# The functional and the shift constraints are read as two modes. The
# corners of the settings serve the functional mode, and the shift mode
# gets a scene of its own at each corner.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

set scenes {ss ff ss_shift ff_shift}
set scene_names {ss "func ss" ff "func ff" ss_shift "shift ss" ff_shift "shift ff"}
set shift_scenes 0

# Routed wires are extracted with the platform's rules, as the release's
# stages extract them, and one SPEF serves every scene.
proc extract_scenes {spef} {
    global shift_scenes
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_spef -name extracted $spef
    if {!$shift_scenes} {
        foreach corner {ss ff} {
            define_scene ${corner}_shift -mode shift -liberty $::env(LIB_FILES_[string toupper $corner]) \
                -spef extracted
        }
        set shift_scenes 1
    }
}

# Slack of every endpoint within the bound (ps), by scene and side, with
# the worst of each under the name *
proc endpoint_slacks {bound} {
    set table [dict create]
    foreach scene $::scenes {
        foreach side {max min} {
            set slacks [dict create * [worst_slack -$side -scene $scene]]
            foreach path [find_timing_paths -path_delay $side -scene $scene -group_path_count 10000000 \
                    -endpoint_path_count 1 -slack_max $bound] {
                dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
            }
            dict set table $scene $side $slacks
        }
    }
    return $table
}

proc write_slacks {path table} {
    set channel [open $path w]
    dict for {scene sides} $table {
        dict for {side slacks} $sides {
            dict for {endpoint slack} $slacks {
                puts $channel [format "%-9s %s %s %.2f" $scene $side $endpoint $slack]
            }
        }
    }
    close $channel
}

proc read_slacks {path} {
    set table [dict create]
    foreach line [read_lines $path] {
        lassign $line scene side endpoint slack
        dict set table $scene $side $endpoint $slack
    }
    return $table
}

# Every pin over its slew, load or fanout limit in either mode, as
# {mode check pin limit value}
proc limit_violations {} {
    set found {}
    foreach mode {func shift} {
        set_mode $mode
        with_output_to_variable text {
            report_check_types -max_slew -max_capacitance -max_fanout -violators
        }
        set check ""
        foreach line [split $text \n] {
            if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind]} {
                set check $kind
            } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin limit value]} {
                if {$check eq ""} {
                    error "report_check_types gave a violation under no heading: $line"
                }
                lappend found [list $mode $check $pin $limit $value]
            }
        }
        if {[regexp -all {\(VIOLATED\)} $text] != [llength [lsearch -all -inline -index 0 $found $mode]]} {
            error "report_check_types gave violations in a form that is not read"
        }
    }
    set_mode func
    return $found
}
