# ============================================================================
# corinna_prd.crossings.sdc    apb_clk and clk crossings, raw resets
# ============================================================================

# One clk period, rounded down to whole ps.
set crossing_bound 740

# ----------------------------------------------------------------------------
# apb_clk to clk
# ----------------------------------------------------------------------------

# Configuration and bank words cross by a four-phase handshake with the data
# held stable, so each path only needs to settle within one clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so hold between them has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# clk to apb_clk
# ----------------------------------------------------------------------------

# The acknowledge and the event and status copy cross by the same handshake,
# so each path only needs to settle within one clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The two clocks have no phase relation, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and feeds only two-flop synchronizers, so
# its release only needs to settle within one clk period. A path from a port
# is timed only from an input delay, so the pin gets one of zero.
set_input_delay 0 -clock [get_clocks clk] [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous release has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n is asynchronous at the pin and feeds only two-flop synchronizers,
# so its release only needs to settle within one clk period.
set_input_delay 0 -clock [get_clocks apb_clk] [get_ports apb_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports apb_rst_n]
# An asynchronous release has no hold relation to either clock.
set_false_path -hold -from [get_ports apb_rst_n]
