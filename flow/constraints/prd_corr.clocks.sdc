# ============================================================================
# prd_corr.clocks.sdc    partition clock, variation and test mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clk_period [dict get {func 740.7 shift 10000.0 layout 740.7} $constraint_mode]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# The SRAMs have a single Liberty view for every corner, so they are derated
# by 10% each way instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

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
