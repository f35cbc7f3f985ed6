// ============================================================================
// copy_done.v    copy-done interrupt and revision on island cells
// ============================================================================

// Each gate and flop is mapped onto a cell type of the spare islands. The
// ports are nets of release 1.3's routed top, named in copy_done.toml. The
// flops take CLK, SE and SI in layout.

module copy_done_patch (
    input  apb_rst,
    input  apb_rst_n,
    input  cfg_req_n,
    input  cfg_ack_n,
    input  clk_rst_seen_n,
    input  commit_taken_n,
    input  write_high_clear,
    input  write_word_2,
    input  write_low_clear,
    input  write_data_2,
    input  write_data_2_n,
    input  enable_write,
    input  enable_write_n,
    input  read_idle,
    input  read_word_0_n,
    input  read_word_4_n,
    input  read_word_5_n,
    input  rdata_0_old,
    input  rdata_1_old,
    input  rdata_2_old,
    input  irq_old,
    output rdata_0_new,
    output rdata_1_new,
    output rdata_2_new,
    output irq_new
);

    wire copy_done_n;
    wire copy_enable_n;
    wire commit_waiting_n;

    // Landing of a copy
    wire request_acked;
    wire landing_n;
    wire landing;

    NOR2x1_ASAP7_75t_L  g_request_acked (.A(cfg_req_n), .B(cfg_ack_n), .Y(request_acked));
    NAND2x1_ASAP7_75t_L g_landing_n (.A(request_acked), .B(clk_rst_seen_n), .Y(landing_n));
    INVx2_ASAP7_75t_L   g_landing (.A(landing_n), .Y(landing));

    // COMMIT image waiting to land
    wire waiting_kept;
    wire commit_waiting_d_n;
    wire commit_waiting_d;

    OA21x2_ASAP7_75t_L  g_waiting_kept (.A1(commit_waiting_n), .A2(landing), .B(commit_taken_n), .Y(waiting_kept));
    NOR2x1_ASAP7_75t_L  g_commit_waiting_d (.A(apb_rst), .B(waiting_kept), .Y(commit_waiting_d));

    SDFHx1_ASAP7_75t_L  \u_apb.commit_waiting (.D(commit_waiting_d), .QN(commit_waiting_n));

    // IRQ_STATUS bit 2, W1C
    wire clear_high_n;
    wire clear_low_n;
    wire status_clear;
    wire status_next;
    wire copy_done_d;

    NAND2x1_ASAP7_75t_L g_clear_high_n (.A(write_high_clear), .B(write_word_2), .Y(clear_high_n));
    NAND2x1_ASAP7_75t_L g_clear_low_n (.A(write_low_clear), .B(write_data_2), .Y(clear_low_n));
    NOR2x1_ASAP7_75t_L  g_status_clear (.A(clear_high_n), .B(clear_low_n), .Y(status_clear));
    OAI22x1_ASAP7_75t_L g_status_next (.A1(copy_done_n), .A2(status_clear), .B1(landing_n), .B2(commit_waiting_n), .Y(status_next));
    OA21x2_ASAP7_75t_L  g_copy_done_d (.A1(status_next), .A2(status_next), .B(apb_rst_n), .Y(copy_done_d));

    SDFHx1_ASAP7_75t_L  \u_apb.irq_status[2] (.D(copy_done_d), .QN(copy_done_n));

    // IRQ_ENABLE bit 2
    wire enable_next;
    wire copy_enable_d;

    OAI22x1_ASAP7_75t_L g_enable_next (.A1(enable_write_n), .A2(write_data_2_n), .B1(enable_write), .B2(copy_enable_n), .Y(enable_next));
    OA21x2_ASAP7_75t_L  g_copy_enable_d (.A1(enable_next), .A2(enable_next), .B(apb_rst_n), .Y(copy_enable_d));

    SDFHx1_ASAP7_75t_L  \u_apb.irq_enable[2] (.D(copy_enable_d), .QN(copy_enable_n));

    // Read data: ID revision 0x02, bit 2 of 0x010 and 0x014
    wire read_taken;
    wire read_word_0;
    wire read_status_enable;

    OA21x2_ASAP7_75t_L  g_rdata_0 (.A1(read_idle), .A2(read_word_0_n), .B(rdata_0_old), .Y(rdata_0_new));
    NOR2x1_ASAP7_75t_L  g_read_taken (.A(read_idle), .B(apb_rst), .Y(read_taken));
    INVx2_ASAP7_75t_L   g_read_word_0 (.A(read_word_0_n), .Y(read_word_0));
    AO21x1_ASAP7_75t_L  g_rdata_1 (.A1(read_taken), .A2(read_word_0), .B(rdata_1_old), .Y(rdata_1_new));
    OAI22x1_ASAP7_75t_L g_read_status_enable (.A1(read_word_4_n), .A2(copy_done_n), .B1(read_word_5_n), .B2(copy_enable_n), .Y(read_status_enable));
    AO21x1_ASAP7_75t_L  g_rdata_2 (.A1(read_taken), .A2(read_status_enable), .B(rdata_2_old), .Y(rdata_2_new));

    // irq term
    wire copy_irq;

    NOR2x1_ASAP7_75t_L  g_copy_irq (.A(copy_done_n), .B(copy_enable_n), .Y(copy_irq));
    AO21x1_ASAP7_75t_L  g_irq (.A1(copy_irq), .A2(copy_irq), .B(irq_old), .Y(irq_new));

endmodule
