# ============================================================================
# prd_corr.toml    sign-off of the correlator partition
# ============================================================================

include = "signoff/prd_corr.limits.toml"
design = "designs/prd_corr.json"

[files]
synth = "build/prd_corr/synth.v"
def   = "build/prd_corr/final.def"
gds   = "build/prd_corr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/prd_corr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/prd_corr.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The spine's share of each port as a port delay, in both modes. These follow
# the partition budget table, and the budget script checks that they agree.
[[timing.port]]
name       = ["scan_en"]
input_pct  = [0.0, 50.0]

# met_ready comes straight from a spine register and steers the partition's
# output stage, so the partition takes the larger share.
[[timing.port]]
name       = ["met_ready"]
input_pct  = [0.0, 40.0]

[[timing.port]]
name       = ["rst_n", "smp_*", "bank_*", "cfg_*", "met_*", "scan_in*", "scan_out*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The port keeps both occasion bits for every lane count, and occasion 1 is
# correlated only from 7 lanes up.
[[allow]]
what   = "unread_input"
names  = ["cfg_prach_occ[1]"]
reason = "at 4 lanes only PRACH occasion 0 is correlated, so the mask bit of occasion 1 is read by no logic"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The bench's runs without stalls check that cfg_busy covers every metric
# word of its epoch.
[[fault]]
name    = "busy_short_tail"
patch   = "tests/faults/busy_short_tail.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/busy_fault SIM_PART_RUNS='workload records' bench-partition"
says    = "leaves with cfg_busy 00"
