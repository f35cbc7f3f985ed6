# ============================================================================
# scan_rules.tcl    limits shared by the scan stitch steps
# ============================================================================

# Full scan allows at most 600 flops a chain (specification, section 2.1).
set chain_limit          600
set port_buffer_cell     BUFx2_ASAP7_75t_L
set first_stage_pattern  {[./]first_stage(\$|_reg|\[|$)}
