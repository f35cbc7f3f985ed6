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
# Second benches
# ----------------------------------------------------------------------------

# The design's bench holds the twelve release runs, its limit. The PRACH
# floor runs, the copy-done runs and the retirement runs use the same
# testbench as a second bench, and the slot-start sweep is a bench of its
# own. +cases is a path from tests/.
[[extra_bench]]
top      = "corinna_tb"
files    = ["tb/corinna_tb_pkg.sv", "tb/corinna_tb.sv"]
plusargs = ["+test=burst +case=edge +cases=cases/floor",
            "+test=burst +case=max +cases=cases/floor",
            "+test=burst +case=noise +cases=cases/floor",
            "+test=burst +case=commit +cases=cases/floor",
            "+test=config +case=commit +pace=1200 +cases=cases/floor",
            "+test=burst +case=slot_new +cases=cases/floor",
            "+test=burst +case=slot_old +cases=cases/floor",
            "+test=resets +case=sweep +cases=cases/floor",
            "+test=copy_done",
            "+test=copy_done_resets",
            "+test=copy_done_cut",
            "+test=burst +case=thresholds +cases=cases/retire",
            "+test=burst +case=prach +cases=cases/retire",
            "+test=burst +case=eager +cases=cases/retire",
            "+test=burst +case=reuse +cases=cases/retire",
            "+test=burst +case=reuse +poll_wait=12041 +cases=cases/retire"]

[[extra_bench]]
top      = "slot_floor_tb"
files    = ["tb/corinna_tb_pkg.sv", "tests/slot_floor/slot_floor_tb.sv"]
plusargs = ["+cases=cases/floor"]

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

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each fault of the floor logic must fail the floor runs, which print the
# first error of every failing run.

# max reports its peak at 0xFFFF x 2^12 - 1
[[fault]]
name    = "floor_ignored"
patch   = "tests/faults/floor_ignored.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/floor_fault floor-bench"
says    = "report 5 mismatch: got 4d14240003fffbff (PRACH occ 0 sym 13 preamble 5 advance 9 metric 03fffbff)"

# max loses its peak at exactly 0xFFFF x 2^12
[[fault]]
name    = "floor_strict"
patch   = "tests/faults/floor_strict.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/floor_fault floor-bench"
says    = "expected 4d08100003fffc00 (PRACH occ 0 sym 13 preamble 2 advance 4 metric 03fffc00)"

# commit loses the last preamble of the old epoch
[[fault]]
name    = "floor_other_epoch"
patch   = "tests/faults/floor_other_epoch.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/floor_fault floor-bench"
says    = "expected 4d08280000016b15 (PRACH occ 0 sym 13 preamble 2 advance 10 metric 00016b15)"

# every case's read-back of 0x03C
[[fault]]
name    = "readback_missing"
patch   = "tests/faults/readback_missing.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/floor_fault floor-bench"
says    = "0x03c reads 00000000, expected"

# Each fault of the copy-done logic must fail the copy-done runs, which
# print the first error of every failing run. The runs take the four-state
# simulator, which builds in seconds.

[[fault]]
name    = "copy_done_at_start"
patch   = "tests/faults/copy_done_at_start.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/copy_done_fault SIM_RUNS='copy_done copy_done_resets copy_done_cut' bench-four-state"
says    = "irq rose after apb_clk edge 64, but COMMIT still read 1 after edge 65"

[[fault]]
name    = "copy_done_reset_copies"
patch   = "tests/faults/copy_done_reset_copies.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/copy_done_fault SIM_RUNS='copy_done copy_done_resets copy_done_cut' bench-four-state"
says    = "IRQ_STATUS after power-up: 0x010 reads 00000004, expected 00000000"

[[fault]]
name    = "copy_done_no_w1c"
patch   = "tests/faults/copy_done_no_w1c.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/copy_done_fault SIM_RUNS='copy_done copy_done_resets copy_done_cut' bench-four-state"
says    = "before a read in flight: 0x010 reads 00000004, expected 00000000"

[[fault]]
name    = "copy_done_no_enable"
patch   = "tests/faults/copy_done_no_enable.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/copy_done_fault SIM_RUNS='copy_done copy_done_resets copy_done_cut' bench-four-state"
says    = "COMMIT with bits 1 to 0 enabled: irq is 1 at apb_clk edge 112"

[[fault]]
name    = "copy_done_old_id"
patch   = "tests/faults/copy_done_old_id.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/copy_done_fault SIM_RUNS='copy_done copy_done_resets copy_done_cut' bench-four-state"
says    = "ID of release 1.4: 0x000 reads 50524401, expected 50524402"

[[fault]]
name    = "copy_done_clear_wins"
patch   = "tests/faults/copy_done_clear_wins.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/copy_done_fault SIM_RUNS='copy_done copy_done_resets copy_done_cut' bench-four-state"
says    = "irq rose 0 times, expected once, 0x010 reads 00000000"

[[fault]]
name    = "copy_done_cut_lost"
patch   = "tests/faults/copy_done_cut_lost.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/copy_done_fault SIM_RUNS='copy_done copy_done_resets copy_done_cut' bench-four-state"
says    = "bit 2 was set 0 times, expected 1"

# Without the reset the flop starts unknown in the four-state simulator.
[[fault]]
name    = "copy_done_apb_kept"
patch   = "tests/faults/copy_done_apb_kept.patch"
command = "make -f tools/sim.mk SIM_BUILD=build/copy_done_fault SIM_RUNS='copy_done copy_done_resets copy_done_cut' bench-four-state"
says    = "IRQ_STATUS after power-up: 0x010 reads 0000000X, expected 00000000"
