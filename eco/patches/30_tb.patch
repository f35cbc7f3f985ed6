--- a/tb/corinna_tb_pkg.sv
+++ b/tb/corinna_tb_pkg.sv
@@ -62,7 +62,7 @@
     localparam logic [11:0] REG_BANK_LO    = 12'h084;
     localparam logic [11:0] REG_BANK_HI    = 12'h088;
 
-    localparam logic [31:0] ID_VALUE = 32'h5052_4401;
+    localparam logic [31:0] ID_VALUE = 32'h5052_4402;
 
     localparam int STATUS_CLK_UP    = 0;
     localparam int STATUS_COPYING   = 1;
@@ -71,6 +71,12 @@
     localparam int STATUS_PENDING   = 4;
     localparam int STATUS_EPOCH     = 5;
 
+    localparam int IRQ_OVERFLOW     = 0;
+    localparam int IRQ_JOIN         = 1;
+    localparam int IRQ_COPY_DONE    = 2;
+
+    localparam logic [31:0] IRQ_BITS = 32'h0000_0007;
+
     localparam int SCAN_CHAINS      = 114;
     localparam int ACTIVATION_GAP   = 4;
 
@@ -92,7 +98,7 @@
         word = {addr[11:2], 2'b00};
         case (word)
             REG_CTRL:       return 32'h0000_0001;
-            REG_IRQ_ENABLE: return 32'h0000_0003;
+            REG_IRQ_ENABLE: return IRQ_BITS;
             REG_PRACH_CFG:  return 32'h07FF_FFF7;
             REG_PRACH_ROOT: return 32'h0000_FFFF;
             REG_PRACH_THR:  return 32'h0000_FFFF;
--- a/tb/corinna_tb.sv
+++ b/tb/corinna_tb.sv
@@ -114,6 +114,12 @@
     always @(posedge clk)     cycle     <= cycle + 1;
     always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;
 
+    // Rising edges of apb_clk up to now, worked out from the time, so that
+    // the count does not depend on the order of the processes at an edge
+    function automatic int apb_edge_now();
+        return int'($floor(($realtime - APB_PHASE_NS - APB_PERIOD_NS / 2.0) / APB_PERIOD_NS + 1.0e-4)) + 1;
+    endfunction
+
     // ------------------------------------------------------------------------
     // Input drivers
     // ------------------------------------------------------------------------
@@ -468,14 +474,17 @@
     // ========================================================================
 
     realtime apb_free_at = -1.0;
+    int      setup_edge  = 0;
 
     // An access that follows another at once starts its setup phase in the
-    // cycle after the last access phase.
+    // cycle after the last access phase. A read gives the registers as they
+    // stand after the edge that setup_edge names.
     task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               input bit at_once, output logic [31:0] rdata, output logic slverr,
                               output int waits);
         if (!at_once && $realtime != apb_free_at) @(posedge apb_clk);
         land_apb(1'b1, 1'b0, write, addr, wdata);
+        setup_edge = apb_edge_now();
         @(posedge apb_clk);
         land_apb(1'b1, 1'b1, write, addr, wdata);
         waits = 0;
@@ -491,6 +500,7 @@
         slverr = apb_slverr;
         apb_free_at = $realtime;
         land_apb(1'b0, 1'b0, 1'b0, apb_staged[43:32], apb_staged[31:0]);
+        if (write && slverr === 1'b0) note_write(addr, wdata);
     endtask
 
     task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
@@ -546,6 +556,7 @@
             if (poll >= POLL_LIMIT) fail($sformatf("COMMIT still reads %08h after %0d reads", data, poll));
         end
         track_copy();
+        track_landing();
     endtask
 
     task automatic commit();
@@ -565,6 +576,7 @@
         poll_status(32'h1 << STATUS_COPYING, 32'h0, what);
         reg_expect(REG_COMMIT, 32'h0, what);
         track_copy();
+        track_landing();
     endtask
 
     // ========================================================================
@@ -608,6 +620,69 @@
     endtask
 
     // ========================================================================
+    // Copy done and irq
+    // ========================================================================
+
+    // IRQ_STATUS bit 2 as the bench expects it. A COMMIT that ends without
+    // apb_slverr owes one set, which counts as made once COMMIT has read 0
+    // with the clk side up. apb_rst_n drops both.
+    bit         copy_owed      = 1'b0;
+    bit         copy_done_due  = 1'b0;
+    logic [2:0] irq_enable_due = 3'b000;
+
+    function automatic void note_write(input logic [11:0] addr, input logic [31:0] data);
+        logic [11:0] word;
+        word = {addr[11:2], 2'b00};
+        if (word == REG_COMMIT && data[0]) copy_owed = 1'b1;
+        if (word == REG_IRQ_STATUS && data[IRQ_COPY_DONE]) copy_done_due = 1'b0;
+        if (word == REG_IRQ_ENABLE) irq_enable_due = data[2:0];
+    endfunction
+
+    function automatic void track_landing();
+        if (copy_owed) copy_done_due = 1'b1;
+        copy_owed = 1'b0;
+    endfunction
+
+    // For runs that check bit 2 themselves
+    function automatic void copy_done_seen(input bit value);
+        copy_owed     = 1'b0;
+        copy_done_due = value;
+    endfunction
+
+    always @(apb_rst_n) begin
+        if (apb_rst_n !== 1'b1) begin
+            copy_owed      = 1'b0;
+            copy_done_due  = 1'b0;
+            irq_enable_due = 3'b000;
+        end
+    end
+
+    function automatic logic [31:0] irq_status_due(input logic [1:0] events);
+        return {29'd0, copy_done_due, events};
+    endfunction
+
+    // irq is sampled at every falling edge of apb_clk, half a cycle after
+    // the registers behind it change. irq_rise_edge is the apb_clk edge
+    // after which the last rise was seen.
+    int    irq_rises      = 0;
+    int    irq_rise_edge  = 0;
+    logic  irq_last       = 1'b0;
+    bit    irq_quiet      = 1'b0;
+    string irq_quiet_what = "";
+
+    always @(negedge apb_clk) begin
+        if (irq === 1'b1 && irq_last !== 1'b1) begin
+            irq_rises++;
+            irq_rise_edge = apb_edge_now();
+        end
+        if (irq_quiet && irq !== 1'b0) begin
+            error($sformatf("%s: irq is %b at apb_clk edge %0d", irq_quiet_what, irq, apb_edge_now()));
+            irq_quiet = 1'b0;
+        end
+        irq_last = irq;
+    end
+
+    // ========================================================================
     // Register mirror
     // ========================================================================
 
@@ -902,9 +977,11 @@
         reg_read(REG_STATUS, data);
         if (data[STATUS_JOIN] !== 1'b0 || data[STATUS_OVERFLOW] !== 1'b0)
             error($sformatf("%s: STATUS %08h shows a join error or an overflow", what, data));
-        reg_expect(REG_IRQ_STATUS, 32'h0, what);
+        reg_expect(REG_IRQ_STATUS, irq_status_due(2'b00), what);
         reg_expect(REG_DROPPED, 32'h0, what);
-        if (irq !== 1'b0) error($sformatf("%s: irq is %b", what, irq));
+        if (irq !== (copy_done_due & irq_enable_due[IRQ_COPY_DONE]))
+            error($sformatf("%s: irq is %b, IRQ_STATUS bit 2 %b and its enable %b", what, irq, copy_done_due,
+                            irq_enable_due[IRQ_COPY_DONE]));
     endtask
 
     function automatic real symbols_ns(input real symbols);
@@ -1172,7 +1249,7 @@
                 while (data < stall_live) reg_read(REG_DROPPED, data);
                 if (data !== stall_live)
                     error($sformatf("DROPPED reads %0d, expected %0d", data, stall_live));
-                reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after the first drops");
+                reg_expect(REG_IRQ_STATUS, irq_status_due(2'b01), "IRQ_STATUS after the first drops");
                 reg_read(REG_STATUS, data);
                 if (data[STATUS_OVERFLOW] !== 1'b1 || data[STATUS_JOIN] !== 1'b0)
                     error($sformatf("STATUS after the first drops reads %08h, expected overflow seen and no join error", data));
@@ -1193,16 +1270,16 @@
         if (irq !== 1'b0) error("irq is high with IRQ_ENABLE reset");
         reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after apb_rst_n");
         reg_expect(REG_DROPPED, held, "DROPPED after drops during apb_rst_n");
-        reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after drops during apb_rst_n");
+        reg_expect(REG_IRQ_STATUS, irq_status_due(2'b01), "IRQ_STATUS after drops during apb_rst_n");
 
         // enable, W1C
         reg_write(REG_IRQ_ENABLE, 32'h1);
         repeat (3) @(posedge apb_clk);
         if (irq !== 1'b1) error("irq does not rise when the overflow is enabled");
         reg_write(REG_IRQ_STATUS, 32'h0);
-        reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
+        reg_expect(REG_IRQ_STATUS, irq_status_due(2'b01), "IRQ_STATUS after writing 0");
         reg_write(REG_IRQ_STATUS, 32'h1);
-        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 1");
+        reg_expect(REG_IRQ_STATUS, irq_status_due(2'b00), "IRQ_STATUS after writing 1");
         repeat (3) @(posedge apb_clk);
         if (irq !== 1'b0) error("irq stays high after IRQ_STATUS was cleared");
 
@@ -1228,7 +1305,7 @@
         track_clk_reset();
         wait_settled("after rst_n");
         reg_expect(REG_DROPPED, held, "DROPPED after rst_n");
-        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n");
+        reg_expect(REG_IRQ_STATUS, irq_status_due(2'b00), "IRQ_STATUS after rst_n");
         reg_write(REG_DROPPED, 32'h0);
         reg_expect(REG_DROPPED, 32'h0, "DROPPED after a write");
         check_status("stall at the end");
@@ -1302,6 +1379,7 @@
         apb_free_at = $realtime;
         apb_in_access = 1'b0;
         land_apb(1'b0, 1'b0, 1'b0, apb_staged[43:32], apb_staged[31:0]);
+        if (!cut && slverr === 1'b0) note_write(addr, data);
     endtask
 
     // Sweeps a reset over every cycle from the access phase of a COMMIT or a
@@ -1573,7 +1651,7 @@
             if (a != REG_STATUS) reg_expect(12'(a), 32'h0, "register after writes to unlisted addresses");
 
         // W1C with nothing to clear
-        reg_write(REG_IRQ_ENABLE, 32'h3);
+        reg_write(REG_IRQ_ENABLE, IRQ_BITS);
         reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
         reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with no event");
         if (irq !== 1'b0) error("irq is high with no event");
@@ -1625,7 +1703,7 @@
         reg_expect(REG_PUCCH_THR, 32'h1357_9BDF, "register kept through rst_n");
 
         // apb_rst_n puts every register back
-        reg_write(REG_IRQ_ENABLE, 32'h3);
+        reg_write(REG_IRQ_ENABLE, IRQ_BITS);
         reg_write(REG_CTRL, 32'h1);
         reg_write(REG_BANK_ADDR, 32'h42);
         off_clk_edge();
@@ -1641,6 +1719,555 @@
     endtask
 
     // ========================================================================
+    // Runs: copy_done, copy_done_resets, copy_done_cut
+    // ========================================================================
+
+    localparam int APB_ONLY   = 1;
+    localparam int CLK_ONLY   = 2;
+    localparam int BOTH_SIDES = 3;
+
+    // apb_clk cycles that a check waits after a landing for a set that
+    // should not come
+    localparam int QUIET_APB = 24;
+
+    function automatic string sides_name(input int sides);
+        case (sides)
+            APB_ONLY: return "apb_rst_n";
+            CLK_ONLY: return "rst_n";
+            default:  return "both resets";
+        endcase
+    endfunction
+
+    function automatic string first_name(input int first);
+        case (first)
+            0:       return "IRQ_STATUS read";
+            1:       return "IRQ_ENABLE read";
+            2:       return "ID read";
+            default: return "IRQ_ENABLE write";
+        endcase
+    endfunction
+
+    task automatic clear_copy_done(input string what);
+        reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_COPY_DONE);
+        reg_expect(REG_IRQ_STATUS, 32'h0, what);
+        copy_done_seen(1'b0);
+    endtask
+
+    // A COMMIT, then COMMIT read back to back until it gives 0. With bit 2
+    // enabled, irq must rise exactly in the landing, so after the edge that
+    // the last read of 1 saw and no later than the edge that the first read
+    // of 0 saw.
+    task automatic commit_landing(input string what, output int commit_edge, output int landing_edge);
+        logic [31:0] data;
+        int          rises;
+        rises = irq_rises;
+        reg_write(REG_COMMIT, 32'h1);
+        commit_edge = setup_edge;
+        for (int poll = 0; ; poll++) begin
+            reg_read(REG_COMMIT, data);
+            if (data === 32'h0) break;
+            if (irq_rises != rises && irq_rise_edge <= setup_edge)
+                error($sformatf("%s: irq rose after apb_clk edge %0d, but COMMIT still read 1 after edge %0d", what,
+                                irq_rise_edge, setup_edge));
+            if (poll >= POLL_LIMIT) fail($sformatf("%s: COMMIT still reads %08h after %0d reads", what, data, poll));
+        end
+        landing_edge = irq_rise_edge;
+        if (irq_rises != rises + 1)
+            error($sformatf("%s: irq rose %0d times by the landing, expected once", what, irq_rises - rises));
+        else if (irq_rise_edge > setup_edge)
+            error($sformatf("%s: COMMIT read 0 after apb_clk edge %0d, but irq rose only after edge %0d", what,
+                            setup_edge, irq_rise_edge));
+        reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_COPY_DONE, what);
+        copy_done_seen(1'b1);
+        track_copy();
+    endtask
+
+    // A W1C write of bit 2 that clears at `delay` apb_clk edges after the
+    // end of a COMMIT. The write acts in its setup phase, so its clear takes
+    // effect at the second edge after setup_edge. A set in that same edge
+    // must win.
+    task automatic clear_across_landing(input int delay, output int clear_edge, output int landing_edge);
+        logic [31:0] data;
+        logic        slverr;
+        int          waits;
+        int          rises;
+        string       what;
+        clear_copy_done("before a clear across a landing");
+        rises = irq_rises;
+        reg_write(REG_COMMIT, 32'h1);
+        repeat (delay) @(posedge apb_clk);
+        apb_access(1'b1, REG_IRQ_STATUS, 32'h1 << IRQ_COPY_DONE, 1'b1, data, slverr, waits);
+        clear_edge = setup_edge + 2;
+        for (int poll = 0; ; poll++) begin
+            reg_read(REG_COMMIT, data);
+            if (data === 32'h0) break;
+            if (poll >= POLL_LIMIT) fail($sformatf("COMMIT still reads %08h after %0d reads", data, poll));
+        end
+        repeat (2) @(posedge apb_clk);
+        if (irq_rises != rises + 1) begin
+            landing_edge = -1;
+            reg_read(REG_IRQ_STATUS, data);
+            error($sformatf("clear %0d edges after COMMIT, at edge %0d: irq rose %0d times, expected once, 0x010 reads %08h",
+                            delay, clear_edge, irq_rises - rises, data));
+        end else begin
+            landing_edge = irq_rise_edge;
+            what = $sformatf("clear %0d edges after COMMIT, at edge %0d, landing at edge %0d", delay, clear_edge,
+                             landing_edge);
+            data = (clear_edge <= landing_edge) ? 32'h1 << IRQ_COPY_DONE : 32'h0;
+            reg_expect(REG_IRQ_STATUS, data, what);
+            if (irq !== data[IRQ_COPY_DONE]) error($sformatf("%s: irq is %b", what, irq));
+        end
+        copy_done_seen(1'b0);
+        reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_COPY_DONE);
+        track_copy();
+    endtask
+
+    task automatic run_copy_done();
+        logic [31:0] data;
+        logic [31:0] patterns [0:3];
+        int          commit_edge;
+        int          landing_edge;
+        int          clear_edge;
+        int          span;
+        int          clears_met;
+        int          clears_early;
+        int          clears_late;
+        int          rises;
+
+        watchdog_ns = 2.0e6;
+        patterns[0] = 32'hFFFF_FFFF;
+        patterns[1] = 32'hA5A5_A5A5;
+        patterns[2] = 32'h5A5A_5A5A;
+        patterns[3] = 32'h0000_0000;
+        power_up();
+
+        // ID and reset values
+        reg_expect(REG_ID, 32'h5052_4402, "ID of release 1.4");
+        reg_write(REG_ID, 32'hFFFF_FFFF);
+        reg_expect(REG_ID, ID_VALUE, "ID after a write");
+        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after power-up");
+        reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after power-up");
+        if (irq !== 1'b0) error($sformatf("irq is %b after power-up", irq));
+
+        // enable field
+        for (int p = 0; p < 4; p++) begin
+            reg_write(REG_IRQ_ENABLE, patterns[p]);
+            reg_expect(REG_IRQ_ENABLE, patterns[p] & IRQ_BITS, "IRQ_ENABLE read back");
+        end
+        reg_write(REG_IRQ_ENABLE, IRQ_BITS);
+        reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with nothing set");
+        repeat (2) @(posedge apb_clk);
+        if (irq !== 1'b0) error("irq is high with nothing set");
+
+        // set at the landing, with bit 2 alone enabled
+        reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_COPY_DONE);
+        commit_landing("COMMIT with bit 2 enabled", commit_edge, landing_edge);
+        span = landing_edge - commit_edge;
+        $display("copy_done: a COMMIT set bit 2 %0d apb_clk edges after its setup phase", span);
+        if (irq !== 1'b1) error("irq is low with bit 2 set and enabled");
+
+        // still clear while the copy is in flight
+        clear_copy_done("before a read in flight");
+        reg_write(REG_COMMIT, 32'h1);
+        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS read at once after COMMIT");
+        reg_expect(REG_COMMIT, 32'h1, "COMMIT read after IRQ_STATUS");
+        wait_commit();
+        reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_COPY_DONE, "IRQ_STATUS after the landing");
+
+        // W1C
+        reg_write(REG_IRQ_STATUS, 32'h0);
+        reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after writing 0");
+        reg_write(REG_IRQ_STATUS, 32'h3);
+        reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after writing 3");
+        reg_write(REG_IRQ_STATUS, 32'hFFFF_FFF8);
+        reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after writing 0xFFFFFFF8");
+        reg_write(REG_IRQ_STATUS, 32'h4);
+        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 4");
+        repeat (2) @(posedge apb_clk);
+        if (irq !== 1'b0) error("irq stays high after bit 2 was cleared");
+
+        // enable and irq
+        reg_write(REG_IRQ_ENABLE, 32'h3);
+        irq_quiet_what = "COMMIT with bits 1 to 0 enabled";
+        irq_quiet = 1'b1;
+        commit();
+        reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS with bit 2 not enabled");
+        repeat (2) @(posedge apb_clk);
+        irq_quiet = 1'b0;
+        for (int e = 0; e < 8; e++) begin
+            reg_write(REG_IRQ_ENABLE, e);
+            repeat (2) @(posedge apb_clk);
+            if (irq !== e[IRQ_COPY_DONE])
+                error($sformatf("irq is %b with bit 2 set and IRQ_ENABLE %0d", irq, e));
+        end
+        reg_write(REG_IRQ_STATUS, 32'h4);
+        repeat (2) @(posedge apb_clk);
+        if (irq !== 1'b0) error("irq stays high after bit 2 was cleared with its enable set");
+        copy_done_seen(1'b0);
+
+        // A clearing write swept across the landing, three times over, since
+        // the landing moves by a cycle as the clocks slide
+        reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_COPY_DONE);
+        clears_met   = 0;
+        clears_early = 0;
+        clears_late  = 0;
+        for (int pass = 0; pass < 3; pass++) begin
+            for (int delay = 0; delay <= span + 2; delay++) begin
+                clear_across_landing(delay, clear_edge, landing_edge);
+                if (landing_edge < 0) continue;
+                if (clear_edge == landing_edge) clears_met++;
+                else if (clear_edge < landing_edge) clears_early++;
+                else clears_late++;
+            end
+        end
+        $display("copy_done: clearing writes across the landing, %0d before it, %0d in its cycle, %0d after it",
+                 clears_early, clears_met, clears_late);
+        if (clears_met == 0 || clears_early == 0 || clears_late == 0)
+            error($sformatf("the clearing writes met no landing in its cycle or missed a side (%0d, %0d, %0d)",
+                            clears_early, clears_met, clears_late));
+
+        // Back-to-back COMMITs, each held until the copy before has ended.
+        // The clear after each ends before the next copy can land.
+        clear_copy_done("before back-to-back COMMITs");
+        rises = irq_rises;
+        for (int n = 0; n < 4; n++) begin
+            reg_write(REG_COMMIT, 32'h1);
+            if (n > 0) reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_COPY_DONE);
+        end
+        wait_commit();
+        repeat (2) @(posedge apb_clk);
+        reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after back-to-back COMMITs");
+        if (irq_rises - rises != 4)
+            error($sformatf("four back-to-back COMMITs raised irq %0d times", irq_rises - rises));
+        else
+            $display("copy_done: four back-to-back COMMITs raised irq four times");
+        copy_done_seen(1'b1);
+
+        reg_write(REG_IRQ_ENABLE, 32'h0);
+        check_status("copy_done at the end");
+        check_no_events("copy_done");
+    endtask
+
+    // The three registers read in the first access after a reset or the
+    // access after it. `first` picks the register read first, and 3 writes
+    // IRQ_ENABLE first, which after apb_rst_n enables every bit again.
+    task automatic read_after_reset(input int first, input logic [31:0] enable, input string what);
+        logic [11:0] addr     [0:2];
+        logic [31:0] expected [0:2];
+        logic [31:0] data;
+        logic        slverr;
+        int          waits;
+        string       when;
+        addr[0] = REG_IRQ_STATUS;
+        addr[1] = REG_IRQ_ENABLE;
+        addr[2] = REG_ID;
+        expected[0] = 32'h0;
+        expected[1] = enable;
+        expected[2] = ID_VALUE;
+        if (first == 3) begin
+            apb_access(1'b1, REG_IRQ_ENABLE, IRQ_BITS, 1'b1, data, slverr, waits);
+            if (slverr !== 1'b0) error($sformatf("%s: IRQ_ENABLE write ended with apb_slverr %b", what, slverr));
+        end
+        for (int n = 0; n < 3; n++) begin
+            if (n == 0 && first < 3) when = "in the first access";
+            else when = "right";
+            apb_access(1'b0, addr[(first + n) % 3], 32'h0, 1'b1, data, slverr, waits);
+            if (data !== expected[(first + n) % 3] || slverr !== 1'b0)
+                error($sformatf("%s: 0x%03h read %s after the reset gave %08h, apb_slverr %b, expected %08h", what,
+                                addr[(first + n) % 3], when, data, slverr, expected[(first + n) % 3]));
+        end
+    endtask
+
+    // A reset with every bit enabled before it and a landed COMMIT behind
+    // it. irq must stay low from the reset to a while after the copy that
+    // follows it has landed.
+    task automatic reset_step(input int sides, input int first);
+        string       what;
+        logic [31:0] enable;
+        what = $sformatf("%s, %s first", sides_name(sides), first_name(first));
+        commit();
+        clear_copy_done({what, ", before the reset"});
+        reg_write(REG_IRQ_ENABLE, IRQ_BITS);
+        irq_quiet_what = what;
+        irq_quiet = 1'b1;
+        off_clk_edge();
+        case (sides)
+            APB_ONLY: pulse_apb_rst_n();
+            CLK_ONLY: pulse_rst_n();
+            default:  pulse_both();
+        endcase
+        enable = (sides == CLK_ONLY || first == 3) ? IRQ_BITS : 32'h0;
+        read_after_reset(first, enable, what);
+        if (sides != CLK_ONLY) mirror_reset();
+        if (sides != APB_ONLY) track_clk_reset();
+        wait_settled(what);
+        repeat (QUIET_APB) @(posedge apb_clk);
+        reg_expect(REG_IRQ_STATUS, 32'h0, {what, ", after the copy"});
+        reg_expect(REG_IRQ_ENABLE, enable, {what, ", after the copy"});
+        reg_expect(REG_ID, ID_VALUE, {what, ", after the copy"});
+        check_status(what);
+        irq_quiet = 1'b0;
+        if (sides == APB_ONLY || first == 3) replay_config();
+    endtask
+
+    // A small configuration after apb_rst_n, so that the next COMMIT
+    // carries bits that are not 0
+    task automatic replay_config();
+        reg_write(REG_PRACH_THR, 32'h0000_1234);
+        reg_write(REG_CTRL, 32'h1);
+        mirror_write(REG_PRACH_THR, 32'h0000_1234);
+        mirror_write(REG_CTRL, 32'h1);
+    endtask
+
+    task automatic run_copy_done_resets();
+        watchdog_ns = 2.0e6;
+
+        // Both resets from power-up at their minimum, the three registers
+        // read from the first apb_clk cycle after apb_rst_n
+        rst_n     = 1'b0;
+        apb_rst_n = 1'b0;
+        fork
+            begin
+                hold_edges(RST_MIN_CLK, RST_MIN_APB);
+                rst_n = 1'b1;
+            end
+            begin
+                hold_edges(APB_RST_MIN_CLK, APB_RST_MIN_APB);
+                apb_rst_n = 1'b1;
+                read_after_reset(0, 32'h0, "power-up");
+            end
+        join
+        mirror_reset();
+        track_clk_reset();
+        wait_settled("power-up");
+        repeat (QUIET_APB) @(posedge apb_clk);
+        reg_expect(REG_IRQ_STATUS, 32'h0, "power-up, after the copy");
+        reg_expect(REG_IRQ_ENABLE, 32'h0, "power-up, after the copy");
+        reg_expect(REG_ID, ID_VALUE, "power-up, after the copy");
+        check_status("power-up");
+        replay_config();
+
+        // each reset, each register first
+        for (int s = APB_ONLY; s <= BOTH_SIDES; s++)
+            for (int first = 0; first < 4; first++)
+                reset_step(s, first);
+
+        // bit 2 stays through rst_n and apb_rst_n clears it
+        reg_write(REG_IRQ_ENABLE, IRQ_BITS);
+        commit();
+        off_clk_edge();
+        pulse_rst_n();
+        track_clk_reset();
+        wait_settled("bit 2 set before rst_n");
+        reg_expect(REG_IRQ_STATUS, 32'h4, "bit 2 set before rst_n");
+        if (irq !== 1'b1) error($sformatf("irq is %b with bit 2 kept through rst_n", irq));
+        off_clk_edge();
+        pulse_apb_rst_n();
+        read_after_reset(0, 32'h0, "bit 2 set before apb_rst_n");
+        mirror_reset();
+        wait_settled("bit 2 set before apb_rst_n");
+        reg_expect(REG_IRQ_STATUS, 32'h0, "bit 2 set before apb_rst_n, after the copy");
+        if (irq !== 1'b0) error($sformatf("irq is %b after apb_rst_n", irq));
+        replay_config();
+
+        // COMMIT while rst_n holds the clk side ends with apb_slverr and
+        // sets nothing, then or after the release
+        commit();
+        clear_copy_done("before a COMMIT during rst_n");
+        reg_write(REG_IRQ_ENABLE, IRQ_BITS);
+        irq_quiet_what = "COMMIT during rst_n";
+        irq_quiet = 1'b1;
+        off_clk_edge();
+        rst_n = 1'b0;
+        poll_status(32'h1 << STATUS_CLK_UP, 32'h0, "rst_n seen by the APB side");
+        track_clk_reset();
+        expect_refused(REG_COMMIT, 32'h1, "COMMIT during rst_n");
+        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a COMMIT during rst_n");
+        expect_refused(REG_COMMIT, 32'h1, "second COMMIT during rst_n");
+        repeat (QUIET_APB) @(posedge apb_clk);
+        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS during rst_n");
+        off_clk_edge();
+        rst_n = 1'b1;
+        wait_settled("after a COMMIT during rst_n");
+        repeat (QUIET_APB) @(posedge apb_clk);
+        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a COMMIT during rst_n and the copy");
+        check_status("after a COMMIT during rst_n");
+        irq_quiet = 1'b0;
+
+        reg_write(REG_IRQ_ENABLE, 32'h0);
+        check_no_events("copy_done_resets");
+    endtask
+
+    // Counts the sets of bit 2 from the end of a COMMIT until the copy that
+    // follows rst_n has landed and QUIET_APB cycles after. IRQ_STATUS is read
+    // every other access and bit 2 is cleared as soon as it is seen, so two
+    // landings, which lie more than ten cycles apart, cannot merge.
+    bit cut_reset_done   = 1'b0;
+    int cut_reset_edge   = 0;
+    int cut_release_edge = 0;
+
+    task automatic count_sets(input string what, output int sets);
+        logic [31:0] data;
+        int          quiet_until;
+        bit          settled;
+        sets = 0;
+        settled = 1'b0;
+        quiet_until = 0;
+        for (int poll = 0; ; poll++) begin
+            reg_read(REG_IRQ_STATUS, data);
+            if (data[IRQ_COPY_DONE] === 1'b1) begin
+                sets++;
+                reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_COPY_DONE);
+            end
+            if (!settled) begin
+                reg_read(REG_STATUS, data);
+                if (cut_reset_done && setup_edge >= cut_release_edge && data[STATUS_CLK_UP] === 1'b1 &&
+                    data[STATUS_COPYING] === 1'b0) begin
+                    settled = 1'b1;
+                    quiet_until = apb_edge_now() + QUIET_APB;
+                end
+            end else if (apb_edge_now() >= quiet_until) begin
+                break;
+            end
+            if (poll >= POLL_LIMIT) fail($sformatf("%s: no landing after %0d reads", what, poll));
+        end
+    endtask
+
+    // rst_n at its minimum from `offset` apb_clk cycles after the start of
+    // a COMMIT's setup phase, at `point` of that cycle. The landing is
+    // placed before the reset, inside it, or after it once the copy has
+    // been sent again, from the edge at which irq rose.
+    localparam int LANDED_BEFORE = 0;
+    localparam int LANDED_DURING = 1;
+    localparam int LANDED_AFTER  = 2;
+    localparam int REFUSED       = 3;
+
+    task automatic cut_step(input int offset, input real point, output int outcome);
+        logic        slverr;
+        bit          was_cut;
+        int          sets;
+        int          rises;
+        string       what;
+        what = $sformatf("rst_n %0d apb_clk cycles into a copy, at %0.1f of the cycle", offset, point);
+        clear_copy_done({what, ", before it"});
+        rises = irq_rises;
+        cut_reset_done = 1'b0;
+        @(posedge apb_clk);
+        // the COMMIT's setup phase starts after this edge, with no wait
+        apb_free_at = $realtime;
+        fork
+            begin
+                write_until_reset(REG_COMMIT, 32'h1, slverr, was_cut);
+                count_sets(what, sets);
+            end
+            begin
+                repeat (offset) @(posedge apb_clk);
+                #(APB_PERIOD_NS * point);
+                cut_reset_edge = apb_edge_now();
+                pulse_rst_n();
+                cut_release_edge = apb_edge_now();
+                cut_reset_done = 1'b1;
+            end
+        join
+        if (slverr === 1'b1) outcome = REFUSED;
+        else if (irq_rise_edge <= cut_reset_edge) outcome = LANDED_BEFORE;
+        else if (irq_rise_edge <= cut_release_edge) outcome = LANDED_DURING;
+        else outcome = LANDED_AFTER;
+        if (sets != ((outcome == REFUSED) ? 0 : 1))
+            error($sformatf("%s: bit 2 was set %0d times, expected %0d", what, sets, (outcome == REFUSED) ? 0 : 1));
+        if (irq_rises - rises != sets)
+            error($sformatf("%s: irq rose %0d times for %0d sets", what, irq_rises - rises, sets));
+        copy_done_seen(1'b0);
+        track_clk_reset();
+        track_copy();
+        check_status(what);
+    endtask
+
+    // apb_rst_n from `offset` apb_clk cycles into a copy. Whatever the
+    // COMMIT did, nothing may be set once the reset has ended.
+    task automatic cut_apb_step(input int offset, output bit was_cut);
+        logic        slverr;
+        string       what;
+        what = $sformatf("apb_rst_n %0d apb_clk cycles into a copy", offset);
+        clear_copy_done({what, ", before it"});
+        @(posedge apb_clk);
+        apb_free_at = $realtime;
+        fork
+            write_until_reset(REG_COMMIT, 32'h1, slverr, was_cut);
+            begin
+                repeat (offset) @(posedge apb_clk);
+                #(APB_PERIOD_NS * 0.31);
+                pulse_apb_rst_n();
+            end
+        join
+        read_after_reset(3, IRQ_BITS, what);
+        irq_quiet_what = what;
+        irq_quiet = 1'b1;
+        mirror_reset();
+        wait_settled(what);
+        repeat (QUIET_APB) @(posedge apb_clk);
+        reg_expect(REG_IRQ_STATUS, 32'h0, {what, ", after the copy"});
+        check_status(what);
+        irq_quiet = 1'b0;
+        reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_COPY_DONE);
+        replay_config();
+    endtask
+
+    task automatic run_copy_done_cut();
+        real points [0:1];
+        int  commit_edge;
+        int  landing_edge;
+        int  span;
+        int  steps;
+        int  outcome;
+        int  outcomes [0:3];
+        int  cut;
+        bit  was_cut;
+
+        watchdog_ns = 4.0e6;
+        points[0] = 0.3;
+        points[1] = 0.8;
+        power_up();
+        replay_config();
+        reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_COPY_DONE);
+        commit_landing("measured copy", commit_edge, landing_edge);
+        span = landing_edge - commit_edge + 4;
+        $display("copy_done_cut: the copy landed %0d apb_clk edges after the COMMIT's setup phase, %0d offsets swept",
+                 landing_edge - commit_edge, span + 1);
+
+        // rst_n at two points of every cycle from the setup phase of COMMIT
+        // to four cycles after the landing
+        steps = 0;
+        for (int n = 0; n < 4; n++) outcomes[n] = 0;
+        for (int p = 0; p < 2; p++) begin
+            for (int offset = 0; offset <= span; offset++) begin
+                cut_step(offset, points[p], outcome);
+                steps++;
+                outcomes[outcome]++;
+            end
+        end
+        $display("copy_done_cut: rst_n over %0d steps, landed %0d before the reset, %0d during it, %0d after it, %0d refused",
+                 steps, outcomes[LANDED_BEFORE], outcomes[LANDED_DURING], outcomes[LANDED_AFTER], outcomes[REFUSED]);
+        if (outcomes[LANDED_BEFORE] == 0 || outcomes[LANDED_AFTER] == 0)
+            error($sformatf("the rst_n sweep left a side uncovered: %0d landed before the reset, %0d after it",
+                            outcomes[LANDED_BEFORE], outcomes[LANDED_AFTER]));
+
+        // apb_rst_n over the same cycles
+        steps = 0;
+        cut   = 0;
+        for (int offset = 0; offset <= span; offset++) begin
+            cut_apb_step(offset, was_cut);
+            steps++;
+            if (was_cut) cut++;
+        end
+        $display("copy_done_cut: apb_rst_n over %0d steps, %0d accesses cut", steps, cut);
+
+        reg_write(REG_IRQ_ENABLE, 32'h0);
+        check_no_events("copy_done_cut");
+    endtask
+
+    // ========================================================================
     // Main
     // ========================================================================
 
@@ -1670,16 +2297,19 @@
         if (case_name != "") load_case(case_name);
 
         case (test)
-            "workload": run_traffic(1'b0);
-            "burst":    run_traffic(1'b0);
-            "prach":    run_traffic(1'b1);
-            "pucch":    run_traffic(1'b1);
-            "config":   run_config();
-            "stall":    run_stall();
-            "resets":   run_resets();
-            "pusch":    run_pusch();
-            "apb":      run_apb();
-            default:    fail({"unknown test ", test});
+            "workload":         run_traffic(1'b0);
+            "burst":            run_traffic(1'b0);
+            "prach":            run_traffic(1'b1);
+            "pucch":            run_traffic(1'b1);
+            "config":           run_config();
+            "stall":            run_stall();
+            "resets":           run_resets();
+            "pusch":            run_pusch();
+            "apb":              run_apb();
+            "copy_done":        run_copy_done();
+            "copy_done_resets": run_copy_done_resets();
+            "copy_done_cut":    run_copy_done_cut();
+            default:            fail({"unknown test ", test});
         endcase
         finish_run();
     end
