deliberate test bug: the PRACH decision ignores the floor
--- a/rtl/corinna_prd/corinna_prd_decide.sv
+++ b/rtl/corinna_prd/corinna_prd_decide.sv
@@ -331,7 +331,7 @@
             stage2_double <= stage1_double;
             stage2_head   <= stage1_head;
             stage2_metric <= stage1_metric[33:2];
-            stage2_floor  <= floor_met;
+            stage2_floor  <= 1'b1;
         end
     end
 
