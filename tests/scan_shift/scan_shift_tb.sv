// ============================================================================
// scan_shift_tb.sv    scan shift through the stitched chains of a level
// ============================================================================

`timescale 1ns/1ps

`include "chains.svh"

module scan_shift_tb;

    localparam int    CHAINS        = `SCAN_WIDTH;
    localparam int    CHAIN_LIMIT   = 600;
    localparam int    MAX_STEPS     = 4096;
    localparam int    MARGIN        = 48;
    localparam real   SHIFT_NS      = 10.0;
    localparam real   SETTLE_NS     = 2.0 * SHIFT_NS;

    // ========================================================================
    // Design
    // ========================================================================

    logic              tick      = 1'b0;
    logic [1:0]        running   = 2'b00;
    logic              clk;
    logic              apb_clk;
    logic              scan_en   = 1'b0;
    logic [CHAINS-1:0] scan_in   = '0;
    logic [CHAINS-1:0] scan_out;

    // Functional inputs are left open: with scan_en high every scan flop
    // takes its scan input, and every clock gate is open through its test
    // enable. No clock is pulsed while scan_en is low.
    assign clk     = tick & running[0];
    assign apb_clk = tick & running[1];

`ifdef SCAN_PARTITION
    prd_corr dut (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`else
    corinna_prd dut (
        .clk      (clk),
        .apb_clk  (apb_clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    initial forever #(SHIFT_NS / 2.0) tick = ~tick;

    // ========================================================================
    // scan_en settling
    // ========================================================================

    // The layout gives paths from scan_en two cycles of the clock they end
    // on, and both clocks shift at SHIFT_NS. Every rising edge of a register
    // clock must therefore come at least SETTLE_NS after scan_en last changed.
    // A change in the time step of an edge is caught whichever of the two
    // processes runs first.
    realtime scan_en_changed = 0.0;
    realtime clock_rose [0:1] = '{-1.0, -1.0};

    function automatic void check_settled(input int domain);
        realtime settled;
        settled = $realtime - scan_en_changed;
        assert (settled >= SETTLE_NS)
            else error($sformatf("scan_en settled for %.1f ns before %s rose at %.1f ns, under the %.1f ns of two cycles",
                                 settled, domain == 0 ? "clk" : "apb_clk", $realtime, SETTLE_NS));
    endfunction

    always @(posedge clk) begin
        clock_rose[0] = $realtime;
        check_settled(0);
    end

`ifndef SCAN_PARTITION
    always @(posedge apb_clk) begin
        clock_rose[1] = $realtime;
        check_settled(1);
    end
`endif

    always @(scan_en) begin
        scan_en_changed = $realtime;
        for (int domain = 0; domain < 2; domain++)
            if (clock_rose[domain] == $realtime) check_settled(domain);
    end

    // ========================================================================
    // Chain table
    // ========================================================================

    logic [19:0] table_word [0:CHAINS-1];
    int          chain_clock  [0:CHAINS-1];
    int          chain_length [0:CHAINS-1];

    int error_count = 0;

    function automatic void error(input string message);
        error_count++;
        if (error_count <= 40) $display("ERROR: %s", message);
    endfunction

    task automatic load_table();
        string path;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("SCAN FAIL: no +chains=FILE");
            $fatal(1, "chain table");
        end
        for (int c = 0; c < CHAINS; c++) table_word[c] = 'x;
        $readmemh(path, table_word);
        for (int c = 0; c < CHAINS; c++) begin
            if ($isunknown(table_word[c])) begin
                $display("SCAN FAIL: chains.hex has no word for chain %0d", c);
                $fatal(1, "chain table");
            end
            chain_clock[c]  = int'(table_word[c][19:16]);
            chain_length[c] = int'(table_word[c][15:0]);
            if (chain_length[c] < 1 || chain_length[c] + MARGIN > MAX_STEPS) begin
                $display("SCAN FAIL: chain %0d has length %0d, which the bench cannot shift", c, chain_length[c]);
                $fatal(1, "chain table");
            end
        end
    endtask

    // ========================================================================
    // Shift
    // ========================================================================

    logic [63:0] random_state [0:CHAINS-1];
    bit          sent     [0:CHAINS-1][0:MAX_STEPS];
    logic        seen     [0:CHAINS-1][0:MAX_STEPS];
    logic        held     [0:CHAINS-1];

    function automatic logic [63:0] next_random(input logic [63:0] state);
        logic [63:0] x;
        x = state;
        x = x ^ (x << 13);
        x = x ^ (x >> 7);
        x = x ^ (x << 17);
        return x;
    endfunction

    // Delay from scan_in to scan_out, in pulses, that fits every flushed
    // sample, and the polarity it needs; 0 when none does.
    function automatic int measured_delay(input int c, input int steps, output bit inverted);
        bit fits_plain;
        bit fits_inverted;
        inverted = 1'b0;
        for (int delay = 1; delay + MARGIN / 2 <= steps; delay++) begin
            fits_plain    = 1'b1;
            fits_inverted = 1'b1;
            for (int m = delay; m <= steps; m++) begin
                if (seen[c][m] !== sent[c][m - delay + 1])  fits_plain    = 1'b0;
                if (seen[c][m] !== !sent[c][m - delay + 1]) fits_inverted = 1'b0;
                if (!fits_plain && !fits_inverted) break;
            end
            if (fits_plain || fits_inverted) begin
                inverted = fits_inverted;
                return delay;
            end
        end
        return 0;
    endfunction

    // Pulses the clock of one domain. scan_en rises on a stopped clock
    // settle_cycles before the first pulse and falls after the last. The
    // bench drives bit m of each chain half a period before pulse m and
    // samples scan_out half a period after it, and the clock is started and
    // stopped while it is low. The chains of the other domain must hold
    // their outputs.
    task automatic shift_domain(input int domain, input string name, input int settle_cycles);
        int  steps;
        int  chains_here;
        int  delay;
        bit  inverted;
        bit  expect_inverted;
        logic expected;

        steps = 0;
        chains_here = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (chain_clock[c] != domain) continue;
            chains_here++;
            if (chain_length[c] + MARGIN > steps) steps = chain_length[c] + MARGIN;
            random_state[c] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(c + 1) << 32) ^ 64'(domain);
        end
        if (chains_here == 0) return;

        @(posedge tick);
        scan_en = 1'b1;
        repeat (settle_cycles - 1) @(posedge tick);

        @(negedge tick);
        for (int c = 0; c < CHAINS; c++) held[c] = scan_out[c];
        running[domain] = 1'b1;

        for (int m = 1; m <= steps; m++) begin
            for (int c = 0; c < CHAINS; c++) begin
                if (chain_clock[c] != domain) continue;
                random_state[c] = next_random(random_state[c]);
                sent[c][m] = random_state[c][29];
                scan_in[c] = sent[c][m];
            end
            @(posedge tick);
            @(negedge tick);
            for (int c = 0; c < CHAINS; c++) begin
                if (chain_clock[c] == domain) seen[c][m] = scan_out[c];
                else if (scan_out[c] !== held[c])
                    error($sformatf("chain %0d (not on %s) changed from %b to %b at pulse %0d", c, name, held[c],
                                    scan_out[c], m));
            end
        end
        running[domain] = 1'b0;
        scan_en = 1'b0;

        // Each scan flop inverts, so a chain of odd length inverts its data.
        for (int c = 0; c < CHAINS; c++) begin
            if (chain_clock[c] != domain) continue;
            expect_inverted = chain_length[c] % 2 == 1;
            for (int m = chain_length[c]; m <= steps; m++) begin
                expected = sent[c][m - chain_length[c] + 1] ^ expect_inverted;
                if (seen[c][m] !== expected) begin
                    delay = measured_delay(c, steps, inverted);
                    if (delay == 0)
                        error($sformatf("chain %0d on %s: scan_out is %b at pulse %0d, expected %b; no delay fits the data",
                                        c, name, seen[c][m], m, expected));
                    else
                        error($sformatf("chain %0d on %s: %0d flops%s, the report gives %0d%s", c, name, delay,
                                        inverted ? " inverting" : "", chain_length[c],
                                        expect_inverted ? " inverting" : ""));
                    break;
                end
            end
            if (chain_length[c] > 1 && seen[c][chain_length[c] - 1] !== 1'bx)
                error($sformatf("chain %0d on %s: scan_out is %b after %0d pulses, before its %0d flops can have been flushed",
                                c, name, seen[c][chain_length[c] - 1], chain_length[c] - 1, chain_length[c]));
            if (chain_length[c] > CHAIN_LIMIT)
                error($sformatf("chain %0d on %s holds %0d flops, over the limit of %0d", c, name, chain_length[c],
                                CHAIN_LIMIT));
        end
        $display("%s: %0d chains shifted over %0d pulses", name, chains_here, steps);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        int    longest;
        string late_clock;
        bit    late_found;

        load_table();
        longest = 0;
        for (int c = 0; c < CHAINS; c++) if (chain_length[c] > longest) longest = chain_length[c];
        $display("%0d chains, longest %0d flops", CHAINS, longest);

        // +scan_en_late[=CLOCK] raises scan_en one cycle before the first
        // pulse of CLOCK (clk unless named), which the settling check must fail.
        late_clock = "";
        if (!$value$plusargs("scan_en_late=%s", late_clock) && $test$plusargs("scan_en_late"))
            late_clock = "clk";
        if (late_clock != "" && late_clock != "clk" && late_clock != "apb_clk") begin
            $display("SCAN FAIL: +scan_en_late names %s, which is neither clk nor apb_clk", late_clock);
            $fatal(1, "plusargs");
        end
        late_found = late_clock == "";
        for (int c = 0; c < CHAINS; c++)
            if (late_clock == (chain_clock[c] == 0 ? "clk" : "apb_clk")) late_found = 1'b1;
        if (!late_found) begin
            $display("SCAN FAIL: +scan_en_late names %s, which clocks no chain", late_clock);
            $fatal(1, "plusargs");
        end
        if (late_clock != "") $display("scan_en raised one cycle before the first %s pulse", late_clock);

        shift_domain(0, "clk", late_clock == "clk" ? 1 : 2);
        shift_domain(1, "apb_clk", late_clock == "apb_clk" ? 1 : 2);

        if (error_count == 0) begin
            $display("SCAN PASS");
            $finish;
        end
        $display("SCAN FAIL: %0d errors", error_count);
        $fatal(1, "scan shift failed");
    end

    initial begin
        #(SHIFT_NS * 2.5 * MAX_STEPS);
        $display("SCAN FAIL: watchdog");
        $fatal(1, "scan shift watchdog");
    end

endmodule
