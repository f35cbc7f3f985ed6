# ============================================================================
# corinna_prd.shift.sdc    top constraints, scan shift mode
# ============================================================================

set constraint_mode shift
set constraint_dir  [file dirname [info script]]

source [file join $constraint_dir corinna_prd.clocks.sdc]
source [file join $constraint_dir corinna_prd.ports.sdc]
source [file join $constraint_dir corinna_prd.crossings.sdc]
