# ============================================================================
# prd_corr.layout.sdc    partition constraints for layout and timing views
# ============================================================================

# Functional periods with scan_en free, so that the flow repairs the shift
# paths as well. The clock port has no driving cell here, because the timing
# views written from this file would count it into every arc.
set constraint_mode layout
set constraint_dir  [file dirname [info script]]

source [file join $constraint_dir prd_corr.clocks.sdc]
source [file join $constraint_dir prd_corr.ports.sdc]
