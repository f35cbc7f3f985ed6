// ============================================================================
// start_state_probe.sv    samples the start state of each SRAM model
// ============================================================================

`timescale 1ns/1ps

package start_state_pkg;

    int macros  = 0;
    int words   = 0;
    int unknown = 0;
    int zero    = 0;
    logic [127:0] first_word = '0;
    int differ  = 0;

    function automatic void sample(input logic [127:0] word);
        if (words == 0) first_word = word;
        words++;
        if ($isunknown(word)) unknown++;
        else if (word == '0) zero++;
        if (word !== first_word) differ++;
    endfunction

endpackage

// Bound into every SRAM model. It reads three words before the first clock
// edge, so they still hold the start state.
module start_state_probe #(
    parameter int WIDTH = 64
) (
    input logic [WIDTH-1:0] low,
    input logic [WIDTH-1:0] middle,
    input logic [WIDTH-1:0] high
);

    initial begin
        #0.05;
        start_state_pkg::macros++;
        start_state_pkg::sample(128'(low));
        start_state_pkg::sample(128'(middle));
        start_state_pkg::sample(128'(high));
    end

endmodule

bind fakeram_256x64  start_state_probe #(.WIDTH(64))  u_start_probe (.low(mem[0]), .middle(mem[127]), .high(mem[255]));
bind fakeram_256x128 start_state_probe #(.WIDTH(128)) u_start_probe (.low(mem[0]), .middle(mem[127]), .high(mem[255]));
