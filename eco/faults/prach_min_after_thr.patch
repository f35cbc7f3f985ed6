deliberate test bug: prach_min declared after prach_thr in config_t, which shifts the bits of every field below it
--- a/rtl/corinna_prd/corinna_prd_pkg.sv
+++ b/rtl/corinna_prd/corinna_prd_pkg.sv
@@ -21,7 +21,6 @@
     // prach_min leads each structure that it joins, so that every other
     // field keeps its bit positions.
     typedef struct packed {
-        logic [15:0]          prach_min;
         logic [3:0][6:0][6:0] pucch_cover;
         prb_t [3:0]           pucch_prb;
         logic [1:0][6:0]      prach_rot;
@@ -29,6 +28,7 @@
         logic [15:0]          pucch1_thr;
         logic [15:0]          pucch0_thr;
         logic [15:0]          prach_thr;
+        logic [15:0]          prach_min;
         logic [15:0]          root_base;
         logic [6:0]           zones;
         logic [7:0]           ncs;
