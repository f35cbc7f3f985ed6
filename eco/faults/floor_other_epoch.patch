deliberate test bug: a batch is decided with the floor of the other epoch
--- a/rtl/corinna_prd/corinna_prd_decide.sv
+++ b/rtl/corinna_prd/corinna_prd_decide.sv
@@ -174,7 +174,7 @@
             job_pucch      <= job_head[2];
             job_index      <= job_head[1:0];
             job_two_roots  <= snapshot[head_epoch].two_roots;
-            job_prach_min  <= snapshot[head_epoch].prach_min;
+            job_prach_min  <= snapshot[~head_epoch].prach_min;
             job_energy     <= head_record.energy;
             job_hypothesis <= head_record.hypothesis;
             job_value      <= head_record.value;
