diff -ruN a/tests/reset_sweep/reset_sweep_tb.sv b/tests/reset_sweep/reset_sweep_tb.sv
--- a/tests/reset_sweep/reset_sweep_tb.sv
+++ b/tests/reset_sweep/reset_sweep_tb.sv
@@ -170,8 +170,8 @@
     // Verdict
     // ========================================================================
 
-    string case_name   = "prach";
-    string cases_dir   = "cases";
+    string case_name   = "sweep";
+    string cases_dir   = "eco_cases";
     string step_name   = "power-up";
     bit    verbose     = 1'b0;
     int    steps_done  = 0;
@@ -553,6 +553,31 @@
                             what, data, slverr));
     endtask
 
+    // A read of PRACH_MIN whose setup phase is the first apb_clk cycle after
+    // a reset, or the first after the access that the reset met where rst_n
+    // alone leaves that access running. The ID read follows at once.
+    int floor_at_once = 0;
+    int floor_late    = 0;
+
+    task automatic first_accesses(input string what, input bit apb_side);
+        logic [31:0] data;
+        logic [31:0] expected;
+        logic        slverr;
+        int          waits;
+        expected = apb_side ? 32'h0 : shadow[REG_PRACH_MIN[7:2]];
+        if (apb_in_setup || apb_in_access) begin
+            wait (!apb_in_setup && !apb_in_access);
+            floor_late++;
+        end else begin
+            floor_at_once++;
+        end
+        apb_access(1'b0, REG_PRACH_MIN, 32'h0, 1'b1, data, slverr, waits);
+        if (data !== expected || slverr !== 1'b0)
+            error($sformatf("%s: PRACH_MIN read in the first cycle after the reset gave %08h, apb_slverr %b, expected %08h",
+                            what, data, slverr, expected));
+        if (apb_side) read_id_at_once(what);
+    endtask
+
     task automatic poll_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                  input string what);
         logic [31:0] data;
@@ -1037,6 +1062,28 @@
     // 0, whose reset always falls in the setup phase of COMMIT.
     bit setup_garble = 1'b0;
 
+    // Each copy step writes the next of the two floors that give the case's
+    // reports, its own and the one below it, so that every COMMIT carries
+    // new PRACH_MIN bits. Bad input: +floor_garble writes the floor above
+    // the case's instead, which must cost a report.
+    logic [31:0] case_floor   = 32'h0;
+    bit          floor_toggle = 1'b0;
+    bit          floor_garble = 1'b0;
+
+    function automatic void find_case_floor();
+        for (int i = 0; i < n_ops && int'(apb_mem[i][55:48]) == 0; i++)
+            if (int'(apb_mem[i][47:44]) == OP_WRITE && apb_mem[i][43:32] == REG_PRACH_MIN)
+                case_floor = apb_mem[i][31:0];
+        if (case_floor < 2 || case_floor > 32'hFFFE)
+            fail($sformatf("the case's setup writes PRACH_MIN %08h, not a floor from 2 to 0xFFFE", case_floor));
+    endfunction
+
+    function automatic logic [31:0] next_floor();
+        floor_toggle = ~floor_toggle;
+        if (floor_garble) return case_floor + 32'h1;
+        return floor_toggle ? case_floor - 32'h1 : case_floor;
+    endfunction
+
     task automatic wait_offset(input bit clk_side, input int offset);
         if (clk_side) begin
             repeat (offset) @(posedge clk);
@@ -1071,6 +1118,9 @@
         case (transfer)
             COPY: begin
                 if (garbled) reg_write(REG_CTRL, 32'h0);
+                data = next_floor();
+                reg_write(REG_PRACH_MIN, data);
+                mirror_write(REG_PRACH_MIN, data);
                 addr = REG_COMMIT;
                 data = 32'h1;
             end
@@ -1110,10 +1160,9 @@
                     track_clk_reset();
                     check_limit = got_count - check_got_base;
                 end
-                if (apb_side && transfer == EVENT) read_id_at_once(step_name);
+                first_accesses(step_name, apb_side);
             end
         join
-        if (apb_side && transfer != EVENT) read_id_at_once(step_name);
 
         if (slverr === 1'b1) refused[transfer][resets]++;
         if (was_cut) cut[transfer][resets]++;
@@ -1124,6 +1173,7 @@
         if (apb_side) mirror_reset();
         wait_settled(step_name);
         check_status(step_name);
+        reg_expect(REG_PRACH_MIN, shadow[REG_PRACH_MIN[7:2]], {step_name, ", PRACH_MIN"});
         if (apb_side) begin
             check_reset_values(step_name, 1'b0);
             run_setup(1'b0);
@@ -1173,7 +1223,7 @@
                     track_clk_reset();
                     check_limit = got_count - check_got_base;
                 end
-                if (apb_side) read_id_at_once(step_name);
+                first_accesses(step_name, apb_side);
             end
         join
 
@@ -1330,6 +1380,7 @@
         tracker_skew  = $test$plusargs("tracker_skew");
         bank_garble   = $test$plusargs("bank_garble");
         setup_garble  = $test$plusargs("setup_garble");
+        floor_garble  = $test$plusargs("floor_garble");
         drop_extra    = $test$plusargs("drop_extra");
         drop_short    = $test$plusargs("drop_short");
         join_missing  = $test$plusargs("join_missing");
@@ -1348,6 +1399,7 @@
                  apb_phase_ns, clk_reset_point, apb_reset_point);
         load_case(case_name);
         find_swept_word();
+        find_case_floor();
         // Four symbols at least, so that the next traffic's slot start can
         // activate a copy again without a reset between them.
         for (int n = ACTIVATION_GAP; n <= n_symbols && prefix == 0; n++)
@@ -1360,9 +1412,10 @@
 
         check_start_state();
 
-        // Both resets from power-up at their minimum, an ID read in the first
-        // apb_clk cycle after apb_rst_n and a symbol that is no slot start in
-        // the first clk cycle after rst_n. No report may follow.
+        // Both resets from power-up at their minimum, a PRACH_MIN and an ID
+        // read from the first apb_clk cycle after apb_rst_n and a symbol that
+        // is no slot start in the first clk cycle after rst_n. No report may
+        // follow.
         step_name = "power-up";
         expect_reports(0);
         fork
@@ -1375,7 +1428,7 @@
             begin
                 hold_edges(APB_RST_MIN_CLK, APB_RST_MIN_APB);
                 apb_rst_n = 1'b1;
-                read_id_at_once(step_name);
+                first_accesses(step_name, 1'b1);
             end
         join
         mirror_reset();
@@ -1423,6 +1476,8 @@
         if (steps_done != steps) error($sformatf("%0d steps swept, %0d planned", steps_done, steps));
         $display("pusch: %0d cycles checked, %0d of them during rst_n", pusch_checked, pusch_in_reset);
         if (pusch_in_reset == 0) error("no PUSCH cycle was checked during rst_n");
+        $display("PRACH_MIN: read in the first apb_clk cycle after %0d resets, right after the access in flight after %0d",
+                 floor_at_once, floor_late);
         finish_run();
     end
 
