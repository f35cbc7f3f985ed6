# ============================================================================
# prd_corr.ports.sdc    partition port drive, load and budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# The spine's share of each port comes from the generated budget, which is
# one set for all four instances.
source [file join [file dirname [info script]] .. budget prd_corr_budget.tcl]

foreach {ports direction share} $prd_corr_port_budget {
    set objects [get_ports $ports]
    if {![llength $objects]} {
        error "the budget names $ports, which the design does not have"
    }
    set_${direction}_delay {*}$clk_outside -max [expr {$share * $clk_period}] $objects
    set_${direction}_delay {*}$clk_outside -min 0 $objects
}

# Layout holds the inputs 6 ps beyond the hold margin, because sign-off
# picks its reference register in a session of its own. In run s1 its
# choice read the hold of scan_in[8] 6.2 ps below the flow's layout session
# (specification, section 7.6).
if {$constraint_mode eq "layout"} {
    set input_hold_allowance 6
    foreach {ports direction share} $prd_corr_port_budget {
        if {$direction eq "input"} {
            set_input_delay {*}$clk_outside -min -$input_hold_allowance [get_ports $ports]
        }
    }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in both sign-off modes, so no sign-off
# check times its paths. Layout gives them two clk cycles, because at one
# the tree to every SE pin and to the clock gates' test enable took most of
# the setup repair.
if {$constraint_mode eq "layout"} {
    set_multicycle_path -setup 2 -from [get_ports scan_en]
    set_multicycle_path -hold 1 -from [get_ports scan_en]
}
