# ============================================================================
# prd_corr.func.sdc    partition constraints, functional mode
# ============================================================================

set constraint_mode func
set constraint_dir  [file dirname [info script]]

source [file join $constraint_dir prd_corr.clocks.sdc]

# The layout file leaves this out, because the partition's timing views are
# written from it and would count the driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

source [file join $constraint_dir prd_corr.ports.sdc]
