# ============================================================================
# corinna_prd.tcl    layout settings of the top and its spine
# ============================================================================

set thread_count        4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The partitions fill the die to its edges, so the core is the whole die.
set die_area            {0 0 416 364}
set core_area           {0 0 416 364}
set place_site          asap7sc7p5t
set signal_layers       M1-M7
set clock_layers        M4-M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port    scan_en

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The west pair in R0 and the east pair mirrored about the 60 um spine, with
# the 12 um channel between the two of a pair.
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
set macro_span_y        {0 364}
set macro_channel       60.0

set macro_keepout_pin   1.08
set macro_keepout_end   0.54

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# North and south pins stay within the spine (x 178 to 238): the PUSCH halves
# in its outer columns on M5 and M7, the rest in its centre column on M3 and
# M5, with the clock on M7 on the centre line. APB pins sit on M4 and M6 in
# the mouth of the east channel (y 176 to 188).
set pin_groups {
    {top    178.60 197.40 {M5 M7} {pusch_in_valid pusch_in_data[255:0]}}
    {top    218.60 237.40 {M5 M7} {pusch_in_data[511:256]}}
    {top    208.00 208.00 M7      {clk}}
    {top    198.60 207.40 {M3 M5} {rst_n smp_valid smp_ready smp_first smp_last smp_symbol smp_occasion}}
    {top    208.60 217.40 {M3 M5} {smp_data}}
    {bottom 178.60 197.40 {M5 M7} {pusch_out_valid pusch_out_data[255:0]}}
    {bottom 218.60 237.40 {M5 M7} {pusch_out_data[511:256]}}
    {bottom 198.60 203.00 {M3 M5} {rpt_valid rpt_ready rpt_data}}
    {bottom 203.60 217.40 {M3 M5} {scan_en scan_in scan_out}}
    {right  187.40 176.60 {M4 M6} {apb_clk apb_rst_n apb_sel apb_enable apb_write apb_addr
                                   apb_wdata apb_rdata apb_ready apb_slverr irq}}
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
set pdn_pin_layers      {M9}
set pdn_rail_width      0.018
set pdn_straps {
    {M5  0.120   0.072   5.4   0.300}
    {M6  0.288   0.096   5.4   0.513}
    {M7  0.544   2.160  10.8   1.000}
    {M8  1.600  10.900  25.0   2.000}
    {M9  1.600  23.400  50.0   5.000}
}
set pdn_connects        {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
set pdn_macro_cells     {prd_corr}
set pdn_macro_connects  {{M6 M7 0.078}}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
set place_seed          1
