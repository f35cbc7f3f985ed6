// ============================================================================
// crossing_hold_tb.sv    crossing data held across each reset alone
// ============================================================================

`timescale 1ns/1ps

module crossing_hold_tb;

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

    // 10 ns is no multiple of the clk period, so a step of one clk cycle
    // moves a reset to another point of the apb_clk cycle as well.
    localparam real APB_PERIOD_NS = 10.0;
    localparam real APB_PHASE_NS  = 3.3;
    localparam real DRIVE_SKEW_NS = 0.1;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.7407;
        fork
            forever begin
                #(clk_period_ns / 2.0) clk = 1'b1;
                #(clk_period_ns / 2.0) clk = 1'b0;
            end
            begin
                #(APB_PHASE_NS);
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
    // own, as in the other testbenches.
    logic [168:0] link_staged = '0;
    logic [46:0]  apb_staged  = '0;
    logic         rpt_ready_staged = 1'b1;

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

    task automatic land_rpt_ready(input logic ready);
        rpt_ready_staged = ready;
        fork
            begin
                #(DRIVE_SKEW_NS);
                rpt_ready <= rpt_ready_staged;
            end
        join_none
    endtask

    task automatic wait_cycles(input int count);
        int target;
        target = cycle + count;
        while (cycle < target) @(posedge clk);
    endtask

    // ========================================================================
    // Verdict
    // ========================================================================

    string step_name   = "power-up";
    int    steps_done  = 0;
    int    error_count = 0;
    int    error_print = 20;
    string first_error = "";
    bit    verbose     = 1'b0;

    function automatic void finish_run();
        if (error_count == 0) begin
            $display("CROSSING HOLD PASS: %0d steps", steps_done);
            $finish;
        end else begin
            $display("CROSSING HOLD FAIL: %0d errors in %0d steps, first: %s", error_count, steps_done, first_error);
            $fatal(1, "crossing hold failed");
        end
    endfunction

    function automatic void error(input string message);
        string text;
        text = $sformatf("[%s] %s", step_name, message);
        error_count++;
        if (error_count == 1) first_error = text;
        if (error_count <= error_print)
            $display("ERROR at %0.3f ns, cycle %0d, apb_clk cycle %0d: %s", $realtime, cycle, apb_cycle, text);
        if (error_count >= 200) finish_run();
    endfunction

    function automatic void fail(input string message);
        error(message);
        finish_run();
    endfunction

    real watchdog_at = 2.0e5;

    initial begin
        forever begin
            #10000.0;
            if ($realtime > watchdog_at) fail($sformatf("watchdog: no verdict by %0.0f ns", watchdog_at));
        end
    end

    // ========================================================================
    // Hold monitors
    // ========================================================================

    // A crossing's data register must not change from the rise of its
    // request until the receiving side has taken the word, or can no longer
    // take it because the request has fallen and left the receiver's
    // synchronizer. Each edge of the receiving clock that could capture the
    // word is examined with the values that the edge samples. A capture
    // while the receiving side is in reset takes nothing, so it leaves the
    // window open.
    localparam int EVENT = 0;
    localparam int COPY  = 1;
    localparam int BANK  = 2;

    function automatic string kind_name(input int kind);
        case (kind)
            EVENT:   return "event word";
            COPY:    return "committed image";
            default: return "bank word";
        endcase
    endfunction

    function automatic string kind_word(input int kind);
        case (kind)
            EVENT:   return "event";
            COPY:    return "copy";
            default: return "bank";
        endcase
    endfunction

    bit      window_open [0:2];
    bit      window_met  [0:2];
    realtime opened_at   [0:2];
    int      windows     [0:2];
    int      taken       [0:2];
    int      given_up    [0:2];
    int      changes     [0:2];
    int      reset_met   [0:2];
    int      busy_until  [0:2];

    logic [18:0]              event_value;
    corinna_prd_pkg::config_t image_value;
    logic [71:0]              bank_value;
    logic                     event_req_before = 1'b0;

    initial begin
        for (int k = 0; k < 3; k++) begin
            window_open[k] = 1'b0;
            window_met[k]  = 1'b0;
            windows[k]     = 0;
            taken[k]       = 0;
            given_up[k]    = 0;
            changes[k]     = 0;
            reset_met[k]   = 0;
            busy_until[k]  = 0;
        end
    end

    function automatic void open_window(input int kind);
        window_open[kind] = 1'b1;
        window_met[kind]  = 1'b0;
        opened_at[kind]   = $realtime;
        windows[kind]++;
    endfunction

    function automatic void close_window(input int kind, input bit was_taken);
        window_open[kind] = 1'b0;
        if (was_taken) taken[kind]++;
        else given_up[kind]++;
    endfunction

    function automatic void data_changed(input int kind, input string was, input string now);
        changes[kind]++;
        error($sformatf("%s changed from %s to %s %0.3f ns after its request rose, while the other side could still take it",
                            kind_name(kind), was, now, $realtime - opened_at[kind]));
    endfunction

    // Resets that meet an open window, and the last cycle of each handshake
    always @(posedge clk) begin
        for (int k = 0; k < 3; k++)
            if (window_open[k] && !window_met[k] && (rst_n !== 1'b1 || apb_rst_n !== 1'b1)) begin
                window_met[k] = 1'b1;
                reset_met[k]++;
            end
        if (dut.event_req !== 1'b0 || dut.event_ack !== 1'b0) busy_until[EVENT] = cycle;
        if (dut.cfg_req !== 1'b0 || dut.cfg_ack !== 1'b0) busy_until[COPY] = cycle;
        if (dut.bank_req !== 1'b0 || dut.bank_ack !== 1'b0) busy_until[BANK] = cycle;
    end

    // Event word, loaded on clk and taken on apb_clk. It loads in the edge
    // that raises event_req, so the window opens half a clk cycle later.
    always @(negedge clk) begin
        if (!window_open[EVENT] && dut.u_link.event_req === 1'b1 && event_req_before !== 1'b1) begin
            open_window(EVENT);
            event_value = dut.u_link.event_data;
        end
        event_req_before = dut.u_link.event_req;
    end

    always @(dut.u_link.event_data) begin
        if (window_open[EVENT] && dut.u_link.event_data !== event_value) begin
            data_changed(EVENT, $sformatf("%05h", event_value), $sformatf("%05h", dut.u_link.event_data));
            event_value = dut.u_link.event_data;
        end
    end

    always @(posedge apb_clk) begin
        if (window_open[EVENT]) begin
            if (dut.u_apb.take_event === 1'b1 && dut.apb_rst === 1'b0) close_window(EVENT, 1'b1);
            else if (dut.u_link.event_req === 1'b0 && dut.u_apb.u_sync_event_req.first_stage === 1'b0)
                close_window(EVENT, 1'b0);
        end
    end

    // Committed image and bank word, loaded on apb_clk at least a cycle
    // before their requests rise and taken on clk
    always @(posedge dut.u_apb.cfg_req) begin
        if (!window_open[COPY] && dut.u_apb.cfg_req === 1'b1) begin
            open_window(COPY);
            image_value = dut.u_apb.image;
        end
    end

    always @(dut.u_apb.image) begin
        if (window_open[COPY] && dut.u_apb.image !== image_value) begin
            data_changed(COPY, "the image of the request", "another");
            image_value = dut.u_apb.image;
        end
    end

    always @(posedge dut.u_apb.bank_req) begin
        if (!window_open[BANK] && dut.u_apb.bank_req === 1'b1) begin
            open_window(BANK);
            bank_value = dut.u_apb.bank_word;
        end
    end

    always @(dut.u_apb.bank_word) begin
        if (window_open[BANK] && dut.u_apb.bank_word !== bank_value) begin
            data_changed(BANK, $sformatf("%018h", bank_value), $sformatf("%018h", dut.u_apb.bank_word));
            bank_value = dut.u_apb.bank_word;
        end
    end

    always @(posedge clk) begin
        if (window_open[COPY]) begin
            if (dut.u_link.landed === 1'b1 && dut.u_link.rst === 1'b0) close_window(COPY, 1'b1);
            else if (dut.u_apb.cfg_req === 1'b0 && dut.u_link.u_sync_cfg_req.first_stage === 1'b0)
                close_window(COPY, 1'b0);
        end
        if (window_open[BANK]) begin
            if (dut.u_link.take_bank === 1'b1 && dut.u_link.rst === 1'b0) close_window(BANK, 1'b1);
            else if (dut.u_apb.bank_req === 1'b0 && dut.u_link.u_sync_bank_req.first_stage === 1'b0)
                close_window(BANK, 1'b0);
        end
    end

    // ------------------------------------------------------------------------
    // Bad inputs
    // ------------------------------------------------------------------------

    // +disturb=event, copy or bank flips bit 0 of that crossing's data
    // register at the first clk falling edge of the window of the measured
    // transfer, so that each monitor is seen to fail.
    string                    disturb   = "";
    bit                       disturbed = 1'b0;
    logic [15:0]              drops_flipped;
    corinna_prd_pkg::config_t image_flipped;
    logic [71:0]              bank_flipped;

    task automatic disturb_data(input int kind);
        if (disturbed || disturb != kind_word(kind)) return;
        disturbed = 1'b1;
        fork
            begin
                wait (window_open[kind]);
                @(negedge clk);
                case (kind)
                    EVENT: begin
                        drops_flipped = dut.u_link.sent_drops ^ 16'h1;
                        force dut.u_link.sent_drops = drops_flipped;
                        @(negedge clk);
                        release dut.u_link.sent_drops;
                    end
                    COPY: begin
                        image_flipped = dut.u_apb.image;
                        image_flipped.enable = ~image_flipped.enable;
                        force dut.u_apb.image = image_flipped;
                        @(negedge apb_clk);
                        release dut.u_apb.image;
                    end
                    default: begin
                        bank_flipped = dut.u_apb.bank_word ^ 72'h1;
                        force dut.u_apb.bank_word = bank_flipped;
                        @(negedge apb_clk);
                        release dut.u_apb.bank_word;
                    end
                endcase
            end
        join_none
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    realtime apb_free_at   = -1.0;
    bit      apb_in_setup  = 1'b0;
    bit      apb_in_access = 1'b0;

    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
        int waits;
        if ($realtime != apb_free_at) @(posedge apb_clk);
        land_apb(1'b1, 1'b0, write, addr, wdata);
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
        land_apb(1'b0, 1'b0, 1'b0, addr, wdata);
    endtask

    // An access that apb_rst_n cuts is given up at the first edge of the
    // reset, also where that edge ends the setup phase.
    task automatic write_until_reset(input logic [11:0] addr, input logic [31:0] data,
                                     output logic slverr, output bit cut);
        int waits;
        cut = 1'b0;
        slverr = 1'b0;
        if ($realtime != apb_free_at) @(posedge apb_clk);
        land_apb(1'b1, 1'b0, 1'b1, addr, data);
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
        land_apb(1'b0, 1'b0, 1'b0, addr, data);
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
        if (slverr !== 1'b0)
            error($sformatf("read of 0x%03h ended with apb_slverr %b", addr, slverr));
    endtask

    task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(addr, data);
        if (data !== value)
            error($sformatf("%s: 0x%03h reads %08h, expected %08h", what, addr, data, value));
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

    // The clk side out of reset, the copy that follows every reset ended and
    // every handshake idle
    task automatic wait_settled(input string what);
        int quiet;
        poll_status(32'h1 << STATUS_CLK_UP, 32'h1 << STATUS_CLK_UP, {what, ", clk side out of reset"});
        poll_status(32'h1 << STATUS_COPYING, 32'h0, {what, ", copy after the reset"});
        quiet = 0;
        for (int edges = 0; quiet < 4; edges++) begin
            @(posedge apb_clk);
            quiet = (dut.event_req === 1'b0 && dut.event_ack === 1'b0 && dut.cfg_req === 1'b0 &&
                     dut.cfg_ack === 1'b0 && dut.bank_req === 1'b0 && dut.bank_ack === 1'b0) ? quiet + 1 : 0;
            if (edges >= POLL_LIMIT) fail($sformatf("%s: a handshake is still busy after %0d apb_clk cycles", what, edges));
        end
    endtask

    // ========================================================================
    // Configuration and traffic
    // ========================================================================

    // Four format 0 PUCCH resources of one symbol at symbol 0 with every
    // threshold at 0, so that each symbol 0 with four PUCCH groups gives four
    // reports. The bank holds the four base sequences at words 0 to 11, and
    // word 200 takes the swept BANK_HI writes.
    localparam int SWEPT_WORD = 200;

    int setup_count = 0;

    task automatic setup_detector();
        for (int s = 0; s < 4; s++) begin
            reg_write(reg_pucch_prb(s), 32'h0000_1001 | (32'(3 * s) << 16) | (32'(2 * s) << 2));
            reg_write(reg_pucch_cov0(s), 32'h0);
            reg_write(reg_pucch_cov1(s), 32'h0);
        end
        reg_write(REG_PUCCH_THR, 32'h0);
        reg_write(REG_PUCCH_HOP0, 32'h0);
        reg_write(REG_PUCCH_HOP1, 32'h0);
        reg_write(REG_PRACH_THR, 32'(setup_count & 16'hFFFF));
        reg_write(REG_CTRL, 32'h1);
        reg_write(REG_COMMIT, 32'h1);
        poll_status(32'h1 << STATUS_COPYING, 32'h0, "setup copy");
        setup_count++;
    endtask

    task automatic load_bank();
        logic [63:0] word;
        reg_write(REG_BANK_ADDR, 32'h0);
        for (int w = 0; w < 12; w++) begin
            word = {16'h7F81, 16'h817F, 16'h7F7F, 16'h8181} ^ {4{16'(w * 16'h0101)}};
            reg_write(REG_BANK_LO, word[31:0]);
            reg_write(REG_BANK_HI, word[63:32]);
        end
    endtask

    logic [63:0] random_state = 64'h243F_6A88_85A3_08D3;

    // Symbol 0 with `groups` PUCCH groups of 12 beats, offered one a cycle
    task automatic send_symbol(input int groups);
        int beats;
        beats = 12 * groups;
        @(posedge clk);
        for (int b = 0; b < beats; b++) begin
            random_state = next_random(random_state);
            land_link({1'b1, b == beats - 1, b == 0, 2'd2, 4'd0, {2{random_state[63:0]}}, random_state[31:0]});
            forever begin
                @(posedge clk);
                if (smp_ready === 1'b1) break;
            end
        end
        land_link({3'b000, link_staged[165:0]});
    endtask

    int reports_taken = 0;

    always @(posedge clk)
        if (rst_n === 1'b1 && rpt_valid === 1'b1 && rpt_ready === 1'b1) reports_taken++;

    // ========================================================================
    // Resets
    // ========================================================================

    localparam real RELEASE_NS = 0.1;

    task automatic hold_edges(input int clk_edges, input int apb_edges);
        fork
            repeat (clk_edges) @(posedge clk);
            repeat (apb_edges) @(posedge apb_clk);
        join
        #(RELEASE_NS);
    endtask

    task automatic pulse_reset(input bit clk_side);
        if (clk_side) begin
            rst_n = 1'b0;
            hold_edges(RST_MIN_CLK, RST_MIN_APB);
            rst_n = 1'b1;
        end else begin
            apb_rst_n = 1'b0;
            hold_edges(APB_RST_MIN_CLK, APB_RST_MIN_APB);
            apb_rst_n = 1'b1;
        end
    endtask

    // From the clk edge of the anchor, `offset` edges on and a quarter
    // period after the edge
    task automatic reset_at(input bit clk_side, input int offset);
        repeat (offset) @(posedge clk);
        #(clk_period_ns * 0.27);
        pulse_reset(clk_side);
    endtask

    // ========================================================================
    // Steps
    // ========================================================================

    function automatic string reset_name(input bit clk_side);
        return clk_side ? "rst_n" : "apb_rst_n";
    endfunction

    // An event send of one drop: 16 reports fill the queue with rpt_ready
    // low, and a symbol of one PUCCH group gives the 17th. The anchor is the
    // clk edge that first shows the drop.
    int anchor_cycle = 0;

    task automatic event_step(input int resets, input bit clk_side, input int offset);
        logic [31:0] dropped;
        logic [31:0] irq_status;
        int          reports_before;
        int          expected_after;
        reg_write(REG_DROPPED, 32'h0);
        reg_write(REG_IRQ_STATUS, IRQ_BITS);
        land_rpt_ready(1'b0);
        repeat (2) @(posedge clk);
        for (int n = 0; n < 4; n++) send_symbol(4);
        for (int wait_cycle = 0; !(dut.u_report.full === 1'b1 && rpt_valid === 1'b1); wait_cycle++) begin
            @(posedge clk);
            if (wait_cycle > 4 * SYMBOL_CYCLES) fail("the report queue did not fill with 16 reports");
        end
        send_symbol(1);
        for (int wait_cycle = 0; dut.report_drop !== 1'b1; wait_cycle++) begin
            @(posedge clk);
            if (wait_cycle > 2 * SYMBOL_CYCLES) fail("the report of the last symbol was not dropped");
        end
        anchor_cycle = cycle;
        if (resets == 0) disturb_data(EVENT);
        else reset_at(clk_side, offset);
        wait_settled(step_name);
        if (resets != 0 && !clk_side) setup_detector();

        // At most the one drop, and irq's status bit with it. rst_n loses
        // the queue, apb_rst_n keeps it.
        reg_read(REG_DROPPED, dropped);
        reg_read(REG_IRQ_STATUS, irq_status);
        if (dropped > 32'h1 || irq_status[IRQ_OVERFLOW] !== (dropped != 32'h0))
            error($sformatf("DROPPED reads %08h and IRQ_STATUS %08h after one drop", dropped, irq_status));
        if (resets == 0 && dropped != 32'h1)
            error($sformatf("DROPPED reads %08h after one drop with no reset", dropped));
        reports_before = reports_taken;
        land_rpt_ready(1'b1);
        wait_cycles(200);
        expected_after = (resets != 0 && clk_side) ? 0 : QUEUE_DEPTH;
        if (reports_taken - reports_before != expected_after)
            error($sformatf("%0d reports left the queue after the step, %0d expected",
                            reports_taken - reports_before, expected_after));
    endtask

    // A COMMIT or a BANK_HI write, with the anchor at the edge after the
    // setup phase starts
    task automatic transfer_step(input int kind, input int resets, input bit clk_side, input int offset);
        logic  slverr;
        bit    cut;
        if (kind == BANK) begin
            reg_write(REG_BANK_ADDR, SWEPT_WORD);
            reg_write(REG_BANK_LO, 32'h5A5A_0000 ^ 32'(steps_done));
        end else begin
            reg_write(REG_PRACH_THR, 32'(steps_done & 16'hFFFF));
        end
        fork
            write_until_reset(kind == BANK ? REG_BANK_HI : REG_COMMIT, kind == BANK ? 32'hA5A5_0000 ^ 32'(steps_done) : 32'h1,
                              slverr, cut);
            begin
                wait (apb_in_setup);
                @(posedge clk);
                anchor_cycle = cycle;
                if (resets == 0) disturb_data(kind);
                else reset_at(clk_side, offset);
            end
        join
        if (slverr === 1'b1 && !(kind == BANK && resets != 0 && clk_side))
            error($sformatf("the %s ended with apb_slverr", kind == BANK ? "BANK_HI write" : "COMMIT"));
        wait_settled(step_name);
        if (resets != 0 && !clk_side) setup_detector();
    endtask

    // Measures a transfer with no reset, from its anchor until every
    // handshake is idle again, and adds 8 apb_clk cycles.
    task automatic measure(input int kind, output int span);
        step_name = $sformatf("%s measured", kind_name(kind));
        if (kind == EVENT) event_step(0, 1'b1, 0);
        else transfer_step(kind, 0, 1'b1, 0);
        span = busy_until[kind] - anchor_cycle + int'(8.0 * APB_PERIOD_NS / clk_period_ns);
        $display("%s: span of %0d clk cycles from the anchor, %0d taken", kind_name(kind), span, taken[kind]);
        if (taken[kind] == 0) error($sformatf("the measured %s was never taken", kind_name(kind)));
    endtask

    // One reset alone in every clk cycle of a transfer, every `stride` cycles
    int stride = 1;

    task automatic sweep(input int kind, input bit clk_side, input int span);
        int first_windows;
        int first_taken;
        int first_given_up;
        int first_met;
        int first_changes;
        int steps;
        first_windows  = windows[kind];
        first_taken    = taken[kind];
        first_given_up = given_up[kind];
        first_met      = reset_met[kind];
        first_changes  = changes[kind];
        steps = 0;
        for (int offset = 0; offset <= span; offset += stride) begin
            step_name = $sformatf("%s %0d clk cycles into a %s", reset_name(clk_side), offset, kind_name(kind));
            if (kind == EVENT) event_step(1, clk_side, offset);
            else transfer_step(kind, 1, clk_side, offset);
            steps++;
            steps_done++;
            if (verbose) $display("%s: done", step_name);
        end
        $display("sweep: %s over %0d steps of a %s, %0d windows, %0d met by the reset, %0d taken, %0d given up, %0d changes",
                 reset_name(clk_side), steps, kind_name(kind), windows[kind] - first_windows,
                 reset_met[kind] - first_met, taken[kind] - first_taken, given_up[kind] - first_given_up,
                 changes[kind] - first_changes);
        if (reset_met[kind] == first_met || taken[kind] == first_taken)
            error($sformatf("the %s sweep of the %s never met an open window with its reset, or never saw it taken",
                            reset_name(clk_side), kind_name(kind)));
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        int spans [0:2];
        void'($value$plusargs("stride=%d", stride));
        void'($value$plusargs("disturb=%s", disturb));
        void'($value$plusargs("errors=%d", error_print));
        verbose = $test$plusargs("verbose");
        if (stride < 1) stride = 1;
        $display("crossing hold: clk period %0.4f ns, stride %0d%s", clk_period_ns, stride,
                 disturb != "" ? {", disturbing the ", disturb} : "");

        rst_n     = 1'b0;
        apb_rst_n = 1'b0;
        hold_edges(100, 10);
        rst_n     = 1'b1;
        apb_rst_n = 1'b1;
        wait_settled("power-up");
        load_bank();
        setup_detector();

        for (int kind = EVENT; kind <= BANK; kind++) measure(kind, spans[kind]);
        watchdog_at = $realtime + 1.0e4 * (spans[EVENT] + spans[COPY] + spans[BANK]) * 2.0 / stride + 1.0e5;

        for (int kind = EVENT; kind <= BANK; kind++) begin
            sweep(kind, 1'b1, spans[kind]);
            sweep(kind, 1'b0, spans[kind]);
        end
        if (disturb != "" && !disturbed) error({"+disturb=", disturb, " found no window to disturb"});
        finish_run();
    end

endmodule
