# ============================================================================
# corinna_prd.tcl    layout settings of the top and its spine
# ============================================================================

set thread_count        4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The partitions sit in the corners, with the spine between the pairs and
# the channel between the two of a pair, so they fill the die to its edges.
# Their outline comes from their own settings.
set reader [interp create]
$reader eval [list source [file join [file dirname [info script]] prd_corr.tcl]]
lassign [$reader eval {set die_area}] - - partition_width partition_height
interp delete $reader

set spine_width         60.0
set channel_height      12.0
set die_area [list 0 0 [expr {2 * $partition_width + $spine_width}] \
                       [expr {2 * $partition_height + $channel_height}]]
set place_site          asap7sc7p5t
set site_width          0.054
# Signals route from M2 up, for the reason given in the partition's settings.
set signal_layers       M2-M7
set clock_layers        M4-M7

# The core stops a site short of the east and west edges, because rails and
# straps that touch the die edge become supply pins of their own layers.
set core_area [list $site_width 0 [expr {[lindex $die_area 2] - $site_width}] [lindex $die_area 3]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_input_port     scan_in

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The west pair in R0 and the east pair mirrored about the spine. Each
# column stacks its first partition from the top of the die and sets its
# last on the bottom, which leaves the channel between them.
set macro_columns {
    {R0 {corr_nw corr_sw}}
    {MY {corr_ne corr_se}}
}
set macro_roles {
    corr_nw    prd_corr  {u_corr_nw}
    corr_sw    prd_corr  {u_corr_sw}
    corr_ne    prd_corr  {u_corr_ne}
    corr_se    prd_corr  {u_corr_se}
}
set macro_first_x       0.0
set macro_span_y        [list 0 [lindex $die_area 3]]
set macro_channel       $spine_width

# The pairs of a column sit at the die's ends, so the north-south channel
# between them comes from the span, not from a stacking gap.
set macro_stack_gap     0.0

set macro_keepout_pin   1.08
set macro_keepout_end   0.54

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# North and south pins stay within the spine, 0.6 um in from the edges of
# its three 20 um columns: the PUSCH halves in the outer columns on M5 and
# M7, the rest in the centre column on M3 and M5, with the clock on M7 on the
# centre line. APB pins sit on M4 and M6 in the mouth of the east channel.
# Places are expressions over these settings, in um along the edge.
set spine_left          $partition_width
set spine_centre        [expr {$spine_left + $spine_width / 2}]
set channel_bottom      $partition_height
set pin_groups {
    {top    {$spine_left +  0.6} {$spine_left + 19.4} {M5 M7} {pusch_in_valid pusch_in_data[255:0]}}
    {top    {$spine_left + 40.6} {$spine_left + 59.4} {M5 M7} {pusch_in_data[511:256]}}
    {top    {$spine_centre}      {$spine_centre}      M7      {clk}}
    {top    {$spine_left + 20.6} {$spine_left + 29.4} {M3 M5}
        {rst_n smp_valid smp_ready smp_first smp_last smp_symbol smp_occasion}}
    {top    {$spine_left + 30.6} {$spine_left + 39.4} {M3 M5} {smp_data}}
    {bottom {$spine_left +  0.6} {$spine_left + 19.4} {M5 M7} {pusch_out_valid pusch_out_data[255:0]}}
    {bottom {$spine_left + 40.6} {$spine_left + 59.4} {M5 M7} {pusch_out_data[511:256]}}
    {bottom {$spine_left + 20.6} {$spine_left + 25.0} {M3 M5} {rpt_valid rpt_ready rpt_data}}
    {bottom {$spine_left + 25.6} {$spine_left + 39.4} {M3 M5} {scan_en scan_in scan_out}}
    {right  {$channel_bottom + $channel_height - 0.6} {$channel_bottom + 0.6} {M4 M6}
        {apb_clk apb_rst_n apb_sel apb_enable apb_write apb_addr apb_wdata apb_rdata apb_ready
         apb_slverr irq}}
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set row_halo_x          0.27
set row_halo_y          0.54
set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25
set tap_reach           30

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps: layer, width, space between the nets, pitch and offset (um). M5 and
# M6 feed the spine's rows and stop at the partitions, which M7 crosses to
# reach their M6 supply pins. Cuts between M6 and M7 and between M8 and M9
# are spread to the pitches that the ASAP7 rules allow.
#
# The static analysis feeds each partition at the middle of every pin strap
# (x 94.014 um in R0, 341.986 um in MY), so an M7 pair sits over that line in
# every instance and an M9 pair within 2 um of it. M9 may be at most 2 um
# wide, so its 2 um pairs run at 25 um (VSS at x 15 um, VDD at 18 um, plus
# multiples of 25 um), and the bump columns of each net lie on every other
# strap of its net (VDD at x 43 um, VSS at 40 um, plus multiples of 50 um).
# M8 runs at 10 um, so that each bump of the array lands on a strap crossing
# of its own net (VDD rows at 14.6 um plus multiples of 50 um, VSS rows 25 um
# higher). Straps of one layer come from a single pattern, because the grid
# builder dropped every other strap where two patterns interleave.
#
# The signal pins on the north and south edges keep M5 off the spine's edge
# rails, so seven M3 pairs across the spine (the last field is the count)
# tie each edge rail to the rail next to it.
set pdn_pin_layers      {M9}
set pdn_rail_width      0.018
set pdn_straps {
    {M3  0.018   0.054   9.324 189.954  7}
    {M5  0.120   0.072   5.4   0.300}
    {M6  0.288   0.096   5.4   0.513}
    {M7  0.544   0.072   5.4   1.852}
    {M8  2.000   3.000  10.0   9.600}
    {M9  2.000   1.000  25.0  14.946}
}
set pdn_connects        {{M1 M2} {M2 M3} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}

# The spine's rows end at the partitions, where the regular M5 straps can
# leave a rail fed from one side only.
set pdn_row_end_straps  {M5  0.120  0.072  0.300  1.350}

set pdn_macro_cells     {prd_corr}
set pdn_macro_connects  {{M6 M7 0.078}}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
set place_seed          1
set place_setup_margin  10

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Islands of LVT spares stand on a checkerboard of grid points
# 22.0 um apart, so every row point lies within 22.0 um (Manhattan) of
# a grid point. An island may sit up to the search distance from its
# point, and row points left beyond the reach get islands of their own
# (specification, section 7.7). Islands keep clear of the die's signal pins
# and of the blocks by their clearances. The island limit holds the spares
# to their share of the cell area.
set spare_pitch            22.0
set spare_search           3.0
set spare_reach            24.2
set spare_pin_clearance    3.0
set spare_block_clearance  2.0
set spare_island_limit     78
set spare_tie_cell         TIELOx1_ASAP7_75t_L
set spare_island {
    flop_0   SDFHx1_ASAP7_75t_L
    nand2_0  NAND2x1_ASAP7_75t_L
    nor2_0   NOR2x1_ASAP7_75t_L
    aoi22    AOI22x1_ASAP7_75t_L
    ao21     AO21x1_ASAP7_75t_L
    inv      INVx2_ASAP7_75t_L
    tie      TIELOx1_ASAP7_75t_L
    buf2     BUFx2_ASAP7_75t_L
    buf4     BUFx4_ASAP7_75t_L
    oai22    OAI22x1_ASAP7_75t_L
    oa21     OA21x2_ASAP7_75t_L
    xor2     XOR2x2_ASAP7_75t_L
    nand2_1  NAND2x1_ASAP7_75t_L
    nor2_1   NOR2x1_ASAP7_75t_L
    flop_1   SDFHx1_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is balanced against the partitions' clock pins with the insertion
# delay that their routed views give. The top has no SRAMs of its own to
# hang on the register tree.
set cts_wire_layer          M5
set cts_buffers             {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set cts_root_buffer         BUFx16f_ASAP7_75t_L
set cts_cluster_size        24
set cts_cluster_diameter    40
set cts_hung_macros         {}
set cts_macro_clock_pin     clk
set cts_port_buffer         BUFx2_ASAP7_75t_L
set cts_keep_port_buffers    1
set repair_hold_buffers     40

# Setup repair aims past the top's own paths at release 1.0, and hold
# repair spends no setup slack below a higher figure, because the port
# budgets count from a reference register that sign-off picks in its own
# session (specification, section 7.6).
set repair_setup_margin     45
set repair_hold_setup_margin 60

# The hold margin covers the gap between the flow's and sign-off's hold
# (specification, section 7.6). The clk ports get what flat timing needs
# from the layout constraints, which time them from the flat mean arrival.
set repair_hold_margin      3

# Hold repair alone may use the kit's hold cells (section 7.6).
set hold_cells              {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The wide-spaced rule stays on the root alone. On the leaves into the
# partitions' clock pins it overfilled the gcell at the pin on M4.
set cts_apply_ndr           root_only

# Trunk wires get a buffer every 60 um. Left to itself the tree builder ran
# a 120 um apb_clk trunk from one buffer, which reached 85 ps of slew at its
# far end against the 80 ps clock-path limit.
set cts_buffer_distance     60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_thread_count      8
set route_layer_adjustments {}
set route_end_iterations    64

# The ECO on the routed database repairs hold and setup misses of up to
# this much (ps). Larger setup misses go back to the stages before.
set eco_setup_reach         20
set eco_marker_reach        2.0

# The ECO also takes out the hold cells that extracted timing shows idle,
# keeping the hold margin and the guard (ps) at every endpoint behind them,
# those on paths below the recovery bound (ps) first, in up to the given
# passes. A cell before this many endpoints or more is left. A hold miss
# that the ECO's route leaves gets a cell of the branch type at the
# endpoint (specification, section 7.6).
set eco_recovery_setup      70
set eco_recovery_guard      2
set eco_recovery_ends       256
set eco_recovery_passes     3
set eco_branch_cell         BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set fill_cells              {}
foreach flavour {L SL} {
    foreach fill_name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill_name}_ASAP7_75t_$flavour
    }
}
