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

# ----------------------------------------------------------------------------
# Flat reference of the clk ports
# ----------------------------------------------------------------------------

# Flat timing counts the top's clk ports from the mean arrival over the
# registers of the spine and of all four partitions, which the partitions'
# earlier registers pull ahead of the spine's own mean (by 19 ps at SS and
# 7 ps at FF in run r6). Layout therefore adds a hold check on every clk
# input and a setup check on every clk output, counted from the spine
# register whose gap to that flat mean is most nearly the same at both
# corners and moved by the larger gap. Hold repair then gives these ports
# what flat timing needs, and every other path the repair margin alone.
# The partition's register count and mean latency come with each corner's
# timing view. The arrivals need the wires, so each stage applies the
# delays once, after its parasitics are in.
proc clk_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# The constraints are read inside a procedure, so what the delays need is
# kept in a global of its own.
set ::flat_reference_ports [dict create instances $prd_corr_instances \
    inputs [concat [get_ports -filter "direction == input" {smp_* pusch_in_* rpt_*}] \
                   [get_ports [concat scan_en $clk_scan_in]]] \
    outputs [list [get_ports -filter "direction == output" smp_*] $sample_budget \
                  [get_ports -filter "direction == output" pusch_out_*] $pusch_budget \
                  [get_ports -filter "direction == output" rpt_*] $report_budget \
                  [get_ports $clk_scan_out] $scan_clk_budget]]

proc flat_reference_delays {} {
    set ports $::flat_reference_ports
    # The layout tool lists its scenes as objects, the view tool as names.
    set corners [lmap scene [sta::scenes] {
        expr {[catch {$scene name} name] ? $scene : $name}
    }]

    set spine_registers {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set times [lmap corner $corners {clk_arrival $pin $corner}]
        if {"" ni $times} {
            lappend spine_registers [list $pin {*}$times]
        }
    }
    if {![llength $spine_registers]} {
        error "clk reaches no spine register, so the flat mean cannot be formed"
    }

    set means {}
    foreach corner $corners index [lsearch -all $corners *] {
        set view [file join $::env(PARTITION_VIEWS) prd_corr_$corner.clock]
        set channel [open $view r]
        set figures [dict create {*}[read $channel]]
        close $channel
        foreach key {registers latency} {
            if {![dict exists $figures $key]} {
                error "$view gives no $key"
            }
        }
        set total 0.0
        foreach entry $spine_registers {
            set total [expr {$total + [lindex $entry $index+1]}]
        }
        foreach instance [dict get $ports instances] {
            set time [clk_arrival [get_pins $instance/clk] $corner]
            if {$time eq ""} {
                error "clk does not reach $instance/clk at $corner"
            }
            set total [expr {$total + [dict get $figures registers] * ($time + [dict get $figures latency])}]
        }
        set count [expr {[llength $spine_registers] + [llength [dict get $ports instances]] * [dict get $figures registers]}]
        lappend means [expr {$total / $count}]
    }

    set reference ""
    foreach entry $spine_registers {
        set gaps [lmap time [lrange $entry 1 end] mean $means {expr {$time - $mean}}]
        set spread [expr {[tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps]}]
        set largest [tcl::mathfunc::max {*}$gaps]
        if {$reference eq "" || $spread < $best_spread ||
            ($spread == $best_spread && abs($largest) < abs($gap))} {
            set reference [lindex $entry 0]
            set best_spread $spread
            set gap $largest
        }
    }
    puts [format "flat reference: %s, flat means %s ps, gap %.1f ps, spread %.1f ps" \
        [get_full_name $reference] [join [lmap mean $means {format %.1f $mean}] /] $gap $best_spread]
    set outside [list -clock clk -reference_pin $reference]

    set_input_delay {*}$outside -min [expr {-$gap}] -add_delay [dict get $ports inputs]
    foreach {outputs budget} [dict get $ports outputs] {
        set_output_delay {*}$outside -max [expr {$budget + $gap}] -add_delay $outputs
    }
}
