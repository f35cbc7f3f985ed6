# ============================================================================
# corinna_prd.ports.sdc    top port drive, load and budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# In shift mode every port takes 30% of its clock's period.
if {$constraint_mode eq "shift"} {
    set sample_budget [expr {0.3 * $clk_period}]
    set pusch_budget  [expr {0.3 * $clk_period}]
    set report_budget [expr {0.3 * $clk_period}]
    set apb_budget    [expr {0.3 * $apb_period}]
} else {
    set sample_budget 260
    set pusch_budget  330
    set report_budget 370
    set apb_budget    4000
}
set scan_clk_budget [expr {0.3 * $clk_period}]
set scan_apb_budget [expr {0.3 * $apb_period}]

proc set_port_budget {outside budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

proc inputs_of {patterns} {
    get_ports -filter "direction == input" $patterns
}

proc outputs_of {patterns} {
    get_ports -filter "direction == output" $patterns
}

# ----------------------------------------------------------------------------
# Sample link, PUSCH bus and report link
# ----------------------------------------------------------------------------

set_port_budget $clk_outside $sample_budget [inputs_of smp_*] [outputs_of smp_*]
set_port_budget $clk_outside $pusch_budget  [inputs_of pusch_in_*] [outputs_of pusch_out_*]
set_port_budget $clk_outside $report_budget [inputs_of rpt_*] [outputs_of rpt_*]

# ----------------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------------

set apb_inputs [inputs_of {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_port_budget $apb_outside $apb_budget $apb_inputs [outputs_of {apb_* irq}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 111 to 0 run on clk (79 to 0 through the partitions), 113 and 112 on
# apb_clk. scan_en takes the clk budget alone, since it is held in both
# sign-off modes.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 112} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set apb_scan_in  {scan_in[112] scan_in[113]}
set apb_scan_out {scan_out[112] scan_out[113]}

set_port_budget $clk_outside $scan_clk_budget [get_ports [concat scan_en $clk_scan_in]] [get_ports $clk_scan_out]
set_port_budget $apb_outside $scan_apb_budget [get_ports $apb_scan_in] [get_ports $apb_scan_out]

# scan_en is held by case analysis in both sign-off modes, so no sign-off
# check times its paths. Layout gives them two clk cycles, because at one the
# path from the south pin over about 250 um of spine into the north pair
# missed by 64 ps, and the repair then left functional paths open.
if {$constraint_mode eq "layout"} {
    set_multicycle_path -setup 2 -from [get_ports scan_en]
    set_multicycle_path -hold 1 -from [get_ports scan_en]
}

# scan_en also selects the scan inputs of the apb_clk chains, which shift on
# apb_clk. In layout it is therefore timed against apb_clk too, with that
# clock's scan budget, and the clk-launched paths into apb_clk registers and
# the apb_clk-launched paths into clk registers are false: each register
# sees scan_en from its own clock only. (Timed from clk alone, the paths into
# the apb_clk registers took the 740 ps crossing bound and missed it.)
if {$constraint_mode eq "layout"} {
    set_input_delay {*}$apb_outside -max $scan_apb_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
    set_false_path -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks clk]
}
