--- a/tests/reset_sweep/reset_sweep_tb.sv
+++ b/tests/reset_sweep/reset_sweep_tb.sv
@@ -474,6 +474,7 @@
         apb_free_at = $realtime;
         apb_in_access = 1'b0;
         land_apb(1'b0, 1'b0, 1'b0, apb_staged[43:32], apb_staged[31:0]);
+        if (write && slverr === 1'b0) note_commit(addr, wdata);
     endtask
 
     // An access that apb_rst_n cuts is given up at the first edge of the
@@ -516,6 +517,7 @@
         apb_free_at = $realtime;
         apb_in_access = 1'b0;
         land_apb(1'b0, 1'b0, 1'b0, apb_staged[43:32], apb_staged[31:0]);
+        if (!cut && slverr === 1'b0) note_commit(addr, data);
     endtask
 
     task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
@@ -607,6 +609,7 @@
             if (poll >= POLL_LIMIT) fail($sformatf("COMMIT still reads %08h after %0d reads", data, poll));
         end
         track_copy();
+        track_landing();
     endtask
 
     task automatic commit();
@@ -625,6 +628,7 @@
         poll_status(32'h1 << STATUS_COPYING, 32'h0, {what, ", copy after the reset"});
         reg_expect(REG_COMMIT, 32'h0, what);
         track_copy();
+        track_landing();
     endtask
 
     // ========================================================================
@@ -665,12 +669,26 @@
 
     // The events that the APB side holds: IRQ_STATUS, and the sticky flags
     // of STATUS, which only apb_rst_n clears
-    logic [1:0] trk_irq_status    = 2'b00;
+    logic [2:0] trk_irq_status    = 3'b000;
     bit         trk_seen_join     = 1'b0;
     bit         trk_seen_overflow = 1'b0;
 
+    // A COMMIT that ends without apb_slverr owes copy_done, which the next
+    // landing that the checks see sets. The copies that follow a reset owe
+    // nothing.
+    bit trk_copy_owed = 1'b0;
+
+    function automatic void note_commit(input logic [11:0] addr, input logic [31:0] data);
+        if ({addr[11:2], 2'b00} == REG_COMMIT && data[0]) trk_copy_owed = 1'b1;
+    endfunction
+
+    function automatic void track_landing();
+        if (trk_copy_owed) trk_irq_status[IRQ_COPY_DONE] = 1'b1;
+        trk_copy_owed = 1'b0;
+    endfunction
+
     function automatic void track_events(input int drops, input int joins);
-        trk_irq_status    = trk_irq_status | {joins > 0, drops > 0};
+        trk_irq_status    = trk_irq_status | {1'b0, joins > 0, drops > 0};
         trk_seen_overflow = trk_seen_overflow | (drops > 0);
         trk_seen_join     = trk_seen_join | (joins > 0);
     endfunction
@@ -697,13 +715,14 @@
 
     function automatic void mirror_reset();
         for (int i = 0; i < 64; i++) shadow[i] = 32'h0;
-        trk_irq_status    = 2'b00;
+        trk_irq_status    = 3'b000;
         trk_seen_join     = 1'b0;
         trk_seen_overflow = 1'b0;
+        trk_copy_owed     = 1'b0;
     endfunction
 
-    function automatic logic [1:0] mirror_irq_enable();
-        return shadow[REG_IRQ_ENABLE[7:2]][1:0];
+    function automatic logic [2:0] mirror_irq_enable();
+        return shadow[REG_IRQ_ENABLE[7:2]][2:0];
     endfunction
 
     function automatic void mirror_write(input logic [11:0] addr, input logic [31:0] data);
@@ -933,13 +952,13 @@
     bit irq_mask      = 1'b0;
 
     task automatic clear_events();
-        if (mirror_irq_enable() != 2'b11) begin
-            reg_write(REG_IRQ_ENABLE, 32'h3);
-            mirror_write(REG_IRQ_ENABLE, 32'h3);
+        if (mirror_irq_enable() != IRQ_BITS[2:0]) begin
+            reg_write(REG_IRQ_ENABLE, IRQ_BITS);
+            mirror_write(REG_IRQ_ENABLE, IRQ_BITS);
         end
-        reg_write(REG_IRQ_STATUS, 32'h3);
+        reg_write(REG_IRQ_STATUS, IRQ_BITS);
         reg_write(REG_DROPPED, 32'h0);
-        trk_irq_status = 2'b00;
+        trk_irq_status = 3'b000;
         wait_events_idle(step_name);
         clear_event_counts();
     endtask
@@ -953,8 +972,8 @@
             error($sformatf("%s: DROPPED reads %08h, expected %08h", what, data, 32'(kept_drops)));
         track_events(kept_drops, kept_joins);
         reg_read(REG_IRQ_STATUS, data);
-        if (data !== {30'd0, trk_irq_status})
-            error($sformatf("%s: IRQ_STATUS reads %08h, expected %08h", what, data, {30'd0, trk_irq_status}));
+        if (data !== {29'd0, trk_irq_status})
+            error($sformatf("%s: IRQ_STATUS reads %08h, expected %08h", what, data, {29'd0, trk_irq_status}));
         if (taken_drops > drops)
             error($sformatf("%s: %0d drops taken, more than the %0d injected", what, taken_drops, drops));
         else if (!clk_side && taken_drops != drops)
@@ -1115,6 +1134,10 @@
         was_cut = 1'b0;
         garbled = setup_garble && transfer == COPY && offset == 0;
 
+        // copy_done cleared, so that only this step's COMMIT can set it
+        reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_COPY_DONE);
+        trk_irq_status[IRQ_COPY_DONE] = 1'b0;
+
         case (transfer)
             COPY: begin
                 if (garbled) reg_write(REG_CTRL, 32'h0);
@@ -1173,6 +1196,7 @@
         if (apb_side) mirror_reset();
         wait_settled(step_name);
         check_status(step_name);
+        reg_expect(REG_IRQ_STATUS, {29'd0, trk_irq_status}, {step_name, ", IRQ_STATUS"});
         reg_expect(REG_PRACH_MIN, shadow[REG_PRACH_MIN[7:2]], {step_name, ", PRACH_MIN"});
         if (apb_side) begin
             check_reset_values(step_name, 1'b0);
@@ -1290,6 +1314,7 @@
         start_apb = setup_apb_cycle;
         poll_status((32'h1 << STATUS_COPYING) | (32'h1 << STATUS_PENDING), 32'h1 << STATUS_PENDING, "copy window");
         track_copy();
+        track_landing();
         span_apb[COPY] = apb_cycle - start_apb + MARGIN_APB;
 
         // bank word, up to the end of BANK_HI
@@ -1455,7 +1480,7 @@
         end
 
         step_name = "after the transfer sweeps";
-        reg_expect(REG_IRQ_STATUS, 32'h0, "no event raised");
+        reg_expect(REG_IRQ_STATUS, {29'd0, trk_irq_status}, "no event raised");
         reg_expect(REG_DROPPED, 32'h0, "no report dropped");
 
         // Event increments, with one traffic after each kind
