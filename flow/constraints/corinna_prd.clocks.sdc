# ============================================================================
# corinna_prd.clocks.sdc    top clocks, variation and test mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period [dict get {func 740.7 shift 10000.0 layout 740.7} $constraint_mode]
set apb_period 10000.0

# The two clocks are asynchronous. They get no clock groups, because every
# path between them keeps the bound set in the crossings file.
create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clock-tree slew is held to about 11% of the clk period at every pin of
# the tree, at both corners and in every mode.
set_max_transition -clock_path 80 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Functional mode: scan muxes select D and clock gates obey their enable.
if {$constraint_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode: scan muxes select SI and clock gates are held open.
if {$constraint_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}
