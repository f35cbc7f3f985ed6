# ============================================================================
# write_netlist.tcl    netlist of a saved stage and its equivalence copy
# ============================================================================

source $::env(SETTINGS)
read_db $::env(INPUT_DB)

set block [ord::get_db_block]

write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(OUTPUT_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence copy
# ----------------------------------------------------------------------------

# The scan outputs, which the RTL ties off and the chains will drive, are
# left out, as they are from the reference.
foreach port $::env(REMOVED_PORTS) {
    set removed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || [string first "$port\[" $name] == 0} {
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
    if {$removed == 0} {
        error "port $port is not in the design"
    }
}

# The checker refuses an open input that it compares, and no chain reaches
# the scan flops before stitching. Their scan inputs are joined to the first
# scan input port, a free input, so the proof holds for any chain while the
# scan enable is held at 0.
set scan_source [$block findBTerm "${scan_input_port}\[0\]"]
if {$scan_source eq "NULL"} {
    error "port ${scan_input_port}\[0\] is missing"
}
set joined 0
foreach inst [$block getInsts] {
    set scan_pin [$inst findITerm SI]
    if {[string match SDF* [[$inst getMaster] getName]] && $scan_pin ne "NULL" && [$scan_pin getNet] eq "NULL"} {
        $scan_pin connect [$scan_source getNet]
        incr joined
    }
}
puts "scan inputs joined to ${scan_input_port}\[0\]: $joined"

write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(EQUIV_NETLIST)
