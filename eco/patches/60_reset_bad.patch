diff -ruN a/tools/reset.mk b/tools/reset.mk
--- a/tools/reset.mk
+++ b/tools/reset.mk
@@ -79,17 +79,19 @@
 # Each must fail on its own first error: the sweep's rst_n held for four clk
 # edges, the tracker's epoch inverted, the swept bank word complemented,
 # Verilator's variables left at zero, CTRL = 0 committed in the setup phase
-# of COMMIT, one drop more or one fewer than the checks count, no join error,
-# and DROPPED, IRQ_STATUS or IRQ_ENABLE cleared behind the checks.
+# of COMMIT, the floor above the case's committed in the copy steps, one drop
+# more or one fewer than the checks count, no join error, and DROPPED,
+# IRQ_STATUS or IRQ_ENABLE cleared behind the checks.
 RESET_BAD_DIR   = $(RESET_BUILD)/bad
-RESET_BAD_NAMES = short_rst_n tracker_skew bank_garble zero_start setup_garble \
+RESET_BAD_NAMES = short_rst_n tracker_skew bank_garble zero_start setup_garble floor_garble \
                   drop_extra drop_short join_missing dropped_clear irq_clear irq_mask
 
-RESET_BAD_MESSAGE_short_rst_n   = rst_n 0 clk cycles into a copy, in its setup phase: STATUS reads 00000001, expected 00000011
+RESET_BAD_MESSAGE_short_rst_n   = rst_n 100 clk cycles into a copy: STATUS reads 00000001, expected 00000011
 RESET_BAD_MESSAGE_tracker_skew  = power-up: STATUS reads 00000011, expected 00000031
 RESET_BAD_MESSAGE_bank_garble   = into a bank word] report 0 mismatch
 RESET_BAD_MESSAGE_zero_start    = start state: the SRAM models are not random
 RESET_BAD_MESSAGE_setup_garble  = in its setup phase, traffic: 0 reports received, 3 expected
+RESET_BAD_MESSAGE_floor_garble  = into a copy, in its setup phase] report 0 mismatch
 RESET_BAD_MESSAGE_drop_extra    = into a drop increment: 4 drops taken, more than the 3 injected
 RESET_BAD_MESSAGE_drop_short    = apb_rst_n 0 apb_clk cycles into a drop increment: 2 drops taken of 3 injected
 RESET_BAD_MESSAGE_join_missing  = into a join error increment: 0 join errors taken of 1 injected
