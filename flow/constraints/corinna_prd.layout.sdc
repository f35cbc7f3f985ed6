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

# ----------------------------------------------------------------------------
# Partition inputs
# ----------------------------------------------------------------------------

# The partition's view checks each pin against the whole period, so the
# spine may spend whatever the partition leaves. A register that feeds all
# four instances then settled beside one pair and reached the far pair over
# four slew buffers and about 200 um of wire, past the spine's share. Layout
# therefore gives every partition input an output delay of the partition's
# share, counted from the spine's mean clock arrival as the top's port
# budgets are. The budget itself counts from the partitions' registers,
# which the tree clocks 5 to 26 ps ahead of that mean, and the setup
# uncertainty left to the spine side makes up most of the difference.
#
# The delay takes the place of the view's setup check at the pin, and is
# the tighter of the two wherever the partition keeps its own share. With
# only a -max delay the timer drops the pin's hold check as well, so layout
# repairs no hold into these pins. The sign-off constraints check it, and
# the worst of them had 53.5 ps in hand in run r3. Scan inputs are left out,
# because scan_en is held in both sign-off modes and scan_in is judged at
# the shift period.
source [file join $constraint_dir .. budget corinna_prd_budget.tcl]

foreach instance $prd_corr_instances {
    foreach {pattern direction spine_share partition_share} $prd_corr_pin_budget {
        if {$direction ne "input" || [string match scan_* $pattern]} {
            continue
        }
        set pins [get_pins -quiet $instance/$pattern]
        if {![llength $pins]} {
            error "the budget names $instance/$pattern, which the netlist does not have"
        }
        set_output_delay {*}$clk_outside -max [expr {$partition_share * $clk_period}] $pins
    }
}
