# ============================================================================
# scan_swap.tcl    flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "port $scan_enable_port is missing"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin has more pins than the flop, so swapMaster refuses it: each flop
# is rebuilt under its own name with its nets, SE on the scan enable and SI
# left open for the chain stitching after the first global placement.
set flops {}
set unscannable {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set master_name [$master getName]
    if {[regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> edge size flavour]} {
        lappend flops $inst SDF${edge}${size}_ASAP7_75t_$flavour
    } elseif {[regexp {^DFF} $master_name]} {
        lappend unscannable "[$inst getName] ($master_name)"
    }
}
if {[llength $unscannable] > 0} {
    error "flops without a scan twin: [join [lrange $unscannable 0 19] {, }]"
}

set swap_count [dict create]
foreach {inst scan_name} $flops {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan cell $scan_name is not in the libraries"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict incr swap_count $scan_name
}

set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
foreach scan_name [lsort [dict keys $swap_count]] {
    puts $report [format "%-24s %8d" $scan_name [dict get $swap_count $scan_name]]
}
puts $report [format "%-24s %8d" total [expr {[llength $flops] / 2}]]
close $report

write_db $::env(OUTPUT_DB)
