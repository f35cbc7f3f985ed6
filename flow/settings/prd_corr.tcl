# ============================================================================
# prd_corr.tcl    layout settings of the correlator partition
# ============================================================================

set thread_count        4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_area            {0 0 188 183.6}
set place_site          asap7sc7p5t
set site_width          0.054
set row_height          0.270
# Signals route from M2 up, as the cells' pins on M1 are reached by vias. A
# wire on M1 across a pin's M1 stub leaves its V0 under a crossing of M1,
# which the kit's rule V0.M1.AUX.3 forbids (four places in run r1).
set signal_layers       M2-M6
set clock_layers        M4-M6

# The core holds whole sites and rows inside the die. It starts a site in
# from the far edge, because rails that touch the die edge become supply
# pins of their own layers.
lassign $die_area - - die_width die_height
set core_area [list $site_width 0 \
    [format %.3f [expr {int($die_width / $site_width + 1e-6) * $site_width}]] \
    [format %.3f [expr {int($die_height / $row_height + 1e-6) * $row_height}]]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_input_port     scan_in

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Columns from the far (west) edge, each with its orientation and its macros
# north to south. The macro pins face the spine, so the macros are mirrored.
# The first macros of a column stack down from the top of the span and the
# last one sits on its bottom, so a short column leaves its gap in the middle.
set macro_columns {
    {MY {prev0_hi prev0_lo}}
    {MY {prev1_hi prev1_lo}}
    {MY {bank metric}}
    {MY {symbol0_a symbol0_b symbol1_a symbol1_b}}
}

# Role, master and the wrapper instance that holds it (a regular expression
# on the end of the macro's instance path).
set macro_roles {
    prev0_hi   fakeram_256x128  {g_combine\[0\]\.u_previous_high}
    prev0_lo   fakeram_256x128  {g_combine\[0\]\.u_previous_low}
    prev1_hi   fakeram_256x128  {g_combine\[1\]\.u_previous_high}
    prev1_lo   fakeram_256x128  {g_combine\[1\]\.u_previous_low}
    metric     fakeram_256x128  {u_metric_store}
    bank       fakeram_256x64   {u_sequence_bank}
    symbol0_a  fakeram_256x64   {g_stream\[0\]\.g_buffer\[0\]\.u_symbol_buffer}
    symbol0_b  fakeram_256x64   {g_stream\[0\]\.g_buffer\[1\]\.u_symbol_buffer}
    symbol1_a  fakeram_256x64   {g_stream\[1\]\.g_buffer\[0\]\.u_symbol_buffer}
    symbol1_b  fakeram_256x64   {g_stream\[1\]\.g_buffer\[1\]\.u_symbol_buffer}
}

# The span holds the four symbol buffers of the last column, one grid step
# apart, and is centred on the edge. It starts on a multiple of 2.16 um,
# where the 0.27 um rows meet the 0.048 um M4 tracks that the macro pins sit
# on. Abutted macros left the lowest pin of the upper one too close to the
# M4 obstruction of the lower one, and the keep-outs at the ends fill the
# gap.
set macro_first_x       0.0
set macro_stack_height  174.48
set macro_stack_gap     2.16
set macro_grid          2.16
set macro_channel       10.0

set span_bottom [expr {round(($die_height - $macro_stack_height) / 2 / $macro_grid) * $macro_grid}]
set macro_span_y [list [format %.3f $span_bottom] [format %.3f [expr {$span_bottom + $macro_stack_height}]]]

# Each macro keeps cells off its pin side for pin access and the escape of
# its wide buses, and off its ends by a row gap.
set macro_keepout_pin   1.08
set macro_keepout_end   1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port lies on the spine-facing edge, north to south, with clock and
# reset on the middle of the edge. Each group is spread evenly from its first
# to its last place, ports in the order given and buses from bit 0. Places are
# expressions over these settings, in um along the edge. Only the x of the
# pins changes under MY, so the order holds in the mirrored instances too.
set pin_middle          [expr {$die_height / 2}]
set pin_groups {
    {right {$pin_middle + 86.00} {$pin_middle + 73.00} M4
        {smp_valid smp_ready smp_first smp_last smp_symbol smp_occasion smp_data}}
    {right {$pin_middle + 72.00} {$pin_middle + 54.00} M4 {bank_we bank_addr bank_wdata}}
    {right {$pin_middle + 53.00} {$pin_middle +  2.00} M4
        {cfg_enable cfg_epoch cfg_prach_occ cfg_prach_roots cfg_prach_start cfg_prach_len
         cfg_root_base cfg_prach_rot cfg_pucch_en cfg_pucch_fmt cfg_pucch_start cfg_pucch_len
         cfg_pucch_base cfg_pucch_cover cfg_pucch_hop}}
    {right {$pin_middle +  1.24} {$pin_middle +  0.76} M4 {cfg_busy}}
    {right {$pin_middle}         {$pin_middle -  0.48} M4 {clk rst_n}}
    {right {$pin_middle -  2.00} {$pin_middle - 28.00} M4 {met_valid met_ready met_last met_data}}
    {right {$pin_middle - 30.00} {$pin_middle - 48.00} M4 {scan_en scan_in scan_out}}
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows stop this far from the macros' backs and ends. ASAP7 wants a tap
# within 30 um of every cell.
set row_halo_x          0.27
set row_halo_y          0.54
set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25
set tap_reach           30

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps: layer, width, space between the nets, pitch and offset (um). The
# M5 and M6 straps run over the macros too and feed them at their M4 pins.
set pdn_pin_layers      {M6}
set pdn_rail_width      0.018
set pdn_straps {
    {M5  0.120  0.072  5.4  0.300}
    {M6  0.288  0.096  5.4  0.513}
}
set pdn_connects        {{M1 M2} {M2 M5} {M5 M6}}

# Rows that end at a macro or at the core edge get an M5 pair 0.3 um in
# from the end, unless a regular strap lies within 1.35 um of it: layer,
# width, space, inset and reach (um).
set pdn_row_end_straps  {M5  0.120  0.072  0.300  1.350}

set pdn_macro_cells     {fakeram_256x64 fakeram_256x128}
set pdn_macro_connects  {{M4 M5}}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At 62 % utilization the cells fill a little under half of the free area
# (0.48 at the first placement at 4 lanes), so 0.60 leaves the placer room.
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
set spare_block_clearance  0.0
set spare_island_limit     52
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

# The tree runs on M5 wires and strong LVT buffers. The hold margin (ps)
# covers the gap between the flow's and sign-off's hold (specification,
# section 7.6), and hold buffers may add up to 40% of the cells, twice what
# repair allows by default. Hold repair alone may use the kit's hold cells.
set cts_wire_layer          M5
set cts_buffers             {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set cts_root_buffer         BUFx16f_ASAP7_75t_L
set cts_apply_ndr           half
set cts_cluster_size        24
set cts_cluster_diameter    40
set cts_hung_macros         {fakeram_256x64 fakeram_256x128}
set cts_macro_clock_pin     clk
set cts_port_buffer         BUFx2_ASAP7_75t_L
set repair_setup_margin     5
set repair_hold_margin      3
set repair_hold_buffers     40
set hold_cells              {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing takes the layers of the floorplan at full capacity. The
# detailed router stops after this many rounds with its violations left,
# so a route that does not converge is seen and stopped.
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
set eco_recovery_setup      25
set eco_recovery_guard      2
set eco_recovery_ends       256
set eco_recovery_passes     3
set eco_branch_cell         BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Decaps go in before fillers, and neither has signal pins. Each Vt's rows
# of implant need fill cells of their own flavour.
set fill_cells              {}
foreach flavour {L SL} {
    foreach fill_name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill_name}_ASAP7_75t_$flavour
    }
}
