# ============================================================================
# report.tcl    cell counts, utilization and timing of a placed level
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end \
    -digits 1 > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/place_internal.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/place_limits.rpt

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

report_cell_usage -verbose > $reports/place_cells.rpt
report_design_area > $reports/place_area.rpt

# Cells count without taps; utilization counts cells, taps and macros over
# the core.
set cells      0
set cell_area  0.0
set taps       0
set tap_area   0.0
set macros     0
set macro_area 0.0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set synth_cells "-"
if {[file exists $reports/synth_vt.rpt]} {
    set channel [open $reports/synth_vt.rpt r]
    set synth_cells 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^(LVT|SLVT|other) cells\s+(\d+)} $line -> flavour count]} {
            incr synth_cells $count
        }
    }
    close $channel
}

set summary [open $reports/place_summary.rpt w]
puts $summary [format "%-32s %s" "design" [$block getName]]
puts $summary [format "%-32s %s" "cells after synthesis" $synth_cells]
puts $summary [format "%-32s %d" "cells after placement" $cells]
puts $summary [format "%-32s %.1f um2" "cell area" $cell_area]
puts $summary [format "%-32s %d (%.1f %%)" "SLVT cells" $slvt_cells [expr {100.0 * $slvt_cells / max($cells, 1)}]]
puts $summary [format "%-32s %d (%.1f um2)" "taps and end cells" $taps $tap_area]
puts $summary [format "%-32s %d (%.1f um2)" "macros" $macros $macro_area]
puts $summary [format "%-32s %.1f um2" "core area" $core_area]
puts $summary [format "%-32s %.1f %%" "utilization" $utilization]
puts $summary [format "%-32s %.1f ps" "worst setup slack at SS" [worst_slack -max]]
puts $summary [format "%-32s %.1f ps" "total negative slack at SS" [total_negative_slack -max]]
close $summary
