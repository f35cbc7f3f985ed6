deliberate test bug: 0x03C reads 0
--- a/rtl/corinna_prd/corinna_prd_apb.sv
+++ b/rtl/corinna_prd/corinna_prd_apb.sv
@@ -458,7 +458,7 @@
             10'd12: read_value = shadow.pucch_hop[31:0];
             10'd13: read_value = {8'd0, shadow.pucch_hop[55:32]};
             10'd14: read_value = {17'd0, shadow.prach_rot[1], 1'b0, shadow.prach_rot[0]};
-            10'd15: read_value = {16'd0, shadow.prach_min};
+            10'd15: read_value = 32'd0;
             10'd32: read_value = {24'd0, bank_addr};
             10'd33: read_value = bank_lo;
             default: begin
