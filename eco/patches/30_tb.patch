diff -ruN a/tb/corinna_tb_pkg.sv b/tb/corinna_tb_pkg.sv
--- a/tb/corinna_tb_pkg.sv
+++ b/tb/corinna_tb_pkg.sv
@@ -57,6 +57,7 @@
     localparam logic [11:0] REG_PUCCH_HOP0 = 12'h030;
     localparam logic [11:0] REG_PUCCH_HOP1 = 12'h034;
     localparam logic [11:0] REG_PRACH_ROT  = 12'h038;
+    localparam logic [11:0] REG_PRACH_MIN  = 12'h03C;
     localparam logic [11:0] REG_BANK_ADDR  = 12'h080;
     localparam logic [11:0] REG_BANK_LO    = 12'h084;
     localparam logic [11:0] REG_BANK_HI    = 12'h088;
@@ -99,6 +100,7 @@
             REG_PUCCH_HOP0: return 32'hFFFF_FFFF;
             REG_PUCCH_HOP1: return 32'h00FF_FFFF;
             REG_PRACH_ROT:  return 32'h0000_7F7F;
+            REG_PRACH_MIN:  return 32'h0000_FFFF;
             REG_BANK_ADDR:  return 32'h0000_00FF;
             REG_BANK_LO:    return 32'hFFFF_FFFF;
             default: begin
