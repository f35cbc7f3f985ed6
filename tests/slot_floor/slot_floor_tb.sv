// ============================================================================
// slot_floor_tb.sv    PRACH_MIN committed across the first beat of a slot
// ============================================================================

`timescale 1ns/1ps

module slot_floor_tb;

    import corinna_tb_pkg::*;

    // ========================================================================
    // Design
    // ========================================================================

    logic         clk            = 1'b0;
    logic         rst_n          = 1'b0;
    logic         smp_valid      = 1'b0;
    logic         smp_ready;
    logic [159:0] smp_data       = '0;
    logic [3:0]   smp_symbol     = '0;
    logic [1:0]   smp_occasion   = '0;
    logic         smp_first      = 1'b0;
    logic         smp_last       = 1'b0;
    logic         pusch_in_valid = 1'b0;
    logic [511:0] pusch_in_data  = '0;
    logic         pusch_out_valid;
    logic [511:0] pusch_out_data;
    logic         rpt_valid;
    logic         rpt_ready      = 1'b1;
    logic [63:0]  rpt_data;
    logic         apb_clk        = 1'b0;
    logic         apb_rst_n      = 1'b0;
    logic         apb_sel        = 1'b0;
    logic         apb_enable     = 1'b0;
    logic         apb_write      = 1'b0;
    logic [11:0]  apb_addr       = '0;
    logic [31:0]  apb_wdata      = '0;
    logic [31:0]  apb_rdata;
    logic         apb_ready;
    logic         apb_slverr;
    logic         irq;
    logic         scan_en        = 1'b0;
    logic [SCAN_CHAINS-1:0] scan_in  = '0;
    logic [SCAN_CHAINS-1:0] scan_out;

    corinna_prd dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .smp_valid       (smp_valid),
        .smp_ready       (smp_ready),
        .smp_data        (smp_data),
        .smp_symbol      (smp_symbol),
        .smp_occasion    (smp_occasion),
        .smp_first       (smp_first),
        .smp_last        (smp_last),
        .pusch_in_valid  (pusch_in_valid),
        .pusch_in_data   (pusch_in_data),
        .pusch_out_valid (pusch_out_valid),
        .pusch_out_data  (pusch_out_data),
        .rpt_valid       (rpt_valid),
        .rpt_ready       (rpt_ready),
        .rpt_data        (rpt_data),
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_rst_n),
        .apb_sel         (apb_sel),
        .apb_enable      (apb_enable),
        .apb_write       (apb_write),
        .apb_addr        (apb_addr),
        .apb_wdata       (apb_wdata),
        .apb_rdata       (apb_rdata),
        .apb_ready       (apb_ready),
        .apb_slverr      (apb_slverr),
        .irq             (irq),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    real clk_period_ns = 0.7407;

    localparam real APB_PERIOD_NS = 10.0;
    localparam real DRIVE_SKEW_NS = 0.1;
    localparam real APB_PHASE_NS  = 3.3;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.7407;
        forever begin
            #(clk_period_ns / 2.0) clk = 1'b1;
            #(clk_period_ns / 2.0) clk = 1'b0;
        end
    end

    initial begin
        #(APB_PHASE_NS);
        forever begin
            #(APB_PERIOD_NS / 2.0) apb_clk = 1'b1;
            #(APB_PERIOD_NS / 2.0) apb_clk = 1'b0;
        end
    end

    int cycle     = 0;
    int apb_cycle = 0;

    always @(posedge clk)     cycle     <= cycle + 1;
    always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

    // ------------------------------------------------------------------------
    // Input drivers
    // ------------------------------------------------------------------------

    // Staged words land DRIVE_SKEW_NS after the edge from a process of their
    // own, as in the project's testbench.
    logic [168:0] link_staged = '0;
    logic [46:0]  apb_staged  = '0;

    task automatic land_link(input logic [168:0] word);
        link_staged = word;
        fork
            begin
                #(DRIVE_SKEW_NS);
                {smp_valid, smp_last, smp_first, smp_occasion, smp_symbol, smp_data} <= link_staged;
            end
        join_none
    endtask

    task automatic land_apb(input logic sel, input logic enable, input logic write,
                            input logic [11:0] addr, input logic [31:0] wdata);
        apb_staged = {sel, enable, write, addr, wdata};
        fork
            begin
                #(DRIVE_SKEW_NS);
                {apb_sel, apb_enable, apb_write, apb_addr, apb_wdata} <= apb_staged;
            end
        join_none
    endtask

    task automatic wait_cycles(input int count);
        int target;
        target = cycle + count;
        if (count > 400) #((count - count / 50 - 100) * clk_period_ns);
        while (cycle < target) @(posedge clk);
    endtask

    // ========================================================================
    // Verdict
    // ========================================================================

    string cases_dir   = "cases/floor";
    int    error_count = 0;
    int    error_print = 20;
    string first_error = "";

    function automatic void finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL test=slot_floor: %0d errors, first: %s", error_count, first_error);
            $fatal(1, "bench failed");
        end
    endfunction

    function automatic void error(input string message);
        error_count++;
        if (error_count == 1) first_error = message;
        if (error_count <= error_print) $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
        if (error_count >= 200) finish_run();
    endfunction

    function automatic void fail(input string message);
        error(message);
        finish_run();
    endfunction

    real watchdog_ns = 0.0;

    initial begin
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
    end

    // ========================================================================
    // Case files
    // ========================================================================

    // slot_new and slot_old hold the same beats. Their symbol 0 operations
    // set the low floor up, and the operations before symbol 4 of slot_new
    // write the high floor and commit it.
    localparam int SLOT_SYMBOLS = 12;
    localparam int SLOT_A       = 4;
    localparam int SLOT_B       = 8;
    localparam int MAX_EXPECTED = 64;

    logic [31:0]  count_mem  [0:3];
    logic [167:0] beat_mem   [0:MAX_BEATS-1];
    logic [55:0]  apb_mem    [0:MAX_OPS-1];
    logic [63:0]  expect_new [0:MAX_EXPECTED-1];
    logic [63:0]  expect_old [0:MAX_EXPECTED-1];

    int n_beats;
    int n_ops;
    int n_new;
    int n_old;
    int n_symbols;
    int sym_first [0:SLOT_SYMBOLS];
    int edge_first;
    int edge_last;
    logic [31:0] floor_low;
    logic [31:0] floor_high;

    task automatic read_counts(input string folder, output int beats, output int ops, output int reports);
        for (int i = 0; i < 4; i++) count_mem[i] = 'x;
        $readmemh({folder, "count.hex"}, count_mem);
        if ($isunknown(count_mem[0]) || $isunknown(count_mem[1]) || $isunknown(count_mem[2]))
            fail({folder, "count.hex is missing or short"});
        beats   = int'(count_mem[0]);
        ops     = int'(count_mem[1]);
        reports = int'(count_mem[2]);
    endtask

    task automatic load_cases();
        string new_folder;
        string old_folder;
        int    old_beats;
        int    old_ops;

        new_folder = {"tests/", cases_dir, "/slot_new/"};
        old_folder = {"tests/", cases_dir, "/slot_old/"};
        read_counts(new_folder, n_beats, n_ops, n_new);
        read_counts(old_folder, old_beats, old_ops, n_old);
        if (n_beats < 1 || n_beats > MAX_BEATS || n_ops < 1 || n_ops > MAX_OPS || n_new > MAX_EXPECTED ||
            n_old > MAX_EXPECTED || old_beats != n_beats)
            fail($sformatf("slot cases: %0d and %0d beats, %0d operations, %0d and %0d reports do not fit the bench",
                           n_beats, old_beats, n_ops, n_new, n_old));
        beat_mem[n_beats - 1] = 'x;
        apb_mem[n_ops - 1] = 'x;
        $readmemh({new_folder, "beats.hex"}, beat_mem);
        $readmemh({new_folder, "apb.hex"}, apb_mem);
        if (n_new > 0) begin
            expect_new[n_new - 1] = 'x;
            $readmemh({new_folder, "reports.hex"}, expect_new);
        end
        if (n_old > 0) begin
            expect_old[n_old - 1] = 'x;
            $readmemh({old_folder, "reports.hex"}, expect_old);
        end
        if ($isunknown(beat_mem[n_beats - 1]) || $isunknown(apb_mem[n_ops - 1]) ||
            (n_new > 0 && $isunknown(expect_new[n_new - 1])) || (n_old > 0 && $isunknown(expect_old[n_old - 1])))
            fail("slot cases: a file is shorter than count.hex says");

        // three slots of four symbols
        n_symbols = 0;
        for (int b = 0; b < n_beats; b++) begin
            if (!beat_mem[b][166]) continue;
            if (n_symbols >= SLOT_SYMBOLS) fail("slot cases: more than three slots of four symbols");
            sym_first[n_symbols] = b;
            n_symbols++;
        end
        sym_first[n_symbols] = n_beats;
        if (n_symbols != SLOT_SYMBOLS || sym_first[0] != 0) fail("slot cases: not three slots of four symbols");
        for (int n = 0; n < SLOT_SYMBOLS; n++)
            if (int'(beat_mem[sym_first[n]][163:160]) != n % 4)
                fail($sformatf("slot cases: symbol %0d has index %0d", n, beat_mem[sym_first[n]][163:160]));

        // the two floors and the operations that raise the floor
        edge_first = -1;
        edge_last  = -1;
        floor_low  = 'x;
        floor_high = 'x;
        for (int i = 0; i < n_ops; i++) begin
            if (int'(apb_mem[i][55:48]) == SLOT_A) begin
                if (edge_first < 0) edge_first = i;
                edge_last = i + 1;
            end else if (int'(apb_mem[i][55:48]) != 0) begin
                fail($sformatf("slot_new: operation %0d comes before symbol %0d", i, apb_mem[i][55:48]));
            end
            if (int'(apb_mem[i][47:44]) == OP_WRITE && apb_mem[i][43:32] == REG_PRACH_MIN) begin
                if (int'(apb_mem[i][55:48]) == 0) floor_low = apb_mem[i][31:0];
                else floor_high = apb_mem[i][31:0];
            end
        end
        if (edge_first < 0 || $isunknown(floor_low) || $isunknown(floor_high) ||
            int'(apb_mem[edge_last - 1][47:44]) != OP_COMMIT)
            fail("slot_new: no PRACH_MIN write of each floor, or no COMMIT before symbol 4");
        if (n_new < 1 || n_old < 1 || expect_new[n_new - 1] !== expect_old[n_old - 1])
            fail("slot cases: the two cases do not end on the same report of slot B");
        $display("slot cases: %0d beats in %0d symbols, floor %04h raised to %04h by operations %0d to %0d, %0d and %0d reports",
                 n_beats, n_symbols, floor_low, floor_high, edge_first, edge_last - 1, n_new, n_old);
    endtask

    // ========================================================================
    // Report link
    // ========================================================================

    logic [63:0] got_data [0:4095];
    int          got_count = 0;
    bit          rpt_live  = 1'b0;

    always @(posedge clk) begin
        if (rpt_live && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
            if ($isunknown(rpt_data)) error($sformatf("report %0d is unknown: %016h", got_count, rpt_data));
            if (got_count < 4096) got_data[got_count] = rpt_data;
            got_count = got_count + 1;
        end
    end

    // ========================================================================
    // APB master
    // ========================================================================

    realtime apb_free_at = -1.0;
    int      setup_cycle = 0;

    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
        int waits;
        if ($realtime != apb_free_at) @(posedge apb_clk);
        land_apb(1'b1, 1'b0, write, addr, wdata);
        setup_cycle = cycle;
        @(posedge apb_clk);
        land_apb(1'b1, 1'b1, write, addr, wdata);
        waits = 0;
        forever begin
            @(posedge apb_clk);
            if (apb_ready === 1'b1) break;
            waits++;
            if (waits > APB_WAIT_LIMIT)
                fail($sformatf("APB %s of 0x%03h not ended after %0d wait cycles", write ? "write" : "read",
                               addr, waits));
        end
        rdata = apb_rdata;
        slverr = apb_slverr;
        apb_free_at = $realtime;
        land_apb(1'b0, 1'b0, 1'b0, apb_staged[43:32], apb_staged[31:0]);
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        logic        slverr;
        apb_access(1'b1, addr, data, rdata, slverr);
        if (slverr !== 1'b0)
            error($sformatf("write of %08h to 0x%03h ended with apb_slverr %b", data, addr, slverr));
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
        logic slverr;
        apb_access(1'b0, addr, 32'h0, data, slverr);
        if (slverr !== 1'b0) error($sformatf("read of 0x%03h ended with apb_slverr %b", addr, slverr));
    endtask

    task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(addr, data);
        if (data !== value) error($sformatf("%s: 0x%03h reads %08h, expected %08h", what, addr, data, value));
    endtask

    task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input string what);
        logic [31:0] data;
        for (int poll = 0; ; poll++) begin
            reg_read(REG_STATUS, data);
            if ((data & mask) === value) break;
            if (poll >= POLL_LIMIT) fail($sformatf("%s: STATUS still %08h after %0d reads", what, data, poll));
        end
    endtask

    int commit_cycle = 0;
    bit copy_done    = 1'b0;

    // Each landed COMMIT sets IRQ_STATUS bit 2, which nothing here clears.
    task automatic commit();
        logic [31:0] data;
        reg_write(REG_COMMIT, 32'h1);
        commit_cycle = setup_cycle;
        for (int poll = 0; ; poll++) begin
            reg_read(REG_COMMIT, data);
            if (data === 32'h0) break;
            if (poll >= POLL_LIMIT) fail($sformatf("COMMIT still reads %08h after %0d reads", data, poll));
        end
        copy_done = 1'b1;
    endtask

    task automatic run_op(input int index);
        logic [11:0] addr;
        logic [31:0] data;
        addr = apb_mem[index][43:32];
        data = apb_mem[index][31:0];
        case (int'(apb_mem[index][47:44]))
            OP_WRITE:  reg_write(addr, data);
            OP_READ:   reg_expect(addr, data, $sformatf("operation %0d", index));
            OP_COMMIT: commit();
            default:   fail($sformatf("operation %0d has the unknown kind %0d", index, apb_mem[index][47:44]));
        endcase
    endtask

    // ========================================================================
    // Sample link
    // ========================================================================

    int      sym_accept [0:SLOT_SYMBOLS-1];
    realtime link_taken_at = -1.0;

    task automatic put_beat(input int b);
        land_link({1'b1, beat_mem[b]});
    endtask

    task automatic idle_link();
        land_link({3'b000, link_staged[165:0]});
    endtask

    task automatic drive_symbol(input int n);
        int b;
        b = sym_first[n];
        if ($realtime != link_taken_at) @(posedge clk);
        put_beat(b);
        forever begin
            @(posedge clk);
            if (smp_ready === 1'b1) begin
                if (b == sym_first[n]) sym_accept[n] = cycle;
                if (b == sym_first[n + 1] - 1) break;
                b++;
                put_beat(b);
            end
        end
        link_taken_at = $realtime;
    endtask

    task automatic send_symbols(input int first, input int last);
        for (int n = first; n <= last; n++) drive_symbol(n);
        idle_link();
    endtask

    // ========================================================================
    // Landing probe
    // ========================================================================

    // The cycle in which the copy lands in the pending set and the cycle of
    // the first beat of slot A, sampled on the falling edge so that both
    // name the cycle that ends at the next rising edge. Only the project's
    // builds define LANDING_PROBE, because a netlist lacks these nets.
    int probe_landed = -1;
    int probe_slot   = -1;
    bit probe_armed  = 1'b0;

`ifdef LANDING_PROBE
    always @(negedge clk) begin
        if (probe_armed) begin
            if (dut.u_config.landed === 1'b1 && probe_landed < 0) probe_landed = cycle;
            if (dut.u_config.first_beat === 1'b1 && dut.u_config.first_of_slot === 1'b1 && probe_slot < 0)
                probe_slot = cycle;
        end
    end
`endif

    // ========================================================================
    // Steps
    // ========================================================================

    // The edge operations start APB_LEAD apb_clk cycles after the step's
    // reference edge, and the first beat of slot A is offered `delay` clk
    // cycles after it, so the step's delay moves the beat across the write,
    // the COMMIT and the landing of the copy.
    localparam int APB_LEAD      = 3;
    localparam int COARSE_STEP   = 8;
    localparam int DELAY_LIMIT   = 400;
    localparam int STATUS_SETTLE = 600;
    localparam int FINE_MARGIN   = 2;

    bit trk_epoch   = 1'b0;
    int steps_done  = 0;
    int coincident  = 0;
    int last_old    = -1;
    int first_new   = DELAY_LIMIT + 1;

    function automatic string signed_text(input int value);
        return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
    endfunction

    function automatic bit reports_match(input int base, input bit raised);
        int count;
        count = got_count - base;
        if (count != (raised ? n_new : n_old)) return 1'b0;
        for (int r = 0; r < count; r++)
            if (got_data[base + r] !== (raised ? expect_new[r] : expect_old[r])) return 1'b0;
        return 1'b1;
    endfunction

    task automatic run_step(input int delay, output bit raised);
        int          base;
        int          write_cycle;
        int          beat_cycle;
        int          deadline;
        logic [31:0] status;
        string       what;

        what = $sformatf("step %0d, delay %0d", steps_done, delay);

        // the low floor, active from slot R on
        if (steps_done > 0) begin
            reg_write(REG_PRACH_MIN, floor_low);
            commit();
        end
        send_symbols(0, SLOT_A - 1);
        trk_epoch = ~trk_epoch;
        wait_cycles(50);

        if (smp_ready !== 1'b1) error($sformatf("%s: smp_ready is low before slot A", what));
        base = got_count;
        probe_landed = -1;
        probe_slot   = -1;
        probe_armed  = 1'b1;
        @(posedge apb_clk);
        fork
            begin
                repeat (APB_LEAD) @(posedge apb_clk);
                for (int i = edge_first; i < edge_last; i++) begin
                    run_op(i);
                    if (i == edge_first) write_cycle = setup_cycle;
                end
            end
            begin
                repeat (delay) @(posedge clk);
                send_symbols(SLOT_A, SLOT_B - 1);
                beat_cycle = sym_accept[SLOT_A];
            end
        join
        probe_armed = 1'b0;

        // STATUS after slot A: the high floor is active or still pending
        wait_cycles(STATUS_SETTLE);
        reg_read(REG_STATUS, status);
        send_symbols(SLOT_B, SLOT_SYMBOLS - 1);

        // Both outcomes end on the report of slot B.
        deadline = cycle + 4 * SYMBOL_CYCLES;
        while (!(got_count > base && got_data[got_count - 1] === expect_new[n_new - 1]) && cycle < deadline)
            wait_cycles(64);
        wait_cycles(2000);
        if (reports_match(base, 1'b1)) begin
            raised = 1'b1;
        end else if (reports_match(base, 1'b0)) begin
            raised = 1'b0;
        end else begin
            raised = 1'b0;
            error($sformatf("%s: %0d reports match neither the floor raised at slot A (%0d) nor at slot B (%0d)",
                            what, got_count - base, n_new, n_old));
            for (int r = base; r < got_count && r < base + 8; r++)
                $display("  report %0d: %016h (%s)", r - base, got_data[r], report_text(got_data[r]));
        end

        if (raised) trk_epoch = ~trk_epoch;
        if (status[STATUS_PENDING] !== !raised || status[STATUS_EPOCH] !== trk_epoch)
            error($sformatf("%s: STATUS after slot A reads %08h, expected pending %0d and epoch %0d", what, status,
                            !raised, trk_epoch));
        if (!raised) trk_epoch = ~trk_epoch;

`ifdef LANDING_PROBE
        if (probe_landed < 0 || probe_slot < 0)
            error($sformatf("%s: the probe saw no landing (%0d) or no slot start (%0d)", what, probe_landed,
                            probe_slot));
        else if (raised != (probe_landed < probe_slot))
            error($sformatf("%s: the copy landed in cycle %0d and slot A started in cycle %0d, but the floor was raised at slot %s",
                            what, probe_landed, probe_slot, raised ? "A" : "B"));
        if (probe_landed >= 0 && probe_landed == probe_slot) coincident++;
`endif

        $display("%s: first beat at %s cycles from the PRACH_MIN write and %s from COMMIT, %s, floor raised at slot %s",
                 what, signed_text(beat_cycle - write_cycle), signed_text(beat_cycle - commit_cycle),
                 (probe_landed >= 0 && probe_slot >= 0) ?
                     $sformatf("copy landed at %s from the slot start", signed_text(probe_landed - probe_slot)) :
                     "no probe", raised ? "A" : "B");
        if (raised && delay < first_new) first_new = delay;
        if (!raised && delay > last_old) last_old = delay;
        steps_done++;
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        bit raised;
        int new_seen;
        int switch_at;
        void'($value$plusargs("cases=%s", cases_dir));
        void'($value$plusargs("errors=%d", error_print));
        load_cases();
        watchdog_ns = 80.0 * 20000.0 * clk_period_ns + 1.0e6;

        rst_n     = 1'b0;
        apb_rst_n = 1'b0;
        repeat (100) @(posedge clk);
        repeat (10) @(posedge apb_clk);
        #0.1;
        rst_n     = 1'b1;
        apb_rst_n = 1'b1;
        poll_status(32'h1 << STATUS_CLK_UP, 32'h1 << STATUS_CLK_UP, "power-up");
        poll_status(32'h1 << STATUS_COPYING, 32'h0, "power-up");
        rpt_live = 1'b1;
        for (int i = 0; i < n_ops && int'(apb_mem[i][55:48]) == 0; i++) run_op(i);

        // coarse steps until the floor has been raised at slot A twice
        new_seen = 0;
        for (int delay = 0; new_seen < 2; delay += COARSE_STEP) begin
            if (delay > DELAY_LIMIT) fail($sformatf("the floor was never raised at slot A up to delay %0d", delay));
            run_step(delay, raised);
            if (delay == 0 && raised) fail("the first beat at delay 0 already follows the landing of the copy");
            if (raised) new_seen++;
            else if (new_seen > 0) error($sformatf("delay %0d: slot B after slot A at a shorter delay", delay));
        end

        // every cycle around the switch
        switch_at = first_new;
        for (int delay = switch_at - COARSE_STEP - FINE_MARGIN; delay <= switch_at + FINE_MARGIN; delay++)
            if (delay % COARSE_STEP != 0) run_step(delay, raised);

        // Without the probe, the copy's landing may fall one cycle either way
        // from step to step, as the two clocks slide.
        if (last_old > first_new + 1)
            error($sformatf("the floor was raised at slot A from delay %0d but at slot B up to delay %0d", first_new,
                            last_old));
`ifdef LANDING_PROBE
        if (coincident == 0) error("no step landed the copy in the cycle of the slot start");
`endif
        reg_expect(REG_IRQ_STATUS, 32'(copy_done) << IRQ_COPY_DONE, "at the end");
        reg_expect(REG_DROPPED, 32'h0, "at the end");
        $display("slot sweep: %0d steps, raised at slot A from delay %0d, at slot B up to delay %0d, %0d landings in the cycle of the slot start",
                 steps_done, first_new, last_old, coincident);
        finish_run();
    end

endmodule
