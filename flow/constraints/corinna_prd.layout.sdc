# ============================================================================
# corinna_prd.layout.sdc    top constraints for layout
# ============================================================================

# Functional periods with scan_en free, so that the flow repairs the shift
# paths as well.
set constraint_mode layout
set constraint_dir  [file dirname [info script]]

source [file join $constraint_dir corinna_prd.clocks.sdc]
source [file join $constraint_dir corinna_prd.ports.sdc]
source [file join $constraint_dir corinna_prd.crossings.sdc]
