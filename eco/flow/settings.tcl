# ============================================================================
# settings.tcl    layout settings of the metal-only ECO
# ============================================================================

# The release's settings of the top stand, and the ECO's own follow.
source [file join [file dirname [info script]] .. .. flow settings corinna_prd.tcl]
source [file join [file dirname [info script]] .. .. flow scripts scan_rules.tcl]

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

# Used spare flops take a leaf of this clock that no clock gate drives. The
# reference register must lie on such a leaf, or the search for gates has
# gone wrong.
set eco_clock               apb_clk
set eco_clock_reference     {u_apb.irq_status[0]$_DFF_P_}

# A leaf takes no more sinks than the tree builder's clusters, and its
# slew must stay this far (ps) inside the clock-path limit of the
# constraints (80 ps) once the flop is on it.
set eco_leaf_sinks          $cts_cluster_size
set eco_clock_slew_limit    80
set eco_clock_slew_guard    5

# ----------------------------------------------------------------------------
# Hold guard
# ----------------------------------------------------------------------------

# The ECO keeps its wires off the nets of the top's worst sign-off hold
# path where it can: u_pusch.north_data[341] to u_pusch.upper_data[341] at
# FF, +0.8 ps in release 1.3. The path's nets are found by query, data and
# clock alike, and further nets may be named.
set eco_guard_path          {{u_pusch.north_data[341]$_DFF_P_/CLK} {u_pusch.upper_data[341]$_DFF_P_/D}}
set eco_guard_nets          {}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every net with wires within this reach (um) of the touched nets' pins is
# held while they are routed. Obstructions widened by the halo (um) stand
# over the guarded wires for the route, and routed wires that come within
# the guard reach (um) of a guarded wire are reported.
set eco_hold_reach          10
set eco_guard_halo          0.3
set eco_guard_reach         0.5

# ----------------------------------------------------------------------------
# Check and repair
# ----------------------------------------------------------------------------

# Endpoint slacks up to this bound (ps), which is past both periods, are
# kept for the comparison with the start.
set eco_slack_bound         20000

# Touched paths keep the flow's margins: the setup repair margin and the
# hold repair margin of the release's settings (ps).
set eco_setup_margin        $repair_setup_margin
set eco_hold_margin         $repair_hold_margin

# Misses are mended with free spare buffers within the reach (um), the
# nearest first, and with an INVx2 pair of two islands where no buffer is
# free. Repair and routing stop after the given rounds.
set eco_repair_cells        {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set eco_repair_inverter     INVx2_ASAP7_75t_L
set eco_repair_reach        40
set eco_repair_rounds       3
