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

    // ========================================================================
    // Design
    // ========================================================================

    logic              tick      = 1'b0;
    logic [1:0]        running   = 2'b00;
    logic              clk;
    logic              apb_clk;
    logic              scan_en   = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    logic [CHAINS-1:0] scan_out;

    // Functional inputs are left open: with scan_en high every scan flop
    // takes its scan input, and every clock gate is open through its test
    // enable.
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

    // Pulses the clock of one domain. The bench drives bit m of each chain
    // half a period before pulse m and samples scan_out half a period after
    // it, and the clock is started and stopped while it is low. The chains
    // of the other domain must hold their outputs.
    task automatic shift_domain(input int domain, input string name);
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
        int longest;
        load_table();
        longest = 0;
        for (int c = 0; c < CHAINS; c++) if (chain_length[c] > longest) longest = chain_length[c];
        $display("%0d chains, longest %0d flops", CHAINS, longest);

        // scan_en settles for two cycles before the first pulse.
        repeat (2) @(posedge tick);
        shift_domain(0, "clk");
        shift_domain(1, "apb_clk");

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
