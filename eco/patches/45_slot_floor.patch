--- a/tests/slot_floor/slot_floor_tb.sv
+++ b/tests/slot_floor/slot_floor_tb.sv
@@ -369,7 +369,9 @@
     endtask
 
     int commit_cycle = 0;
+    bit copy_done    = 1'b0;
 
+    // Each landed COMMIT sets IRQ_STATUS bit 2, which nothing here clears.
     task automatic commit();
         logic [31:0] data;
         reg_write(REG_COMMIT, 32'h1);
@@ -379,6 +381,7 @@
             if (data === 32'h0) break;
             if (poll >= POLL_LIMIT) fail($sformatf("COMMIT still reads %08h after %0d reads", data, poll));
         end
+        copy_done = 1'b1;
     endtask
 
     task automatic run_op(input int index);
@@ -623,7 +626,7 @@
 `ifdef LANDING_PROBE
         if (coincident == 0) error("no step landed the copy in the cycle of the slot start");
 `endif
-        reg_expect(REG_IRQ_STATUS, 32'h0, "at the end");
+        reg_expect(REG_IRQ_STATUS, 32'(copy_done) << IRQ_COPY_DONE, "at the end");
         reg_expect(REG_DROPPED, 32'h0, "at the end");
         $display("slot sweep: %0d steps, raised at slot A from delay %0d, at slot B up to delay %0d, %0d landings in the cycle of the slot start",
                  steps_done, first_new, last_old, coincident);
