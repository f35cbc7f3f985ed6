# ============================================================================
# settings.tcl    layout settings of the PRACH floor ECO
# ============================================================================

# The release's settings of the top stand, and the ECO's own follow.
source [file join [file dirname [info script]] .. flow settings corinna_prd.tcl]
source [file join [file dirname [info script]] .. flow scripts scan_rules.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set eco_place_rounds        6

# A leaf buffer of the tree drives 24 sinks at most, and a new flop may
# take it one past that.
set eco_leaf_sinks          26

# Both apb_clk chains hold 575 flops, so the domain's new flops are shared
# evenly between them. The clk chains have room, and each new flop joins
# the nearest.
set eco_even_domains        {apb_clk}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The touched paths are repaired to 64 ps of setup, and hold repair keeps
# as much: sign-off read the binding rpt_ready paths 9.0 ps below the flow,
# and the release's setup less 5 ps is 54.3 ps (specification, section 7.6).
set repair_setup_margin      64
set repair_hold_setup_margin 64

# Rounds of repair and routing after the route
set eco_check_rounds        2

# A new flop takes a leaf driver at most this far away (um).
set eco_leaf_reach          40
