# ============================================================================
# route_report.tcl    timing, clock, area and route figures of a stage
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer

set stage   $::env(STAGE)
set mode    $::env(MODE)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

switch $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { extract_for_timing [file rootname $::env(INPUT_DB)]_$mode.spef }
    default        { error "parasitics $::env(PARASITICS) are unknown" }
}

set figures {}
proc figure {name value} {
    global figures
    lappend figures $name $value
}

proc write_figures {path} {
    global figures block stage
    set channel [open $path w]
    puts $channel [format "%-36s %s" "design" [$block getName]]
    puts $channel [format "%-36s %s" "stage" $stage]
    puts $channel [format "%-36s %s" "parasitics" $::env(PARASITICS)]
    foreach {name value} $figures {
        puts $channel [format "%-36s %s" $name $value]
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Shift mode runs at 10 ns, so only its hold tells anything.
set sides [expr {$mode eq "shift" ? {hold} : {setup hold}}]
foreach corner {ss ff} {
    foreach side $sides {
        set delay [expr {$side eq "setup" ? "max" : "min"}]
        figure "$mode $side WNS $corner (ps)" [format %.1f [worst_slack -$delay -corner $corner]]
        figure "$mode $side TNS $corner (ps)" [format %.1f [total_negative_slack -$delay -corner $corner]]
    }
}

if {$mode eq "func"} {
    report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_ss.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${stage}_limits.rpt
}
report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_${mode}_hold_ff.rpt

if {$mode eq "shift"} {
    write_figures $reports/${stage}_shift_metrics.rpt
    exit
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Latency is taken midway between the early and late arrival at each
# register clock pin, as the port budgets take it. Macro clock pins are
# given apart.
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {ss ff} {
        set registers {}
        set macros {}
        foreach pin [all_registers -rise_clock $name -clock_pins] {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                continue
            }
            set latency [expr {($early + $late) / 2}]
            if {[get_property [$pin instance] is_macro]} {
                lappend macros $latency
            } else {
                lappend registers $latency
            }
        }
        if {[llength $registers] == 0} {
            error "clock $name reaches no register at $corner"
        }
        set low  [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        figure "$name latency $corner mean (ps)" [format %.1f $mean]
        figure "$name skew $corner (ps)" [format %.1f [expr {$high - $low}]]
        if {[llength $macros] > 0} {
            figure "$name macro pins $corner (ps)" [format "%.1f to %.1f" \
                [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
        }
    }
}

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set fill_area 0.0
set fixed_area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set fixed_area [expr {$fixed_area + $area}]
    } elseif {$type in {CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            incr buffers
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure "cells" $cells
figure "buffers" $buffers
figure "cell area (um2)" [format %.1f $cell_area]
figure "utilization (%)" [format %.1f [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
figure "fill area (um2)" [format %.1f $fill_area]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The route figures come from the reports of the stages that found them.
proc report_value {path key} {
    if {![file exists $path]} {
        error "$path is missing"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        set rest [string range $line [string length $key] end]
        if {[string first $key $line] == 0 && [regexp {^\s\s+(\S+)} $rest -> value]} {
            return $value
        }
    }
    error "$path gives no $key"
}

if {$stage ne "cts"} {
    figure "overflow" [report_value $reports/global_route_overflow.rpt overflow]
}
if {$stage eq "detail_route"} {
    figure "router violations" [report_value $reports/detail_route_checks.rpt "router violations"]
}
if {$stage eq "final"} {
    figure "router violations" [report_value $reports/finish_checks.rpt "router violations"]
    figure "antenna violations" [report_value $reports/finish_checks.rpt "antenna violations"]
}

write_figures $reports/${stage}_metrics.rpt
