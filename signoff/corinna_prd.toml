# ============================================================================
# corinna_prd.toml    sign-off of the top with its four partitions
# ============================================================================

include = "signoff/corinna_prd.limits.toml"
design = "design.json"

# The routed partition's views. An early run can point it at the abstract of
# a placed partition with -D prd_corr_views=FOLDER.
[vars]
prd_corr_views = "build/prd_corr/views"

[files]
synth = "build/corinna_prd/synth.v"
def   = "build/corinna_prd/final.def"
gds   = "build/corinna_prd/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/corinna_prd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/corinna_prd.shift.sdc"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "every register is a 32-bit word, so the two low bits of the byte address select nothing and are ignored"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The partition is hardened once and placed four times.
[[macro]]
name = "prd_corr"
lef  = "$prd_corr_views/prd_corr.lef"
gds  = "build/prd_corr/final.gds"
lib  = { slow = "$prd_corr_views/prd_corr_ss.lib", typical = "$prd_corr_views/prd_corr_tt.lib", fast = "$prd_corr_views/prd_corr_ff.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each partition draws the power of its own sign-off run. The supplies are
# fed at the modelled bumps, one point a bump on its M9 strap over an M8
# crossing of the same net: VDD in 8 columns from x 44.014 um and 8 rows from
# y 14.6 um, VSS in 8 columns from x 38.214 um and 7 rows from y 39.6 um, all
# at a 50 um pitch.
[power]
macro_mw = { prd_corr = 96.9 }
sources.VDD = [
    ["M9", 44.014, 14.600], ["M9", 44.014, 64.600], ["M9", 44.014, 114.600], ["M9", 44.014, 164.600], ["M9", 44.014, 214.600], ["M9", 44.014, 264.600], ["M9", 44.014, 314.600], ["M9", 44.014, 364.600],
    ["M9", 94.014, 14.600], ["M9", 94.014, 64.600], ["M9", 94.014, 114.600], ["M9", 94.014, 164.600], ["M9", 94.014, 214.600], ["M9", 94.014, 264.600], ["M9", 94.014, 314.600], ["M9", 94.014, 364.600],
    ["M9", 144.014, 14.600], ["M9", 144.014, 64.600], ["M9", 144.014, 114.600], ["M9", 144.014, 164.600], ["M9", 144.014, 214.600], ["M9", 144.014, 264.600], ["M9", 144.014, 314.600], ["M9", 144.014, 364.600],
    ["M9", 194.014, 14.600], ["M9", 194.014, 64.600], ["M9", 194.014, 114.600], ["M9", 194.014, 164.600], ["M9", 194.014, 214.600], ["M9", 194.014, 264.600], ["M9", 194.014, 314.600], ["M9", 194.014, 364.600],
    ["M9", 244.014, 14.600], ["M9", 244.014, 64.600], ["M9", 244.014, 114.600], ["M9", 244.014, 164.600], ["M9", 244.014, 214.600], ["M9", 244.014, 264.600], ["M9", 244.014, 314.600], ["M9", 244.014, 364.600],
    ["M9", 294.014, 14.600], ["M9", 294.014, 64.600], ["M9", 294.014, 114.600], ["M9", 294.014, 164.600], ["M9", 294.014, 214.600], ["M9", 294.014, 264.600], ["M9", 294.014, 314.600], ["M9", 294.014, 364.600],
    ["M9", 344.014, 14.600], ["M9", 344.014, 64.600], ["M9", 344.014, 114.600], ["M9", 344.014, 164.600], ["M9", 344.014, 214.600], ["M9", 344.014, 264.600], ["M9", 344.014, 314.600], ["M9", 344.014, 364.600],
    ["M9", 394.014, 14.600], ["M9", 394.014, 64.600], ["M9", 394.014, 114.600], ["M9", 394.014, 164.600], ["M9", 394.014, 214.600], ["M9", 394.014, 264.600], ["M9", 394.014, 314.600], ["M9", 394.014, 364.600]]
sources.VSS = [
    ["M9", 38.214, 39.600], ["M9", 38.214, 89.600], ["M9", 38.214, 139.600], ["M9", 38.214, 189.600], ["M9", 38.214, 239.600], ["M9", 38.214, 289.600], ["M9", 38.214, 339.600],
    ["M9", 88.214, 39.600], ["M9", 88.214, 89.600], ["M9", 88.214, 139.600], ["M9", 88.214, 189.600], ["M9", 88.214, 239.600], ["M9", 88.214, 289.600], ["M9", 88.214, 339.600],
    ["M9", 138.214, 39.600], ["M9", 138.214, 89.600], ["M9", 138.214, 139.600], ["M9", 138.214, 189.600], ["M9", 138.214, 239.600], ["M9", 138.214, 289.600], ["M9", 138.214, 339.600],
    ["M9", 188.214, 39.600], ["M9", 188.214, 89.600], ["M9", 188.214, 139.600], ["M9", 188.214, 189.600], ["M9", 188.214, 239.600], ["M9", 188.214, 289.600], ["M9", 188.214, 339.600],
    ["M9", 238.214, 39.600], ["M9", 238.214, 89.600], ["M9", 238.214, 139.600], ["M9", 238.214, 189.600], ["M9", 238.214, 239.600], ["M9", 238.214, 289.600], ["M9", 238.214, 339.600],
    ["M9", 288.214, 39.600], ["M9", 288.214, 89.600], ["M9", 288.214, 139.600], ["M9", 288.214, 189.600], ["M9", 288.214, 239.600], ["M9", 288.214, 289.600], ["M9", 288.214, 339.600],
    ["M9", 338.214, 39.600], ["M9", 338.214, 89.600], ["M9", 338.214, 139.600], ["M9", 338.214, 189.600], ["M9", 338.214, 239.600], ["M9", 338.214, 289.600], ["M9", 338.214, 339.600],
    ["M9", 388.214, 39.600], ["M9", 388.214, 89.600], ["M9", 388.214, 139.600], ["M9", 388.214, 189.600], ["M9", 388.214, 239.600], ["M9", 388.214, 289.600], ["M9", 388.214, 339.600]]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
reason = "raw resets, each synchronized by two flip-flops in its own domain and in the other one"

# Four-phase request and acknowledge of the configuration copy, the bank
# words and the events.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.cfg_req", "u_apb.bank_req", "u_apb.event_ack",
          "u_link.cfg_ack", "u_link.bank_ack", "u_link.event_req"]
reason = "request and acknowledge of each handshake, through a two-flop synchronizer"

# Each domain's synchronized reset also enters the other domain through a
# two-flop synchronizer, so that either side sees the other held in reset.
[[crossing]]
scheme = "reset"
from   = ["u_reset.u_sync_apb.sync_out", "u_reset.unit_rst[0]"]
reason = "synchronized reset of one domain, taken into the other by two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.image", "u_apb.bank_word", "u_link.sent_join", "u_link.sent_drops", "u_link.sent_status"]
reason = "handshake data, loaded before the request rises and held until the acknowledge has fallen"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"
