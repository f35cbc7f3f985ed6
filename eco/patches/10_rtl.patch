--- a/rtl/corinna_prd/corinna_prd_apb.sv
+++ b/rtl/corinna_prd/corinna_prd_apb.sv
@@ -203,6 +203,9 @@
                 shadow.prach_rot[0] <= write_data[6:0];
                 shadow.prach_rot[1] <= write_data[14:8];
             end
+            if (write_word == 10'd15) begin
+                shadow.prach_min <= write_data[15:0];
+            end
             for (int s = 0; s < 4; s++) begin
                 if (write_word == 10'(16 + 4 * s)) begin
                     shadow.pucch_prb[s].enable   <= write_data[0];
@@ -455,6 +458,7 @@
             10'd12: read_value = shadow.pucch_hop[31:0];
             10'd13: read_value = {8'd0, shadow.pucch_hop[55:32]};
             10'd14: read_value = {17'd0, shadow.prach_rot[1], 1'b0, shadow.prach_rot[0]};
+            10'd15: read_value = {16'd0, shadow.prach_min};
             10'd32: read_value = {24'd0, bank_addr};
             10'd33: read_value = bank_lo;
             default: begin
--- a/rtl/corinna_prd/corinna_prd_config.sv
+++ b/rtl/corinna_prd/corinna_prd_config.sv
@@ -57,6 +57,7 @@
         pending_snapshot.ncs        = pending.ncs;
         pending_snapshot.zones      = pending.zones;
         pending_snapshot.prach_thr  = pending.prach_thr;
+        pending_snapshot.prach_min  = pending.prach_min;
         pending_snapshot.pucch0_thr = pending.pucch0_thr;
         pending_snapshot.pucch1_thr = pending.pucch1_thr;
         for (int s = 0; s < 4; s++) begin
--- a/rtl/corinna_prd/corinna_prd_decide.sv
+++ b/rtl/corinna_prd/corinna_prd_decide.sv
@@ -105,6 +105,7 @@
     logic               job_two_bits;
     logic [3:0]         job_symbol;
     logic               job_two_roots;
+    logic [15:0]        job_prach_min;
 
     assign idle    = state == STATE_IDLE;
     assign job_pop = idle & (job_count != 4'd0);
@@ -173,6 +174,7 @@
             job_pucch      <= job_head[2];
             job_index      <= job_head[1:0];
             job_two_roots  <= snapshot[head_epoch].two_roots;
+            job_prach_min  <= snapshot[head_epoch].prach_min;
             job_energy     <= head_record.energy;
             job_hypothesis <= head_record.hypothesis;
             job_value      <= head_record.value;
@@ -254,12 +256,14 @@
     logic               stage2_double;
     logic [31:0]        stage2_head;
     logic [31:0]        stage2_metric;
+    logic               stage2_floor;
 
     logic               stage3_valid;
     logic               stage3_pucch;
     logic signed [47:0] stage3_scaled;
     logic [31:0]        stage3_head;
     logic [31:0]        stage3_metric;
+    logic               stage3_floor;
 
     logic               stage4_valid;
     logic               stage4_pucch;
@@ -269,8 +273,10 @@
     logic               stage4_detect;
     logic [31:0]        stage4_head;
     logic [31:0]        stage4_metric;
+    logic               stage4_floor;
 
     logic signed [47:0] wide_metric;
+    logic               floor_met;
     logic signed [47:0] scaled_sum;
     logic signed [58:0] scaled_wide;
     logic signed [28:0] scaled_high;
@@ -312,6 +318,11 @@
 
     assign wide_metric = 48'(stage1_metric);
 
+    // Floor of a PRACH zone: m >= prach_min x 2^12, which for an integer m is
+    // m / 2^12, rounded down, >= prach_min. A floor of 0 always passes.
+    assign floor_met = (job_prach_min == 16'd0) |
+                       (~stage1_metric[33] & ((stage1_metric[32:28] != 5'd0) | (stage1_metric[27:12] >= job_prach_min)));
+
     always_ff @(posedge clk) begin
         if (stage1_valid) begin
             stage2_pucch  <= stage1_pucch;
@@ -320,6 +331,7 @@
             stage2_double <= stage1_double;
             stage2_head   <= stage1_head;
             stage2_metric <= stage1_metric[33:2];
+            stage2_floor  <= floor_met;
         end
     end
 
@@ -331,6 +343,7 @@
             stage3_scaled <= stage2_double ? (scaled_sum <<< 1) : scaled_sum;
             stage3_head   <= stage2_head;
             stage3_metric <= stage2_metric;
+            stage3_floor  <= stage2_floor;
         end
     end
 
@@ -347,6 +360,7 @@
             stage4_above_low  <= scaled_wide[29:0] > product[29:0];
             stage4_head       <= stage3_head;
             stage4_metric     <= stage3_metric;
+            stage4_floor      <= stage3_floor;
         end
     end
 
@@ -356,13 +370,14 @@
     // Report
     // ------------------------------------------------------------------------
 
-    // A PRACH zone is reported only when detected. A PUCCH resource is
-    // always reported, as DTX with value 0 when not detected.
+    // A PRACH zone is reported only when detected and at or above its floor.
+    // A PUCCH resource is always reported, as DTX with value 0 when not
+    // detected.
     always_ff @(posedge clk) begin
         if (rst) begin
             report_valid <= 1'b0;
         end else begin
-            report_valid <= stage4_valid & (stage4_pucch | stage4_detect);
+            report_valid <= stage4_valid & (stage4_pucch | (stage4_detect & stage4_floor));
         end
     end
 
--- a/rtl/corinna_prd/corinna_prd_pkg.sv
+++ b/rtl/corinna_prd/corinna_prd_pkg.sv
@@ -18,7 +18,10 @@
         logic       enable;
     } prb_t;
 
+    // prach_min leads each structure that it joins, so that every other
+    // field keeps its bit positions.
     typedef struct packed {
+        logic [15:0]          prach_min;
         logic [3:0][6:0][6:0] pucch_cover;
         prb_t [3:0]           pucch_prb;
         logic [1:0][6:0]      prach_rot;
@@ -62,6 +65,7 @@
     // ------------------------------------------------------------------------
 
     typedef struct packed {
+        logic [15:0]     prach_min;
         logic [3:0]      pucch_two_bits;
         logic [3:0][3:0] pucch_m0;
         logic [3:0]      pucch_format1;
