# ============================================================================
# corinna_prd_eco.toml    sign-off of the top after the PRACH floor ECO
# ============================================================================

include = ["signoff/corinna_prd_eco.limits.toml", "signoff/corinna_prd_eco.except.toml"]
design = "build/eco/design.json"

# The routed partition's views. An early run can point it at the abstract of
# a placed partition with -D prd_corr_views=FOLDER.
[vars]
prd_corr_views = "build/prd_corr/views"

# The synthesis of the patched RTL is the reference of the ECO's netlist.
[files]
synth = "build/eco/build/corinna_prd/synth.v"
def   = "build/eco/levels/corinna_prd/final.def"
gds   = "build/eco/levels/corinna_prd/final.gds"

# ----------------------------------------------------------------------------
# Floor cases
# ----------------------------------------------------------------------------

# The release's twelve runs stand unchanged in the design's bench. The
# floor cases of the patched copy run in the same testbench, and the
# slot-start sweep in a bench of its own, both from the project's root.
[[extra_bench]]
top      = "corinna_tb"
files    = ["build/eco/tree/tb/corinna_tb_pkg.sv", "build/eco/tree/tb/corinna_tb.sv"]
plusargs = ["+test=burst +case=edge +cases=../build/eco/tree/tests/eco_cases",
            "+test=burst +case=max +cases=../build/eco/tree/tests/eco_cases",
            "+test=burst +case=noise +cases=../build/eco/tree/tests/eco_cases",
            "+test=burst +case=commit +cases=../build/eco/tree/tests/eco_cases",
            "+test=config +case=commit +pace=1200 +cases=../build/eco/tree/tests/eco_cases",
            "+test=burst +case=slot_new +cases=../build/eco/tree/tests/eco_cases",
            "+test=burst +case=slot_old +cases=../build/eco/tree/tests/eco_cases",
            "+test=resets +case=sweep +cases=../build/eco/tree/tests/eco_cases"]

[[extra_bench]]
top      = "slot_floor_tb"
files    = ["build/eco/tree/tb/corinna_tb_pkg.sv", "build/eco/tree/tests/eco_bench/slot_floor_tb.sv"]
plusargs = ["+cases=../build/eco/tree/tests/eco_cases"]

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# The ECO starts from the released top's routed layout and keeps its ports,
# pins, pin order, outline and the place of every start cell. The start
# gates that it removes are listed, each with the sink whose old cone it
# fed, in the exceptions file that the netlist patch writes.
[frozen]
start  = "build/corinna_prd/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the PRACH floor is a functional ECO on the routed top of release 1.1, and each excepted gate fed only the old cone of a rewired sink, so it has no load left"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# Cells added, and start cells moved or removed, with only the listed gates
# removed
[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 203

# Release 1.1's sign-off setup of +59.3 ps less 5 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.0543

[[goal]]
figure = "nets_rerouted"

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

# Each partition draws 100 mW, above the 96.5 mW that the partition's whole
# run r3 measured, to leave room for later bench changes; make signoff fails
# when the partition's latest whole run measures more. The supplies are
# fed at the modelled bumps, one point a bump on its M9 strap over an M8
# crossing of the same net: VDD in 8 columns from x 43 um and 8 rows from
# y 14.6 um, VSS in 8 columns from x 40 um and 7 rows from y 39.6 um, all
# at a 50 um pitch.
[power]
macro_mw = { prd_corr = 100.0 }
sources.VDD = [
    ["M9", 43.000, 14.600], ["M9", 43.000, 64.600], ["M9", 43.000, 114.600], ["M9", 43.000, 164.600], ["M9", 43.000, 214.600], ["M9", 43.000, 264.600], ["M9", 43.000, 314.600], ["M9", 43.000, 364.600],
    ["M9", 93.000, 14.600], ["M9", 93.000, 64.600], ["M9", 93.000, 114.600], ["M9", 93.000, 164.600], ["M9", 93.000, 214.600], ["M9", 93.000, 264.600], ["M9", 93.000, 314.600], ["M9", 93.000, 364.600],
    ["M9", 143.000, 14.600], ["M9", 143.000, 64.600], ["M9", 143.000, 114.600], ["M9", 143.000, 164.600], ["M9", 143.000, 214.600], ["M9", 143.000, 264.600], ["M9", 143.000, 314.600], ["M9", 143.000, 364.600],
    ["M9", 193.000, 14.600], ["M9", 193.000, 64.600], ["M9", 193.000, 114.600], ["M9", 193.000, 164.600], ["M9", 193.000, 214.600], ["M9", 193.000, 264.600], ["M9", 193.000, 314.600], ["M9", 193.000, 364.600],
    ["M9", 243.000, 14.600], ["M9", 243.000, 64.600], ["M9", 243.000, 114.600], ["M9", 243.000, 164.600], ["M9", 243.000, 214.600], ["M9", 243.000, 264.600], ["M9", 243.000, 314.600], ["M9", 243.000, 364.600],
    ["M9", 293.000, 14.600], ["M9", 293.000, 64.600], ["M9", 293.000, 114.600], ["M9", 293.000, 164.600], ["M9", 293.000, 214.600], ["M9", 293.000, 264.600], ["M9", 293.000, 314.600], ["M9", 293.000, 364.600],
    ["M9", 343.000, 14.600], ["M9", 343.000, 64.600], ["M9", 343.000, 114.600], ["M9", 343.000, 164.600], ["M9", 343.000, 214.600], ["M9", 343.000, 264.600], ["M9", 343.000, 314.600], ["M9", 343.000, 364.600],
    ["M9", 393.000, 14.600], ["M9", 393.000, 64.600], ["M9", 393.000, 114.600], ["M9", 393.000, 164.600], ["M9", 393.000, 214.600], ["M9", 393.000, 264.600], ["M9", 393.000, 314.600], ["M9", 393.000, 364.600]]
sources.VSS = [
    ["M9", 40.000, 39.600], ["M9", 40.000, 89.600], ["M9", 40.000, 139.600], ["M9", 40.000, 189.600], ["M9", 40.000, 239.600], ["M9", 40.000, 289.600], ["M9", 40.000, 339.600],
    ["M9", 90.000, 39.600], ["M9", 90.000, 89.600], ["M9", 90.000, 139.600], ["M9", 90.000, 189.600], ["M9", 90.000, 239.600], ["M9", 90.000, 289.600], ["M9", 90.000, 339.600],
    ["M9", 140.000, 39.600], ["M9", 140.000, 89.600], ["M9", 140.000, 139.600], ["M9", 140.000, 189.600], ["M9", 140.000, 239.600], ["M9", 140.000, 289.600], ["M9", 140.000, 339.600],
    ["M9", 190.000, 39.600], ["M9", 190.000, 89.600], ["M9", 190.000, 139.600], ["M9", 190.000, 189.600], ["M9", 190.000, 239.600], ["M9", 190.000, 289.600], ["M9", 190.000, 339.600],
    ["M9", 240.000, 39.600], ["M9", 240.000, 89.600], ["M9", 240.000, 139.600], ["M9", 240.000, 189.600], ["M9", 240.000, 239.600], ["M9", 240.000, 289.600], ["M9", 240.000, 339.600],
    ["M9", 290.000, 39.600], ["M9", 290.000, 89.600], ["M9", 290.000, 139.600], ["M9", 290.000, 189.600], ["M9", 290.000, 239.600], ["M9", 290.000, 289.600], ["M9", 290.000, 339.600],
    ["M9", 340.000, 39.600], ["M9", 340.000, 89.600], ["M9", 340.000, 139.600], ["M9", 340.000, 189.600], ["M9", 340.000, 239.600], ["M9", 340.000, 289.600], ["M9", 340.000, 339.600],
    ["M9", 390.000, 39.600], ["M9", 390.000, 89.600], ["M9", 390.000, 139.600], ["M9", 390.000, 189.600], ["M9", 390.000, 239.600], ["M9", 390.000, 289.600], ["M9", 390.000, 339.600]]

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
