// ============================================================================
// reset_x_tb.sv    four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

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
    logic [113:0] scan_in        = '0;
    logic [113:0] scan_out;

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

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial forever #0.37 clk = ~clk;

    initial begin
        #3.3;
        forever #5.0 apb_clk = ~apb_clk;
    end

    int clk_edges = 0;
    int apb_edges = 0;
    int errors    = 0;
    bit clk_check = 1'b0;
    bit apb_check = 1'b0;

    task automatic flag(input string message);
        errors++;
        if (errors <= 10) $display("ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        clk_edges <= clk_edges + 1;
        if (clk_edges >= 5 && pusch_out_valid !== 1'b0 && pusch_out_valid !== 1'b1)
            flag("pusch_out_valid is unknown");
        if (clk_check) begin
            if (smp_ready !== 1'b0 && smp_ready !== 1'b1) flag("smp_ready is unknown");
            if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) flag("rpt_valid is unknown");
        end
    end

    always @(posedge apb_clk) begin
        apb_edges <= apb_edges + 1;
        if (apb_check) begin
            if (irq !== 1'b0 && irq !== 1'b1) flag("irq is unknown");
            if (apb_ready !== 1'b0 && apb_ready !== 1'b1) flag("apb_ready is unknown");
            if (apb_sel && apb_enable && apb_ready === 1'b1 && apb_slverr !== 1'b0 && apb_slverr !== 1'b1)
                flag("apb_slverr is unknown");
        end
    end

    task automatic apb_read(input logic [11:0] addr);
        @(posedge apb_clk);
        apb_sel    <= 1'b1;
        apb_write  <= 1'b0;
        apb_addr   <= addr;
        @(posedge apb_clk);
        apb_enable <= 1'b1;
        for (int waits = 0; waits < 200; waits++) begin
            @(posedge apb_clk);
            if (apb_ready === 1'b1) break;
        end
        if (apb_ready !== 1'b1) flag($sformatf("read of 0x%03h did not end", addr));
        else if ($isunknown(apb_rdata)) flag($sformatf("read of 0x%03h gave %08h", addr, apb_rdata));
        apb_sel    <= 1'b0;
        apb_enable <= 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Both resets from power-up at their minimum (64 clk and 6 apb_clk
    // cycles), checked from a few edges after each has reached its logic.
    initial begin
        fork
            begin
                wait (clk_edges >= 64 && apb_edges >= 6);
                #0.1 rst_n = 1'b1;
            end
            begin
                wait (clk_edges >= 16 && apb_edges >= 6);
                #0.1 apb_rst_n = 1'b1;
            end
            begin
                wait (clk_edges >= 12);
                clk_check = 1'b1;
            end
            begin
                wait (apb_edges >= 4);
                apb_check = 1'b1;
            end
        join
        repeat (40) @(posedge apb_clk);
        apb_read(12'h000);
        apb_read(12'h00C);
        repeat (20) @(posedge apb_clk);

        if (errors == 0) begin
            $display("RESET X PASS: no control output unknown after %0d clk and %0d apb_clk cycles", clk_edges, apb_edges);
            $finish;
        end
        $display("RESET X FAIL: %0d unknown samples", errors);
        $fatal(1, "reset check failed");
    end

endmodule
