diff -ruN a/model/prd_model.py b/model/prd_model.py
--- a/model/prd_model.py
+++ b/model/prd_model.py
@@ -53,6 +53,10 @@
   0 to ncs - 1 before any other zone.
 * Thresholds. prach_thr, pucch0_thr and pucch1_thr are unsigned 16-bit
   multipliers in the signed comparisons.
+* PRACH floor. A zone peak m that meets the relative rule is reported only
+  when prach_min is 0 or m >= prach_min x 2^12, with m the exact s34 spine
+  sum, so a negative peak never meets a floor above 0. The floor belongs to
+  the configuration, so a batch is decided with the floor of its own epoch.
 * Reports. Within a symbol, occasion 0 is decided after its last root, then
   occasion 1, then the PRB slots in order. The report link is taken as never
   stalled, so every report reaches the output in decision order and none is
@@ -134,6 +138,7 @@
     pucch1_thr: int
     hop: tuple
     slots: tuple
+    prach_min: int = 0
 
     @classmethod
     def from_registers(cls, registers):
@@ -164,7 +169,8 @@
             prach_thr=reg(words.REG_PRACH_THR) & 0xFFFF,
             pucch0_thr=thr & 0xFFFF, pucch1_thr=(thr >> 16) & 0xFFFF,
             hop=tuple((hop_bits >> (4 * l)) & 0xF for l in range(SYMBOLS_PER_SLOT)),
-            slots=tuple(slots))
+            slots=tuple(slots),
+            prach_min=reg(words.REG_PRACH_MIN) & 0xFFFF)
 
     @property
     def roots(self):
@@ -346,11 +352,13 @@
     reports = []
     for r, metrics in enumerate(root_metrics):
         for z, v, d, m in zone_peaks(metrics, cfg.ncs, cfg.zones):
-            detected = 16 * count * m > cfg.prach_thr * total
+            relative = 16 * count * m > cfg.prach_thr * total
+            floor = cfg.prach_min == 0 or m >= cfg.prach_min << 12
+            detected = relative and floor
             if log is not None:
                 log.append({"kind": words.REPORT_PRACH, "group": occasion, "symbol": symbol,
-                            "root": r, "zone": z, "shift": v, "advance": d,
-                            "detected": detected,
+                            "root": r, "zone": z, "shift": v, "advance": d, "metric": m,
+                            "relative": relative, "floor": floor, "detected": detected,
                             "margin": margin(16 * count * m, cfg.prach_thr * total)})
             if detected:
                 reports.append(words.prach_report(occasion, symbol, r * cfg.zones + z, d, m))
diff -ruN a/model/words.py b/model/words.py
--- a/model/words.py
+++ b/model/words.py
@@ -29,6 +29,7 @@
 REG_PUCCH_HOP0 = 0x030
 REG_PUCCH_HOP1 = 0x034
 REG_PRACH_ROT = 0x038
+REG_PRACH_MIN = 0x03C
 REG_BANK_ADDR = 0x080
 REG_BANK_LO = 0x084
 REG_BANK_HI = 0x088
@@ -64,6 +65,7 @@
     REG_PUCCH_HOP0: 0xFFFFFFFF,
     REG_PUCCH_HOP1: 0x00FFFFFF,
     REG_PRACH_ROT:  0x00007F7F,
+    REG_PRACH_MIN:  0x0000FFFF,
     REG_IRQ_ENABLE: 0x00000003,
     REG_BANK_ADDR:  0x000000FF,
     REG_BANK_LO:    0xFFFFFFFF,
