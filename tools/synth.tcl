# ============================================================================
# synth.tcl    gatesyn synthesis of one level
# ============================================================================

set design      $::env(DESIGN)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# Standard cells come first, LVT ahead of SLVT, so that the time unit is the
# cells' and LVT gives the flops; the macros' views come last.
foreach lib_file $::env(LIB_FILES) {
    read_liberty $lib_file
}
read_lef $::env(TECH_LEF)
foreach lef_file $::env(CELL_LEFS) {
    read_lef $lef_file
}

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped
# for SDFH after the floorplan.
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# File lists take -f rules: paths count from the checkout's root.
proc read_file_list {list_file} {
    set words {}
    set channel [open $list_file r]
    foreach line [split [read $channel] \n] {
        regsub {(//|#).*$} $line {} line
        lappend words {*}[regexp -all -inline {\S+} $line]
    }
    close $channel

    set entries {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[regexp {^\+incdir\+(.+)$} $word -> dirs]} {
            foreach dir [split [string trimright $dirs +] +] {
                lappend entries include $dir
            }
        } elseif {[regexp {^\+define\+(.+)$} $word -> defines]} {
            foreach define [split [string trimright $defines +] +] {
                lappend entries define $define
            }
        } elseif {[regexp {^-I(.*)$} $word -> dir]} {
            if {$dir eq ""} { set dir [lindex $words [incr index]] }
            lappend entries include $dir
        } elseif {[regexp {^-D(.*)$} $word -> define]} {
            if {$define eq ""} { set define [lindex $words [incr index]] }
            lappend entries define $define
        } elseif {$word in {-f -F}} {
            lappend entries {*}[read_file_list [lindex $words [incr index]]]
        } elseif {$word eq "-v"} {
            lappend entries file [lindex $words [incr index]]
        } elseif {[regexp {^[-+]} $word]} {
            error "$list_file: option $word is not understood"
        } elseif {![file exists $word]} {
            error "$list_file: $word does not exist"
        } else {
            lappend entries file $word
        }
    }
    return $entries
}

set source_files {}
set include_dirs {}
set defines      {}
foreach list_file $::env(FILE_LISTS) {
    foreach {kind value} [read_file_list $list_file] {
        set value [string map {// /} $value]
        switch $kind {
            file    { if {$value ni $source_files} { lappend source_files $value } }
            include { if {$value ni $include_dirs} { lappend include_dirs $value } }
            define  { if {$value ni $defines}      { lappend defines $value } }
        }
    }
}

set read_options [list -top $design -ignore_assertions]
foreach dir $include_dirs {
    lappend read_options -include $dir
}
foreach define $defines {
    lappend read_options -define $define
}
foreach box $::env(BLACKBOXES) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$source_files

# ----------------------------------------------------------------------------
# Registers and estimate
# ----------------------------------------------------------------------------

# Constant, equal and complementary registers stay, so that the register
# checks of sign-off find every register of the RTL under its own name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The layout buffers no ports. The price on leakage sets how far the cells
# move to SLVT.
set_layout_estimate -no_port_buffers -figures [list leak_price $::env(LEAK_PRICE)]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence proof and leave the netlist as it
# is.
file delete -force $::env(STAGES_DIR)
synthesize -stages $::env(STAGES_DIR)

report_results                  > $reports_dir/synth_results.rpt
report_cell_usage               > $reports_dir/synth_cells.rpt
report_checks -path_count 10    > $reports_dir/synth_paths.rpt
write_netlist $::env(NETLIST)

# Vt mix
set counts [dict create L 0 SL 0 other 0]
set channel [open $::env(NETLIST) r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*\S+_ASAP7_75t_(L|SL|R)\s} $line -> flavour]} {
        dict incr counts [expr {$flavour in {L SL} ? $flavour : "other"}]
    }
}
close $channel
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set channel [open $reports_dir/synth_vt.rpt w]
puts $channel [format "%-12s %8d" "LVT cells" [dict get $counts L]]
puts $channel [format "%-12s %8d" "SLVT cells" [dict get $counts SL]]
puts $channel [format "%-12s %8d" "other cells" [dict get $counts other]]
puts $channel [format "%-12s %8.1f %%  (limit %s %%)" "SLVT share" $slvt_share $::env(SLVT_LIMIT)]
close $channel

if {$slvt_share > $::env(SLVT_LIMIT)} {
    puts "ERROR: SLVT share [format %.1f $slvt_share] % is over $::env(SLVT_LIMIT) %: raise LEAK_PRICE"
    exit 1
}
