// ============================================================================
// reset_sweep_tb.sv    resets swept over every clock crossing transfer
// ============================================================================

`timescale 1ns/1ps

module reset_sweep_tb;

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
    int  seed          = 1;

    localparam real APB_PERIOD_NS = 10.0;
    localparam real DRIVE_SKEW_NS = 0.1;

    // The seed also sets the phase of apb_clk against clk and the point in
    // its cycle where each reset lands, so every seed meets the crossings
    // at other alignments.
    function automatic real seed_fraction(input int salt);
        logic [63:0] state;
        state = {32'(salt) * 32'h9E37_79B9, 32'(seed) * 32'h85EB_CA6B};
        repeat (8) state = next_random(state);
        return real'(state[63:32]) / 4294967296.0;
    endfunction

    real apb_phase_ns;
    real clk_reset_point;
    real apb_reset_point;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.7407;
        void'($value$plusargs("seed=%d", seed));
        apb_phase_ns    = APB_PERIOD_NS * seed_fraction(1);
        clk_reset_point = 0.15 + 0.7 * seed_fraction(2);
        apb_reset_point = 0.15 + 0.7 * seed_fraction(3);
        fork
            forever begin
                #(clk_period_ns / 2.0) clk = 1'b1;
                #(clk_period_ns / 2.0) clk = 1'b0;
            end
            begin
                #(apb_phase_ns);
                forever begin
                    #(APB_PERIOD_NS / 2.0) apb_clk = 1'b1;
                    #(APB_PERIOD_NS / 2.0) apb_clk = 1'b0;
                end
            end
        join
    end

    int cycle     = 0;
    int apb_cycle = 0;

    always @(posedge clk)     cycle     <= cycle + 1;
    always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

    // ------------------------------------------------------------------------
    // Input drivers
    // ------------------------------------------------------------------------

    // Staged words land DRIVE_SKEW_NS after the edge from a process of their
    // own. An intra-assignment delay would hold the calling task in the
    // sign-off simulator.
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

    // Long waits sleep through most of their cycles, 2% short of the count.
    task automatic wait_cycles(input int count);
        int target;
        target = cycle + count;
        if (count > 400) #((count - count / 50 - 100) * clk_period_ns);
        while (cycle < target) @(posedge clk);
    endtask

    // ========================================================================
    // Verdict
    // ========================================================================

    string case_name   = "sweep";
    string cases_dir   = "cases/floor";
    string step_name   = "power-up";
    bit    verbose     = 1'b0;
    int    steps_done  = 0;
    int    error_count = 0;
    int    error_print = 20;
    string first_error = "";

    function automatic void finish_run();
        if (error_count == 0) begin
            $display("RESET SWEEP PASS: %0d steps, seed %0d", steps_done, seed);
            $finish;
        end else begin
            $display("RESET SWEEP FAIL: %0d errors in %0d steps, seed %0d, first: %s", error_count, steps_done,
                     seed, first_error);
            $fatal(1, "reset sweep failed");
        end
    endfunction

    function automatic void error(input string message);
        string text;
        text = $sformatf("[%s] %s", step_name, message);
        error_count++;
        if (error_count == 1) first_error = text;
        if (error_count <= error_print)
            $display("ERROR at %0.3f ns, cycle %0d, apb_clk cycle %0d: %s", $realtime, cycle, apb_cycle, text);
        if (error_count >= 2000) finish_run();
    endfunction

    function automatic void fail(input string message);
        error(message);
        finish_run();
    endfunction

    // Deadline in ns, moved on as the run learns its length
    real watchdog_at = 4.0e6;

    initial begin
        forever begin
            #10000.0;
            if ($realtime > watchdog_at) fail($sformatf("watchdog: no verdict by %0.0f ns", watchdog_at));
        end
    end

    // ========================================================================
    // Case files
    // ========================================================================

    logic [31:0]  count_mem  [0:3];
    logic [167:0] beat_mem   [0:MAX_BEATS-1];
    logic [55:0]  apb_mem    [0:MAX_OPS-1];
    logic [63:0]  report_mem [0:MAX_REPORTS-1];

    int n_beats;
    int n_ops;
    int n_reports;
    int n_symbols;
    int sym_first  [0:MAX_SYMBOLS];
    int report_sym [0:MAX_REPORTS-1];

    function automatic int symbol_index(input int n);
        return int'(beat_mem[sym_first[n]][163:160]);
    endfunction

    task automatic load_case(input string name);
        string folder;
        int    position;

        folder = {"tests/", cases_dir, "/", name, "/"};
        for (int i = 0; i < 4; i++) count_mem[i] = 'x;
        $readmemh({folder, "count.hex"}, count_mem);
        if ($isunknown(count_mem[0]) || $isunknown(count_mem[1]) || $isunknown(count_mem[2]))
            fail({"case ", name, ": count.hex is missing or short"});
        n_beats   = int'(count_mem[0]);
        n_ops     = int'(count_mem[1]);
        n_reports = int'(count_mem[2]);
        if (n_beats < 1 || n_beats > MAX_BEATS || n_ops > MAX_OPS || n_reports > MAX_REPORTS)
            fail($sformatf("case %s: %0d beats, %0d operations, %0d reports do not fit the bench",
                           name, n_beats, n_ops, n_reports));
        beat_mem[n_beats - 1] = 'x;
        $readmemh({folder, "beats.hex"}, beat_mem);
        if (n_ops > 0) begin
            apb_mem[n_ops - 1] = 'x;
            $readmemh({folder, "apb.hex"}, apb_mem);
        end
        if (n_reports > 0) begin
            report_mem[n_reports - 1] = 'x;
            $readmemh({folder, "reports.hex"}, report_mem);
        end
        if ($isunknown(beat_mem[n_beats - 1]) || (n_ops > 0 && $isunknown(apb_mem[n_ops - 1])) ||
            (n_reports > 0 && $isunknown(report_mem[n_reports - 1])))
            fail({"case ", name, ": a file is shorter than count.hex says"});

        n_symbols = 0;
        for (int b = 0; b < n_beats; b++) begin
            if (beat_mem[b][166]) begin
                if (n_symbols >= MAX_SYMBOLS) fail({"case ", name, ": too many symbols"});
                sym_first[n_symbols] = b;
                n_symbols++;
            end
        end
        if (n_symbols == 0 || sym_first[0] != 0 || symbol_index(0) != 0)
            fail({"case ", name, ": the beats do not begin with symbol 0 of a slot"});
        sym_first[n_symbols] = n_beats;

        // Each report belongs to the first symbol at or after the previous
        // report's whose index in the slot is the report's last symbol.
        position = 0;
        for (int r = 0; r < n_reports; r++) begin
            while (position < n_symbols && symbol_index(position) != int'(report_mem[r][59:56]))
                position++;
            if (position >= n_symbols)
                fail($sformatf("case %s: report %0d names symbol %0d, which the beats do not reach",
                               name, r, report_mem[r][59:56]));
            report_sym[r] = position;
        end

        $display("case %s: %0d beats in %0d symbols, %0d operations, %0d reports",
                 name, n_beats, n_symbols, n_ops, n_reports);
    endtask

    function automatic int reports_before(input int n);
        int count = 0;
        for (int r = 0; r < n_reports; r++)
            if (report_sym[r] < n) count++;
        return count;
    endfunction

    // ========================================================================
    // Start state
    // ========================================================================

    // The sweep is meant to start from a random state. A run whose SRAM
    // models or crossing data registers start unknown, all zero or all alike
    // was not randomized, and fails unless +x_start allows an unknown start.
    bit x_start = 1'b0;

    task automatic check_start_state();
        #0.1;
        $display("start state: %0d SRAM models, %0d words sampled, %0d unknown, %0d zero, %0d unlike the first",
                 start_state_pkg::macros, start_state_pkg::words, start_state_pkg::unknown,
                 start_state_pkg::zero, start_state_pkg::differ);
        if (start_state_pkg::macros != 40)
            fail($sformatf("start state: %0d SRAM models probed, 40 expected", start_state_pkg::macros));
        if (x_start) return;
        if (start_state_pkg::unknown != 0 || start_state_pkg::zero == start_state_pkg::words ||
            start_state_pkg::differ == 0)
            fail("start state: the SRAM models are not random");
        if ($isunknown(dut.image) || $isunknown(dut.pending) || dut.image == '0 || dut.pending == '0)
            fail("start state: the committed image or the pending set is not random");
    endtask

    // ========================================================================
    // Reset monitors
    // ========================================================================

    int rst_low_edges     = 0;
    int apb_rst_low_edges = 0;
    bit clk_reset_acted   = 1'b0;
    bit apb_reset_acted   = 1'b0;

    // Set once a clk reset has acted, cleared when traffic starts
    bit reports_quiet = 1'b0;

    always @(posedge clk) begin
        rst_low_edges <= (rst_n === 1'b1) ? 0 : rst_low_edges + 1;
        if (rst_low_edges >= CLK_RESET_GRACE) begin
            clk_reset_acted <= 1'b1;
            reports_quiet = 1'b1;
            if (smp_ready !== 1'b0)
                error($sformatf("smp_ready is %b after %0d cycles of rst_n", smp_ready, rst_low_edges));
            if (rpt_valid !== 1'b0)
                error($sformatf("rpt_valid is %b after %0d cycles of rst_n", rpt_valid, rst_low_edges));
        end else if (clk_reset_acted && rst_n === 1'b1) begin
            if (smp_ready !== 1'b0 && smp_ready !== 1'b1) error("smp_ready is unknown");
            if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) error("rpt_valid is unknown");
        end
    end

    always @(posedge apb_clk) begin
        apb_rst_low_edges <= (apb_rst_n === 1'b1) ? 0 : apb_rst_low_edges + 1;
        if (apb_rst_low_edges >= APB_RESET_GRACE) begin
            apb_reset_acted <= 1'b1;
            if (apb_ready !== 1'b0)
                error($sformatf("apb_ready is %b after %0d cycles of apb_rst_n", apb_ready, apb_rst_low_edges));
        end else if (apb_reset_acted && apb_rst_n === 1'b1) begin
            if (irq !== 1'b0 && irq !== 1'b1) error("irq is unknown");
            if (apb_sel && apb_enable && apb_ready !== 1'b0 && apb_ready !== 1'b1) error("apb_ready is unknown");
        end
    end

    // ========================================================================
    // PUSCH bus
    // ========================================================================

    logic [63:0]  pusch_random = 64'h0;
    logic [512:0] pusch_history [0:7];
    logic [512:0] pusch_expected;
    logic [511:0] pusch_next;
    int           pusch_checked = 0;
    int           pusch_in_reset = 0;

    always @(posedge clk) begin
        pusch_history[cycle % 8] = {pusch_in_valid, pusch_in_data};
        if (cycle >= 4) begin
            pusch_expected = pusch_history[(cycle - 4) % 8];
            pusch_checked++;
            if (rst_n !== 1'b1) pusch_in_reset++;
            if ({pusch_out_valid, pusch_out_data} !== pusch_expected)
                error($sformatf("PUSCH cycle %0d: out valid %b data[63:0] %016h, expected valid %b data[63:0] %016h",
                                cycle, pusch_out_valid, pusch_out_data[63:0], pusch_expected[512],
                                pusch_expected[63:0]));
        end
        for (int word = 0; word < 8; word++) begin
            pusch_random = next_random(pusch_random);
            pusch_next[64 * word +: 64] = pusch_random;
        end
        pusch_random = next_random(pusch_random);
        pusch_in_data  <= pusch_next;
        pusch_in_valid <= pusch_random[17];
    end

    // ========================================================================
    // Report link
    // ========================================================================

    int got_count      = 0;
    bit rpt_check      = 1'b0;
    int check_got_base = 0;
    int check_limit    = 0;

    always @(posedge clk) begin
        if (clk_reset_acted && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
            if ($isunknown(rpt_data)) error($sformatf("report %0d is unknown: %016h", got_count, rpt_data));
            if (reports_quiet)
                error($sformatf("report %016h (%s) after rst_n before any traffic", rpt_data, report_text(rpt_data)));
            if (rpt_check) begin
                if (got_count - check_got_base >= check_limit)
                    error($sformatf("report %0d is past the %0d expected: %016h (%s)",
                                    got_count - check_got_base, check_limit, rpt_data, report_text(rpt_data)));
                else if (rpt_data !== report_mem[got_count - check_got_base])
                    error($sformatf("report %0d mismatch: got %016h (%s), expected %016h (%s)",
                                    got_count - check_got_base, rpt_data, report_text(rpt_data),
                                    report_mem[got_count - check_got_base],
                                    report_text(report_mem[got_count - check_got_base])));
            end
            if (verbose) $display("report %0d at cycle %0d: %016h (%s)", got_count, cycle, rpt_data, report_text(rpt_data));
            got_count = got_count + 1;
        end
    end

    function automatic void expect_reports(input int count);
        check_got_base = got_count;
        check_limit    = count;
        rpt_check      = 1'b1;
    endfunction

    // Waits for the window's reports, then a while longer for any extra one.
    task automatic drain_reports(input string what);
        int deadline;
        deadline = cycle + 3 * SYMBOL_CYCLES;
        while (got_count - check_got_base < check_limit && cycle < deadline) wait_cycles(64);
        wait_cycles(1500);
        if (got_count - check_got_base != check_limit)
            error($sformatf("%s: %0d reports received, %0d expected", what, got_count - check_got_base, check_limit));
        else if (verbose)
            $display("%s: %0d reports as expected", what, check_limit);
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    realtime apb_free_at      = -1.0;
    bit      apb_in_setup     = 1'b0;
    bit      apb_in_access    = 1'b0;
    int      setup_apb_cycle  = 0;
    int      access_apb_cycle = 0;

    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input bit at_once, output logic [31:0] rdata, output logic slverr,
                              output int waits);
        if (!at_once && $realtime != apb_free_at) @(posedge apb_clk);
        land_apb(1'b1, 1'b0, write, addr, wdata);
        setup_apb_cycle = apb_cycle;
        @(posedge apb_clk);
        land_apb(1'b1, 1'b1, write, addr, wdata);
        access_apb_cycle = apb_cycle;
        apb_in_access = 1'b1;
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
        apb_in_access = 1'b0;
        land_apb(1'b0, 1'b0, 1'b0, apb_staged[43:32], apb_staged[31:0]);
        if (write && slverr === 1'b0) note_commit(addr, wdata);
    endtask

    // An access that apb_rst_n cuts is given up at the first edge of the
    // reset, also where that edge ends the setup phase. The access phase is
    // then never driven.
    task automatic write_until_reset(input logic [11:0] addr, input logic [31:0] data,
                                     output logic slverr, output bit cut);
        int waits;
        cut = 1'b0;
        slverr = 1'b0;
        if ($realtime != apb_free_at) @(posedge apb_clk);
        land_apb(1'b1, 1'b0, 1'b1, addr, data);
        setup_apb_cycle = apb_cycle;
        apb_in_setup = 1'b1;
        @(posedge apb_clk);
        apb_in_setup = 1'b0;
        if (apb_rst_n !== 1'b1) begin
            cut = 1'b1;
            apb_free_at = $realtime;
            land_apb(1'b0, 1'b0, 1'b0, addr, data);
            return;
        end
        land_apb(1'b1, 1'b1, 1'b1, addr, data);
        access_apb_cycle = apb_cycle;
        apb_in_access = 1'b1;
        waits = 0;
        forever begin
            @(posedge apb_clk);
            if (apb_rst_n !== 1'b1) begin
                cut = 1'b1;
                break;
            end
            if (apb_ready === 1'b1) begin
                slverr = apb_slverr;
                break;
            end
            waits++;
            if (waits > APB_WAIT_LIMIT) fail($sformatf("write to 0x%03h not ended after %0d wait cycles", addr, waits));
        end
        apb_free_at = $realtime;
        apb_in_access = 1'b0;
        land_apb(1'b0, 1'b0, 1'b0, apb_staged[43:32], apb_staged[31:0]);
        if (!cut && slverr === 1'b0) note_commit(addr, data);
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        logic        slverr;
        int          waits;
        apb_access(1'b1, addr, data, 1'b0, rdata, slverr, waits);
        if (slverr !== 1'b0)
            error($sformatf("write of %08h to 0x%03h ended with apb_slverr %b", data, addr, slverr));
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
        logic slverr;
        int   waits;
        apb_access(1'b0, addr, 32'h0, 1'b0, data, slverr, waits);
        if (slverr !== 1'b0)
            error($sformatf("read of 0x%03h ended with apb_slverr %b", addr, slverr));
    endtask

    task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(addr, data);
        if (data !== value)
            error($sformatf("%s: 0x%03h reads %08h, expected %08h", what, addr, data, value));
    endtask

    // A read whose setup phase is the first apb_clk cycle after apb_rst_n
    task automatic read_id_at_once(input string what);
        logic [31:0] data;
        logic        slverr;
        int          waits;
        apb_access(1'b0, REG_ID, 32'h0, 1'b1, data, slverr, waits);
        if (data !== ID_VALUE || slverr !== 1'b0)
            error($sformatf("%s: ID read in the first cycle after apb_rst_n gave %08h, apb_slverr %b",
                            what, data, slverr));
    endtask

    // A read of PRACH_MIN whose setup phase is the first apb_clk cycle after
    // a reset, or the first after the access that the reset met where rst_n
    // alone leaves that access running. The ID read follows at once.
    int floor_at_once = 0;
    int floor_late    = 0;

    task automatic first_accesses(input string what, input bit apb_side);
        logic [31:0] data;
        logic [31:0] expected;
        logic        slverr;
        int          waits;
        expected = apb_side ? 32'h0 : shadow[REG_PRACH_MIN[7:2]];
        if (apb_in_setup || apb_in_access) begin
            wait (!apb_in_setup && !apb_in_access);
            floor_late++;
        end else begin
            floor_at_once++;
        end
        apb_access(1'b0, REG_PRACH_MIN, 32'h0, 1'b1, data, slverr, waits);
        if (data !== expected || slverr !== 1'b0)
            error($sformatf("%s: PRACH_MIN read in the first cycle after the reset gave %08h, apb_slverr %b, expected %08h",
                            what, data, slverr, expected));
        if (apb_side) read_id_at_once(what);
    endtask

    task automatic poll_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
        logic [31:0] data;
        for (int poll = 0; ; poll++) begin
            reg_read(addr, data);
            if ((data & mask) === value) break;
            if (poll >= POLL_LIMIT)
                fail($sformatf("%s: 0x%03h still %08h after %0d reads", what, addr, data, poll));
        end
    endtask

    task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input string what);
        logic [31:0] data;
        for (int poll = 0; ; poll++) begin
            reg_read(REG_STATUS, data);
            if ((data & mask) === value) break;
            if (poll >= POLL_LIMIT)
                fail($sformatf("%s: STATUS still %08h after %0d reads", what, data, poll));
        end
    endtask

    task automatic wait_commit();
        logic [31:0] data;
        for (int poll = 0; ; poll++) begin
            reg_read(REG_COMMIT, data);
            if (data === 32'h0) break;
            if (poll >= POLL_LIMIT) fail($sformatf("COMMIT still reads %08h after %0d reads", data, poll));
        end
        track_copy();
        track_landing();
    endtask

    task automatic commit();
        reg_write(REG_COMMIT, 32'h1);
        wait_commit();
    endtask

    // The clk side out of reset and the copy that follows every reset ended
    task automatic wait_settled(input string what);
        logic [31:0] data;
        poll_status(32'h1 << STATUS_CLK_UP, 32'h1 << STATUS_CLK_UP, {what, ", clk side out of reset"});
        for (int poll = 0; poll < 8; poll++) begin
            reg_read(REG_STATUS, data);
            if (data[STATUS_COPYING] === 1'b1) break;
        end
        poll_status(32'h1 << STATUS_COPYING, 32'h0, {what, ", copy after the reset"});
        reg_expect(REG_COMMIT, 32'h0, what);
        track_copy();
        track_landing();
    endtask

    // ========================================================================
    // Configuration tracker
    // ========================================================================

    // The pending flag and epoch that STATUS must show, kept from the copies
    // that land and the symbol-0 beats that the link takes.
    bit trk_pending = 1'b0;
    bit trk_epoch   = 1'b0;
    int trk_since   = -1;

    // Bad input: +tracker_skew inverts the expected epoch
    bit tracker_skew = 1'b0;

    function automatic void track_clk_reset();
        trk_pending = 1'b0;
        trk_epoch   = 1'b0;
        trk_since   = -1;
    endfunction

    function automatic void track_copy();
        trk_pending = 1'b1;
    endfunction

    function automatic void track_first_beat(input int index);
        if (trk_since >= 0) trk_since++;
        if (index == 0 && trk_pending && (trk_since < 0 || trk_since >= ACTIVATION_GAP)) begin
            trk_pending = 1'b0;
            trk_epoch   = ~trk_epoch;
            trk_since   = 0;
        end
    endfunction

    function automatic bit will_activate();
        return trk_pending && (trk_since < 0 || trk_since + 1 >= ACTIVATION_GAP);
    endfunction

    // The events that the APB side holds: IRQ_STATUS, and the sticky flags
    // of STATUS, which only apb_rst_n clears
    logic [2:0] trk_irq_status    = 3'b000;
    bit         trk_seen_join     = 1'b0;
    bit         trk_seen_overflow = 1'b0;

    // A COMMIT that ends without apb_slverr owes copy_done, which the next
    // landing that the checks see sets. The copies that follow a reset owe
    // nothing.
    bit trk_copy_owed = 1'b0;

    function automatic void note_commit(input logic [11:0] addr, input logic [31:0] data);
        if ({addr[11:2], 2'b00} == REG_COMMIT && data[0]) trk_copy_owed = 1'b1;
    endfunction

    function automatic void track_landing();
        if (trk_copy_owed) trk_irq_status[IRQ_COPY_DONE] = 1'b1;
        trk_copy_owed = 1'b0;
    endfunction

    function automatic void track_events(input int drops, input int joins);
        trk_irq_status    = trk_irq_status | {1'b0, joins > 0, drops > 0};
        trk_seen_overflow = trk_seen_overflow | (drops > 0);
        trk_seen_join     = trk_seen_join | (joins > 0);
    endfunction

    task automatic check_status(input string what);
        logic [31:0] data;
        logic [31:0] expected;
        logic        irq_expected;
        expected = (32'h1 << STATUS_CLK_UP) | (32'(trk_seen_join) << STATUS_JOIN) |
                   (32'(trk_seen_overflow) << STATUS_OVERFLOW) | (32'(trk_pending) << STATUS_PENDING) |
                   (32'(trk_epoch ^ tracker_skew) << STATUS_EPOCH);
        irq_expected = |(trk_irq_status & mirror_irq_enable());
        reg_read(REG_STATUS, data);
        if (data !== expected)
            error($sformatf("%s: STATUS reads %08h, expected %08h", what, data, expected));
        if (irq !== irq_expected) error($sformatf("%s: irq is %b, expected %b", what, irq, irq_expected));
    endtask

    // ========================================================================
    // Register mirror and case operations
    // ========================================================================

    logic [31:0] shadow [0:63];

    function automatic void mirror_reset();
        for (int i = 0; i < 64; i++) shadow[i] = 32'h0;
        trk_irq_status    = 3'b000;
        trk_seen_join     = 1'b0;
        trk_seen_overflow = 1'b0;
        trk_copy_owed     = 1'b0;
    endfunction

    function automatic logic [2:0] mirror_irq_enable();
        return shadow[REG_IRQ_ENABLE[7:2]][2:0];
    endfunction

    function automatic void mirror_write(input logic [11:0] addr, input logic [31:0] data);
        logic [11:0] word;
        word = {addr[11:2], 2'b00};
        if (word == REG_BANK_HI)
            shadow[REG_BANK_ADDR[7:2]] = {24'h0, shadow[REG_BANK_ADDR[7:2]][7:0] + 8'd1};
        else if (word < 12'h100 && field_mask(word) != 32'h0)
            shadow[word[7:2]] = data & field_mask(word);
    endfunction

    // The swept BANK_HI writes a word of root 0 again with its own value, so
    // either outcome leaves the bank as it was, and a word written wrongly or
    // at another address changes the traffic's reports.
    logic [63:0] bank_value [0:255];

    // Bad input: +bank_garble writes the complement instead
    bit          bank_garble = 1'b0;
    bit          bank_known [0:255];
    int          swept_word = -1;

    function automatic void find_swept_word();
        logic [7:0]  bank_addr;
        logic [31:0] bank_lo;
        logic [11:0] addr;
        logic [31:0] data;
        bank_addr = 8'h0;
        bank_lo   = 32'h0;
        for (int w = 0; w < 256; w++) bank_known[w] = 1'b0;
        for (int i = 0; i < n_ops && int'(apb_mem[i][55:48]) == 0; i++) begin
            if (int'(apb_mem[i][47:44]) != OP_WRITE) continue;
            addr = apb_mem[i][43:32];
            data = apb_mem[i][31:0];
            if (addr == REG_BANK_ADDR) bank_addr = data[7:0];
            if (addr == REG_BANK_LO) bank_lo = data;
            if (addr == REG_BANK_HI) begin
                bank_value[bank_addr] = {data, bank_lo};
                bank_known[bank_addr] = 1'b1;
                bank_addr++;
            end
            if (addr == REG_PRACH_ROOT) swept_word = int'(8'(data[7:0] + 8'd17));
        end
        if (swept_word < 0 || !bank_known[swept_word])
            fail("the case's setup loads no root 0 word for the bank sweep");
    endfunction

    task automatic run_op(input int index);
        int          kind;
        logic [11:0] addr;
        logic [31:0] data;
        kind = int'(apb_mem[index][47:44]);
        addr = apb_mem[index][43:32];
        data = apb_mem[index][31:0];
        case (kind)
            OP_WRITE: begin
                reg_write(addr, data);
                mirror_write(addr, data);
            end
            OP_READ:   reg_expect(addr, data, $sformatf("operation %0d", index));
            OP_COMMIT: commit();
            default:   fail($sformatf("operation %0d has the unknown kind %0d", index, kind));
        endcase
    endtask

    // The operations of symbol 0, with or without the bank writes
    task automatic run_setup(input bit with_bank);
        logic [11:0] addr;
        for (int i = 0; i < n_ops && int'(apb_mem[i][55:48]) == 0; i++) begin
            addr = apb_mem[i][43:32];
            if (with_bank || (addr != REG_BANK_ADDR && addr != REG_BANK_LO && addr != REG_BANK_HI))
                run_op(i);
        end
    endtask

    // The event registers are left out after a reset that an event step
    // meets, because increments held on the clk side may land after it.
    task automatic check_reset_values(input string what, input bit events_after);
        for (int a = 12'h000; a < 12'h100; a += 4)
            if (is_listed(12'(a)) && a != REG_STATUS &&
                !(events_after && (a == REG_IRQ_STATUS || a == REG_DROPPED)))
                reg_expect(12'(a), (a == REG_ID) ? ID_VALUE : 32'h0, {what, ", reset value"});
    endtask

    // ========================================================================
    // Sample link
    // ========================================================================

    bit      slot_beat_seen  = 1'b0;
    int      slot_beat_cycle = 0;
    realtime link_taken_at   = -1.0;

    task automatic put_beat(input int b);
        land_link({1'b1, beat_mem[b]});
    endtask

    task automatic idle_link();
        land_link({3'b000, link_staged[165:0]});
    endtask

    // Offers the beats of symbol n and returns at the edge that takes the last.
    task automatic drive_symbol(input int n);
        int b;
        b = sym_first[n];
        if ($realtime != link_taken_at) @(posedge clk);
        put_beat(b);
        forever begin
            @(posedge clk);
            if (smp_ready === 1'b1) begin
                if (beat_mem[b][166]) begin
                    track_first_beat(int'(beat_mem[b][163:160]));
                    if (beat_mem[b][163:160] == 4'd0) begin
                        slot_beat_seen  = 1'b1;
                        slot_beat_cycle = cycle;
                    end
                end
                if (b == sym_first[n + 1] - 1) break;
                b++;
                put_beat(b);
            end
        end
        link_taken_at = $realtime;
    endtask

    // The traffic: the first symbols of the case, back to back
    int prefix         = 0;
    int prefix_reports = 0;

    task automatic send_prefix();
        reports_quiet = 1'b0;
        for (int n = 0; n < prefix; n++) drive_symbol(n);
        idle_link();
    endtask

    task automatic check_traffic(input string what);
        if (!will_activate())
            fail($sformatf("%s: the tracker has no copy for the traffic to activate (pending %0d, %0d since)",
                           what, trk_pending, trk_since));
        expect_reports(prefix_reports);
        slot_beat_seen = 1'b0;
        send_prefix();
        drain_reports(what);
    endtask

    // ========================================================================
    // Event increments
    // ========================================================================

    // Each event handshake that the APB side acts on is counted at the edge
    // where it acts. The kept counts start again at the release of
    // apb_rst_n, because the reset clears whatever was taken before it.
    int taken_drops = 0;
    int taken_joins = 0;
    int kept_drops  = 0;
    int kept_joins  = 0;

    always @(posedge apb_clk) begin
        if (dut.u_apb.event_taken === 1'b1 && dut.apb_rst === 1'b0) begin
            taken_drops += int'(dut.u_apb.event_kept[15:0]);
            taken_joins += int'(dut.u_apb.event_kept[16]);
            kept_drops  += int'(dut.u_apb.event_kept[15:0]);
            kept_joins  += int'(dut.u_apb.event_kept[16]);
        end
    end

    function automatic void clear_event_counts();
        taken_drops = 0;
        taken_joins = 0;
        kept_drops  = 0;
        kept_joins  = 0;
    endfunction

    // The report queue's drop and the join's error are forced high for one
    // clk cycle an increment, because the ports can neither fill the queue
    // nor make the partitions disagree within a step. Each is forced low
    // before it is released, so that no forced 1 stays behind in a
    // register until its next assignment.
    bit event_sampled = 1'b0;
    int event_cycle   = 0;

    task automatic inject_events(input int drops, input int joins);
        int edges;
        edges = (drops > joins) ? drops : joins;
        if (edges < 1) edges = 1;
        @(posedge clk);
        #(DRIVE_SKEW_NS);
        if (drops > 0) force dut.report_drop = 1'b1;
        if (joins > 0) force dut.join_error = 1'b1;
        for (int edge_index = 1; edge_index <= edges; edge_index++) begin
            @(posedge clk);
            if (edge_index == 1) begin
                event_sampled = 1'b1;
                event_cycle   = cycle;
            end
            #(DRIVE_SKEW_NS);
            if (edge_index == drops) begin
                force dut.report_drop = 1'b0;
                release dut.report_drop;
            end
            if (edge_index == joins) begin
                force dut.join_error = 1'b0;
                release dut.join_error;
            end
        end
    endtask

    // Both sides of the event handshake low for four apb_clk edges
    task automatic wait_events_idle(input string what);
        int quiet;
        quiet = 0;
        for (int edges = 0; quiet < 4; edges++) begin
            @(posedge apb_clk);
            quiet = (dut.event_req === 1'b0 && dut.event_ack === 1'b0) ? quiet + 1 : 0;
            if (edges >= POLL_LIMIT) fail($sformatf("%s: the event handshake is still busy after %0d apb_clk cycles",
                                                    what, edges));
        end
    endtask

    // Bad inputs: +drop_extra injects one drop more than the checks count,
    // +drop_short one fewer and +join_missing no join error. After the reset
    // +dropped_clear writes DROPPED, +irq_clear clears IRQ_STATUS and
    // +irq_mask clears IRQ_ENABLE, none of them known to the checks.
    bit drop_extra    = 1'b0;
    bit drop_short    = 1'b0;
    bit join_missing  = 1'b0;
    bit dropped_clear = 1'b0;
    bit irq_clear     = 1'b0;
    bit irq_mask      = 1'b0;

    task automatic clear_events();
        if (mirror_irq_enable() != IRQ_BITS[2:0]) begin
            reg_write(REG_IRQ_ENABLE, IRQ_BITS);
            mirror_write(REG_IRQ_ENABLE, IRQ_BITS);
        end
        reg_write(REG_IRQ_STATUS, IRQ_BITS);
        reg_write(REG_DROPPED, 32'h0);
        trk_irq_status = 3'b000;
        wait_events_idle(step_name);
        clear_event_counts();
    endtask

    // Without rst_n every increment must be taken exactly once. rst_n may
    // lose those not yet taken, and nothing may be taken twice.
    task automatic check_events(input string what, input int drops, input int joins, input bit clk_side);
        logic [31:0] data;
        reg_read(REG_DROPPED, data);
        if (data !== 32'(kept_drops))
            error($sformatf("%s: DROPPED reads %08h, expected %08h", what, data, 32'(kept_drops)));
        track_events(kept_drops, kept_joins);
        reg_read(REG_IRQ_STATUS, data);
        if (data !== {29'd0, trk_irq_status})
            error($sformatf("%s: IRQ_STATUS reads %08h, expected %08h", what, data, {29'd0, trk_irq_status}));
        if (taken_drops > drops)
            error($sformatf("%s: %0d drops taken, more than the %0d injected", what, taken_drops, drops));
        else if (!clk_side && taken_drops != drops)
            error($sformatf("%s: %0d drops taken of %0d injected, with no rst_n to lose any", what, taken_drops,
                            drops));
        if (taken_joins > joins)
            error($sformatf("%s: %0d join errors taken, more than the %0d injected", what, taken_joins, joins));
        else if (!clk_side && taken_joins != joins)
            error($sformatf("%s: %0d join errors taken of %0d injected, with no rst_n to lose any", what,
                            taken_joins, joins));
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Bad input: +short_rst_n holds rst_n of the sweep steps for four clk
    // edges and no apb_clk edge.
    int rst_min_clk = RST_MIN_CLK;
    int rst_min_apb = RST_MIN_APB;

    localparam real RELEASE_NS = 0.1;

    task automatic hold_edges(input int clk_edges, input int apb_edges);
        fork
            repeat (clk_edges) @(posedge clk);
            repeat (apb_edges) @(posedge apb_clk);
        join
        #(RELEASE_NS);
    endtask

    task automatic pulse_rst_n();
        rst_n = 1'b0;
        hold_edges(rst_min_clk, rst_min_apb);
        rst_n = 1'b1;
    endtask

    task automatic pulse_apb_rst_n();
        apb_rst_n = 1'b0;
        hold_edges(APB_RST_MIN_CLK, APB_RST_MIN_APB);
        apb_rst_n = 1'b1;
        kept_drops = 0;
        kept_joins = 0;
    endtask

    // ========================================================================
    // Sweep steps
    // ========================================================================

    localparam int COPY  = 0;
    localparam int BANK  = 1;
    localparam int EVENT = 2;
    localparam int DROP  = 3;
    localparam int JOIN  = 4;

    localparam int CLK_SIDE  = 1;
    localparam int APB_SIDE  = 2;
    localparam int BOTH      = 3;

    // The window of each transfer is stretched by this many apb_clk cycles.
    localparam int MARGIN_APB = 8;

    // Drops injected in consecutive clk cycles, so that one goes out in a
    // send of its own and two wait behind it
    localparam int DROP_BURST = 3;

    int span_apb   [0:4];
    int span_clk   [0:4];
    int sweep_stride = 1;

    function automatic string transfer_name(input int transfer);
        case (transfer)
            COPY:    return "copy";
            BANK:    return "bank word";
            EVENT:   return "status copy";
            DROP:    return "drop increment";
            default: return "join error increment";
        endcase
    endfunction

    function automatic string resets_name(input int resets);
        case (resets)
            CLK_SIDE: return "rst_n";
            APB_SIDE: return "apb_rst_n";
            default:  return "both resets";
        endcase
    endfunction

    function automatic string unit_name(input int resets);
        if (resets == APB_SIDE) return "apb_clk";
        return "clk";
    endfunction

    function automatic int planned_steps(input int transfer);
        return 2 * (span_clk[transfer] / sweep_stride + 1) + span_apb[transfer] / sweep_stride + 1;
    endfunction

    // Counts of the outcomes of the steps
    int refused  [0:4][1:3];
    int cut      [0:4][1:3];
    int in_setup [0:4][1:3];
    int lost     [0:4][1:3];

    // Bad input: +setup_garble commits CTRL = 0 in the copy steps at offset
    // 0, whose reset always falls in the setup phase of COMMIT.
    bit setup_garble = 1'b0;

    // Each copy step writes the next of the two floors that give the case's
    // reports, its own and the one below it, so that every COMMIT carries
    // new PRACH_MIN bits. Bad input: +floor_garble writes the floor above
    // the case's instead, which must cost a report.
    logic [31:0] case_floor   = 32'h0;
    bit          floor_toggle = 1'b0;
    bit          floor_garble = 1'b0;

    function automatic void find_case_floor();
        for (int i = 0; i < n_ops && int'(apb_mem[i][55:48]) == 0; i++)
            if (int'(apb_mem[i][47:44]) == OP_WRITE && apb_mem[i][43:32] == REG_PRACH_MIN)
                case_floor = apb_mem[i][31:0];
        if (case_floor < 2 || case_floor > 32'hFFFE)
            fail($sformatf("the case's setup writes PRACH_MIN %08h, not a floor from 2 to 0xFFFE", case_floor));
    endfunction

    function automatic logic [31:0] next_floor();
        floor_toggle = ~floor_toggle;
        if (floor_garble) return case_floor + 32'h1;
        return floor_toggle ? case_floor - 32'h1 : case_floor;
    endfunction

    task automatic wait_offset(input bit clk_side, input int offset);
        if (clk_side) begin
            repeat (offset) @(posedge clk);
            #(clk_period_ns * clk_reset_point);
        end else begin
            repeat (offset) @(posedge apb_clk);
            #(APB_PERIOD_NS * apb_reset_point);
        end
    endtask

    // A step starts the transfer and asserts a reset `offset` cycles after
    // the setup phase of its access starts, or after the take of the first
    // beat that activates. The checks and a traffic that must give the
    // case's reports follow.
    task automatic sweep_step(input int transfer, input int resets, input int offset);
        bit          clk_side;
        bit          apb_side;
        bit          garbled;
        logic        slverr;
        bit          was_cut;
        logic [11:0] addr;
        logic [31:0] data;

        clk_side  = resets != APB_SIDE;
        apb_side  = resets != CLK_SIDE;
        step_name = $sformatf("%s %0d %s cycles into a %s", resets_name(resets), offset, unit_name(resets),
                              transfer_name(transfer));
        slverr  = 1'b0;
        was_cut = 1'b0;
        garbled = setup_garble && transfer == COPY && offset == 0;

        // copy_done cleared, so that only this step's COMMIT can set it
        reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_COPY_DONE);
        trk_irq_status[IRQ_COPY_DONE] = 1'b0;

        case (transfer)
            COPY: begin
                if (garbled) reg_write(REG_CTRL, 32'h0);
                data = next_floor();
                reg_write(REG_PRACH_MIN, data);
                mirror_write(REG_PRACH_MIN, data);
                addr = REG_COMMIT;
                data = 32'h1;
            end
            BANK: begin
                reg_write(REG_BANK_ADDR, swept_word);
                mirror_write(REG_BANK_ADDR, swept_word);
                reg_write(REG_BANK_LO, bank_value[swept_word][31:0] ^ {32{bank_garble}});
                mirror_write(REG_BANK_LO, bank_value[swept_word][31:0] ^ {32{bank_garble}});
                addr = REG_BANK_HI;
                data = bank_value[swept_word][63:32] ^ {32{bank_garble}};
            end
            default: begin
                commit();
                expect_reports(prefix_reports);
            end
        endcase

        slot_beat_seen = 1'b0;
        fork
            begin
                if (transfer == EVENT) send_prefix();
                else write_until_reset(addr, data, slverr, was_cut);
            end
            begin
                if (transfer == EVENT) wait (slot_beat_seen);
                else wait (apb_in_setup);
                wait_offset(clk_side, offset);
                if (transfer != EVENT && apb_in_setup) begin
                    step_name = {step_name, ", in its setup phase"};
                    in_setup[transfer][resets]++;
                end
                fork
                    if (clk_side) pulse_rst_n();
                    if (apb_side) pulse_apb_rst_n();
                join
                if (clk_side) begin
                    track_clk_reset();
                    check_limit = got_count - check_got_base;
                end
                first_accesses(step_name, apb_side);
            end
        join

        if (slverr === 1'b1) refused[transfer][resets]++;
        if (was_cut) cut[transfer][resets]++;
        if (slverr === 1'b1 && !(clk_side && transfer == BANK))
            error("the access ended with apb_slverr");
        if (transfer == EVENT) drain_reports("traffic across the reset");

        if (apb_side) mirror_reset();
        wait_settled(step_name);
        check_status(step_name);
        reg_expect(REG_IRQ_STATUS, {29'd0, trk_irq_status}, {step_name, ", IRQ_STATUS"});
        reg_expect(REG_PRACH_MIN, shadow[REG_PRACH_MIN[7:2]], {step_name, ", PRACH_MIN"});
        if (apb_side) begin
            check_reset_values(step_name, 1'b0);
            run_setup(1'b0);
        end
        check_traffic({step_name, ", traffic"});
        check_status({step_name, ", after the traffic"});
        if (garbled && !apb_side) begin
            reg_write(REG_CTRL, shadow[REG_CTRL[7:2]]);
            commit();
        end
        steps_done++;
        if (verbose) $display("step %0d done at cycle %0d: %s", steps_done, cycle, step_name);
    endtask

    // An event step clears the event registers, injects the increments and
    // asserts a reset `offset` cycles after the edge that takes the first.
    // No traffic follows, because the increments leave the detector alone.
    task automatic event_step(input int transfer, input int resets, input int offset);
        bit clk_side;
        bit apb_side;
        int drops;
        int joins;
        int drops_sent;

        clk_side  = resets != APB_SIDE;
        apb_side  = resets != CLK_SIDE;
        step_name = $sformatf("%s %0d %s cycles into a %s", resets_name(resets), offset, unit_name(resets),
                              transfer_name(transfer));
        drops = (transfer == DROP) ? DROP_BURST : 0;
        joins = (transfer == JOIN) ? 1 : 0;
        drops_sent = drops;
        if (transfer == DROP && drop_extra) drops_sent++;
        if (transfer == DROP && drop_short) drops_sent--;

        clear_events();
        event_sampled = 1'b0;
        fork
            inject_events(drops_sent, join_missing ? 0 : joins);
            begin
                wait (event_sampled);
                wait_offset(clk_side, offset);
                fork
                    if (clk_side) pulse_rst_n();
                    if (apb_side) pulse_apb_rst_n();
                join
                if (clk_side) begin
                    track_clk_reset();
                    check_limit = got_count - check_got_base;
                end
                first_accesses(step_name, apb_side);
            end
        join

        if (apb_side) mirror_reset();
        wait_settled(step_name);
        wait_events_idle(step_name);
        if (dropped_clear) reg_write(REG_DROPPED, 32'h0);
        if (irq_clear) reg_write(REG_IRQ_STATUS, 32'h3);
        if (irq_mask) reg_write(REG_IRQ_ENABLE, 32'h0);
        if (taken_drops < drops || taken_joins < joins) lost[transfer][resets]++;
        check_events(step_name, drops, joins, clk_side);
        check_status(step_name);
        if (apb_side) begin
            check_reset_values(step_name, 1'b1);
            run_setup(1'b0);
        end
        steps_done++;
        if (verbose)
            $display("step %0d done at cycle %0d: %s, %0d drops and %0d join errors taken, %0d and %0d kept",
                     steps_done, cycle, step_name, taken_drops, taken_joins, kept_drops, kept_joins);
    endtask

    task automatic sweep(input int transfer, input int resets);
        int    span;
        int    first_cycle;
        int    first_error_count;
        string outcome;
        span = (resets == APB_SIDE) ? span_apb[transfer] : span_clk[transfer];
        first_cycle = cycle;
        first_error_count = error_count;
        refused[transfer][resets]  = 0;
        cut[transfer][resets]      = 0;
        in_setup[transfer][resets] = 0;
        lost[transfer][resets]     = 0;
        for (int offset = 0; offset <= span; offset += sweep_stride) begin
            if (transfer >= DROP) event_step(transfer, resets, offset);
            else sweep_step(transfer, resets, offset);
        end
        if (transfer >= DROP)
            outcome = $sformatf("%0d lost", lost[transfer][resets]);
        else
            outcome = $sformatf("%0d in the setup phase, %0d refused, %0d cut", in_setup[transfer][resets],
                                refused[transfer][resets], cut[transfer][resets]);
        $display("sweep: %s over a %s, offsets 0 to %0d %s cycles, %s, %0d clk cycles, %0d errors",
                 resets_name(resets), transfer_name(transfer), span, unit_name(resets), outcome,
                 cycle - first_cycle, error_count - first_error_count);
    endtask

    // ========================================================================
    // Windows
    // ========================================================================

    // Each window runs from the start of its transfer, the setup phase of
    // its access where it has one, to the end of the status copy that it
    // causes, as the APB side sees it, plus the margin.
    task automatic measure_windows();
        int          start_apb;
        int          start_clk;
        int          end_apb;
        int          end_clk;

        // copy, up to the pending set shown in STATUS
        reg_write(REG_COMMIT, 32'h1);
        start_apb = setup_apb_cycle;
        poll_status((32'h1 << STATUS_COPYING) | (32'h1 << STATUS_PENDING), 32'h1 << STATUS_PENDING, "copy window");
        track_copy();
        track_landing();
        span_apb[COPY] = apb_cycle - start_apb + MARGIN_APB;

        // bank word, up to the end of BANK_HI
        reg_write(REG_BANK_ADDR, swept_word);
        reg_write(REG_BANK_LO, bank_value[swept_word][31:0]);
        reg_write(REG_BANK_HI, bank_value[swept_word][63:32]);
        span_apb[BANK] = apb_cycle - setup_apb_cycle + MARGIN_APB;
        mirror_write(REG_BANK_ADDR, swept_word);
        mirror_write(REG_BANK_LO, bank_value[swept_word][31:0]);
        mirror_write(REG_BANK_HI, bank_value[swept_word][63:32]);

        // status copy, from the beat that activates to the new epoch in STATUS
        expect_reports(prefix_reports);
        slot_beat_seen = 1'b0;
        fork
            send_prefix();
            begin
                wait (slot_beat_seen);
                start_clk = slot_beat_cycle;
                start_apb = apb_cycle;
                poll_status((32'h1 << STATUS_PENDING) | (32'h1 << STATUS_EPOCH), 32'(trk_epoch) << STATUS_EPOCH,
                            "status copy window");
                end_apb = apb_cycle;
                end_clk = cycle;
            end
        join
        drain_reports("traffic of the status copy window");
        span_apb[EVENT] = end_apb - start_apb + MARGIN_APB;
        span_clk[EVENT] = end_clk - start_clk + int'($ceil(MARGIN_APB * APB_PERIOD_NS / clk_period_ns));

        span_clk[COPY] = int'($ceil(span_apb[COPY] * APB_PERIOD_NS / clk_period_ns));
        span_clk[BANK] = int'($ceil(span_apb[BANK] * APB_PERIOD_NS / clk_period_ns));
        for (int t = COPY; t <= EVENT; t++)
            $display("window: %s, %0d apb_clk cycles, %0d clk cycles, margin included", transfer_name(t),
                     span_apb[t], span_clk[t]);
    endtask

    // An event window runs from the edge that takes the first increment to
    // the last one shown in DROPPED or IRQ_STATUS, plus the margin. With no
    // reset in it, every increment must be taken exactly once.
    task automatic measure_event_window(input int transfer);
        int start_apb;
        int start_clk;
        int end_apb;
        int end_clk;
        int drops;
        int joins;

        step_name = {transfer_name(transfer), " window"};
        drops = (transfer == DROP) ? DROP_BURST : 0;
        joins = (transfer == JOIN) ? 1 : 0;
        clear_events();
        event_sampled = 1'b0;
        fork
            inject_events(drops, joins);
            begin
                wait (event_sampled);
                start_clk = event_cycle;
                start_apb = apb_cycle;
                if (transfer == DROP) poll_register(REG_DROPPED, 32'hFFFF, 32'(DROP_BURST), step_name);
                else poll_register(REG_IRQ_STATUS, 32'h2, 32'h2, step_name);
                end_apb = apb_cycle;
                end_clk = cycle;
            end
        join
        wait_events_idle(step_name);
        check_events(step_name, drops, joins, 1'b0);
        check_status(step_name);
        span_apb[transfer] = end_apb - start_apb + MARGIN_APB;
        span_clk[transfer] = end_clk - start_clk + int'($ceil(MARGIN_APB * APB_PERIOD_NS / clk_period_ns));
        $display("window: %s, %0d apb_clk cycles, %0d clk cycles, margin included", transfer_name(transfer),
                 span_apb[transfer], span_clk[transfer]);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        int steps;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("cases=%s", cases_dir));
        void'($value$plusargs("errors=%d", error_print));
        void'($value$plusargs("stride=%d", sweep_stride));
        verbose      = $test$plusargs("verbose");
        x_start      = $test$plusargs("x_start");
        tracker_skew  = $test$plusargs("tracker_skew");
        bank_garble   = $test$plusargs("bank_garble");
        setup_garble  = $test$plusargs("setup_garble");
        floor_garble  = $test$plusargs("floor_garble");
        drop_extra    = $test$plusargs("drop_extra");
        drop_short    = $test$plusargs("drop_short");
        join_missing  = $test$plusargs("join_missing");
        dropped_clear = $test$plusargs("dropped_clear");
        irq_clear     = $test$plusargs("irq_clear");
        irq_mask      = $test$plusargs("irq_mask");
        if ($test$plusargs("short_rst_n")) begin
            rst_min_clk = 4;
            rst_min_apb = 0;
        end
        if (sweep_stride < 1) fail($sformatf("+stride=%0d is below 1", sweep_stride));
        pusch_random = next_random({32'h6A09_E667, 32'(seed)});
        $display("reset sweep: case %s, seed %0d, stride %0d, clk period %0.4f ns, rst_n %0d clk and %0d apb_clk edges",
                 case_name, seed, sweep_stride, clk_period_ns, rst_min_clk, rst_min_apb);
        $display("apb_clk phase %0.3f ns, resets land %0.2f of a clk period or %0.2f of an apb_clk period after an edge",
                 apb_phase_ns, clk_reset_point, apb_reset_point);
        load_case(case_name);
        find_swept_word();
        find_case_floor();
        // Four symbols at least, so that the next traffic's slot start can
        // activate a copy again without a reset between them.
        for (int n = ACTIVATION_GAP; n <= n_symbols && prefix == 0; n++)
            if (reports_before(n) > 0) prefix = n;
        if (prefix == 0) fail("the case gives no report");
        prefix_reports = reports_before(prefix);
        for (int n = 1; n < prefix; n++)
            if (symbol_index(n) == 0) fail("the traffic holds a second slot start");
        $display("traffic: the first %0d symbols of the case, %0d reports", prefix, prefix_reports);

        check_start_state();

        // Both resets from power-up at their minimum, a PRACH_MIN and an ID
        // read from the first apb_clk cycle after apb_rst_n and a symbol that
        // is no slot start in the first clk cycle after rst_n. No report may
        // follow.
        step_name = "power-up";
        expect_reports(0);
        fork
            begin
                hold_edges(RST_MIN_CLK, RST_MIN_APB);
                rst_n = 1'b1;
                drive_symbol(1);
                idle_link();
            end
            begin
                hold_edges(APB_RST_MIN_CLK, APB_RST_MIN_APB);
                apb_rst_n = 1'b1;
                first_accesses(step_name, 1'b1);
            end
        join
        mirror_reset();
        track_clk_reset();
        wait_settled(step_name);
        check_status(step_name);
        check_reset_values(step_name, 1'b0);
        drain_reports("symbol sent with no configuration");

        run_setup(1'b1);
        check_traffic("traffic from the start state");
        check_status("after the first traffic");
        measure_windows();
        check_status("after the windows");

        steps = 0;
        for (int t = COPY; t <= EVENT; t++) steps += planned_steps(t);
        watchdog_at = $realtime + steps * 80000.0 + 1.0e6;

        for (int t = COPY; t <= EVENT; t++) begin
            sweep(t, CLK_SIDE);
            sweep(t, APB_SIDE);
            sweep(t, BOTH);
        end

        step_name = "after the transfer sweeps";
        reg_expect(REG_IRQ_STATUS, {29'd0, trk_irq_status}, "no event raised");
        reg_expect(REG_DROPPED, 32'h0, "no report dropped");

        // Event increments, with one traffic after each kind
        for (int t = DROP; t <= JOIN; t++) begin
            measure_event_window(t);
            steps += planned_steps(t);
            watchdog_at = $realtime + (steps - steps_done) * 80000.0 + 1.0e6;
            sweep(t, CLK_SIDE);
            sweep(t, APB_SIDE);
            sweep(t, BOTH);
            step_name = {"after the ", transfer_name(t), " sweeps"};
            check_traffic({step_name, ", traffic"});
            check_status({step_name, ", after the traffic"});
        end

        step_name = "end";
        check_status("at the end");
        if (steps_done != steps) error($sformatf("%0d steps swept, %0d planned", steps_done, steps));
        $display("pusch: %0d cycles checked, %0d of them during rst_n", pusch_checked, pusch_in_reset);
        if (pusch_in_reset == 0) error("no PUSCH cycle was checked during rst_n");
        $display("PRACH_MIN: read in the first apb_clk cycle after %0d resets, right after the access in flight after %0d",
                 floor_at_once, floor_late);
        finish_run();
    end

endmodule
