--- a/tests/bench_cases/burst/apb.hex
+++ b/tests/bench_cases/burst/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000101100
 00102400000000
 00103800000000
--- a/tests/bench_cases/closing/apb.hex
+++ b/tests/bench_cases/closing/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000101100
 00102400000000
 00103800000000
--- a/tests/bench_cases/records/apb.hex
+++ b/tests/bench_cases/records/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000101100
 00102400000000
 00103800000000
--- a/tests/bench_cases/zones/apb.hex
+++ b/tests/bench_cases/zones/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102004002101
 00102400000000
 0010380000006f
--- a/tests/cases/config/apb.hex
+++ b/tests/cases/config/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000a0d421
 00102400000000
 0010380000000c
--- a/tests/cases/floor/commit/apb.hex
+++ b/tests/cases/floor/commit/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000a0d101
 00102400000000
 00103800000035
--- a/tests/cases/floor/edge/apb.hex
+++ b/tests/cases/floor/edge/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 0010200050d105
 00102400002300
 0010380000006b
--- a/tests/cases/floor/max/apb.hex
+++ b/tests/cases/floor/max/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000a0de01
 00102400000000
 00103800000000
--- a/tests/cases/floor/noise/apb.hex
+++ b/tests/cases/floor/noise/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000a0d101
 00102400000000
 00103800000029
--- a/tests/cases/floor/slot_new/apb.hex
+++ b/tests/cases/floor/slot_new/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000a0d101
 00102400000000
 00103800000001
--- a/tests/cases/floor/slot_old/apb.hex
+++ b/tests/cases/floor/slot_old/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000a0d101
 00102400000000
 00103800000001
--- a/tests/cases/floor/sweep/apb.hex
+++ b/tests/cases/floor/sweep/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000a0d101
 00102400000000
 0010380000000d
--- a/tests/cases/prach/apb.hex
+++ b/tests/cases/prach/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000a0d407
 00102400002300
 00103800004c3f
--- a/tests/cases/pucch/apb.hex
+++ b/tests/cases/pucch/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000a0d401
 00102400000000
 0010380000001d
--- a/tests/cases/workload/apb.hex
+++ b/tests/cases/workload/apb.hex
@@ -1,4 +1,4 @@
-00200050524401
+00200050524402
 00102000d0a407
 00102400002300
 00103800004a54
