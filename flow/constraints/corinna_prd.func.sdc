# ============================================================================
# corinna_prd.func.sdc    top constraints, functional mode
# ============================================================================

set constraint_mode func
set constraint_dir  [file dirname [info script]]

source [file join $constraint_dir corinna_prd.clocks.sdc]
source [file join $constraint_dir corinna_prd.ports.sdc]
source [file join $constraint_dir corinna_prd.crossings.sdc]
