--- a/rtl/corinna_prd/corinna_prd_apb.sv
+++ b/rtl/corinna_prd/corinna_prd_apb.sv
@@ -356,9 +356,11 @@
     // Events, status, interrupt and drop count
     // ------------------------------------------------------------------------
 
-    logic [1:0]  irq_enable;
-    logic [1:0]  irq_status;
-    logic [1:0]  irq_clear;
+    logic [2:0]  irq_enable;
+    logic [2:0]  irq_status;
+    logic [2:0]  irq_clear;
+    logic        commit_waiting;
+    logic        landing;
     logic [15:0] dropped;
     logic [15:0] dropped_base;
     logic [16:0] dropped_sum;
@@ -412,25 +414,41 @@
         end
     end
 
-    assign irq_clear    = (write_taken & (write_word == 10'd4)) ? write_data[1:0] : 2'b00;
+    assign irq_clear    = (write_taken & (write_word == 10'd4)) ? write_data[2:0] : 3'b000;
     assign dropped_base = (write_taken & (write_word == 10'd6)) ? 16'd0 : dropped;
     assign dropped_sum  = {1'b0, dropped_base} + {1'b0, event_taken ? event_kept[15:0] : 16'd0};
 
+    // A landing is the cycle in which the acknowledge clears cfg_req. Only
+    // the image of a COMMIT sets copy_done, so the copies sent after either
+    // reset set nothing, and a COMMIT cut off by rst_n sets it once its
+    // image lands after the reset.
+    assign landing = cfg_req & cfg_ack_sync & ~clk_rst_seen;
+
+    always_ff @(posedge apb_clk) begin
+        if (apb_rst) begin
+            commit_waiting <= 1'b0;
+        end else if (image_load) begin
+            commit_waiting <= 1'b1;
+        end else if (landing) begin
+            commit_waiting <= 1'b0;
+        end
+    end
+
     // An event in the same cycle as a W1C write or a DROPPED write wins.
     always_ff @(posedge apb_clk) begin
         if (apb_rst) begin
-            irq_status    <= 2'b00;
-            irq_enable    <= 2'b00;
+            irq_status    <= 3'b000;
+            irq_enable    <= 3'b000;
             dropped       <= 16'd0;
             seen_join     <= 1'b0;
             seen_overflow <= 1'b0;
         end else begin
-            irq_status    <= (irq_status & ~irq_clear) | {join_event, overflow_event};
+            irq_status    <= (irq_status & ~irq_clear) | {landing & commit_waiting, join_event, overflow_event};
             dropped       <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
             seen_join     <= seen_join | join_event;
             seen_overflow <= seen_overflow | overflow_event;
             if (write_taken & (write_word == 10'd5)) begin
-                irq_enable <= write_data[1:0];
+                irq_enable <= write_data[2:0];
             end
         end
     end
@@ -448,8 +466,8 @@
             10'd1:  read_value = {31'd0, shadow.enable};
             10'd2:  read_value = {31'd0, copy_shown};
             10'd3:  read_value = {26'd0, clk_epoch, clk_pending, seen_overflow, seen_join, copy_shown, ~clk_rst_seen};
-            10'd4:  read_value = {30'd0, irq_status};
-            10'd5:  read_value = {30'd0, irq_enable};
+            10'd4:  read_value = {29'd0, irq_status};
+            10'd5:  read_value = {29'd0, irq_enable};
             10'd6:  read_value = {16'd0, dropped};
             10'd8:  read_value = {5'd0, shadow.zones, shadow.ncs, shadow.prach_len, shadow.prach_start, 1'b0, shadow.two_roots, shadow.occasions};
             10'd9:  read_value = {16'd0, shadow.root_base};
--- a/rtl/corinna_prd/corinna_prd_pkg.sv
+++ b/rtl/corinna_prd/corinna_prd_pkg.sv
@@ -85,7 +85,7 @@
     localparam logic [1:0] KIND_PUCCH  = 2'd2;
     localparam logic [1:0] KIND_PUCCH1 = 2'd3;
 
-    localparam logic [31:0] DEVICE_ID = 32'h5052_4401;
+    localparam logic [31:0] DEVICE_ID = 32'h5052_4402;
 
     // ------------------------------------------------------------------------
     // PUCCH decision record
