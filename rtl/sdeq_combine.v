// Branch combiner

module sdeq_combine (
    input             clk,
    input             rst,
    input             scan_en,
    input             adv,
    input             symbol_a,
    input             symbol_b,
    input      [12:0] a_i,
    input      [12:0] a_q,
    input      [12:0] b_i,
    input      [12:0] b_q,
    output reg [12:0] y_i,
    output reg [12:0] y_q
);

    wire        combine_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] both_i = {a_i[12], a_i} + {b_i[12], b_i} + 14'd1;
    wire [13:0] both_q = {a_q[12], a_q} + {b_q[12], b_q} + 14'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    sdeq_clock_gate u_gate (
        .clk       (clk),
        .enable    ((adv & (symbol_a | symbol_b)) | rst),
        .scan_en   (scan_en),
        .gated_clk (combine_clk)
    );

    // halve the sum, rounding half up, or pass one branch
    always @(posedge combine_clk) begin
        if (rst) begin
            y_i <= 13'd0;
            y_q <= 13'd0;
        end else if (symbol_a && symbol_b) begin
            y_i <= both_i[13:1];
            y_q <= both_q[13:1];
        end else if (symbol_a) begin
            y_i <= a_i;
            y_q <= a_q;
        end else begin
            y_i <= b_i;
            y_q <= b_q;
        end
    end

endmodule
