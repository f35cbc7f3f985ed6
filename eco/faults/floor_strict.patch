deliberate test bug: a peak exactly at the floor is removed
--- a/rtl/corinna_prd/corinna_prd_decide.sv
+++ b/rtl/corinna_prd/corinna_prd_decide.sv
@@ -321,7 +321,7 @@
     // Floor of a PRACH zone: m >= prach_min x 2^12, which for an integer m is
     // m / 2^12, rounded down, >= prach_min. A floor of 0 always passes.
     assign floor_met = (job_prach_min == 16'd0) |
-                       (~stage1_metric[33] & ((stage1_metric[32:28] != 5'd0) | (stage1_metric[27:12] >= job_prach_min)));
+                       (~stage1_metric[33] & ((stage1_metric[32:28] != 5'd0) | (stage1_metric[27:12] > job_prach_min)));
 
     always_ff @(posedge clk) begin
         if (stage1_valid) begin
