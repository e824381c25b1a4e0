// Feedforward filter and its LMS

module sdeq_ffe #(
    parameter FF_TAPS = 5
) (
    input             clk,
    input             rst,
    input             scan_en,
    input             adv,
    input      [10:1] symbol_stage,
    input      [31:0] deskewed,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [6:0]  ff_enable,
    /* verilator lint_on UNUSEDSIGNAL */
    input             adapt,
    input      [3:0]  mu,
    input      [1:0]  error_sign,
    input      [2:0]  coef_select,
    output reg [12:0] y_i,
    output reg [12:0] y_q,
    output reg [23:0] coef_readback
);

    localparam REFERENCE_TAP = 2;
    localparam TAP_BITS      = 16 * FF_TAPS;

    reg  [TAP_BITS+15:0]    line;
    wire [TAP_BITS-1:0]     tap_data = line[TAP_BITS+15:16];
    wire [TAP_BITS-1:0]     pipe [2:9];
    wire [12*FF_TAPS-1:0]   coef_i_all;
    wire [12*FF_TAPS-1:0]   coef_q_all;
    wire [40*FF_TAPS-1:0]   product_all;
    wire                    line_clk;
    wire                    product_clk;
    wire                    sum_clk;
    wire [8:2]              pipe_clk;
    wire                    stage9_clk;

    // Shift in one beat per symbol of this branch. Word 0 keeps the later
    // sample of the newest beat, which becomes tap 1 of the next symbol.
    sdeq_clock_gate u_line_gate (
        .clk       (clk),
        .enable    ((adv & symbol_stage[1]) | rst),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    always @(posedge line_clk) begin
        if (rst) begin
            line <= {(TAP_BITS+16){1'b0}};
        end else begin
            line <= {line[TAP_BITS-17:0], deskewed[15:0], deskewed[31:16]};
        end
    end

    // carry the tap data to stage 9
    assign pipe[2] = tap_data;

    genvar k;
    generate
        for (k = 2; k <= 8; k = k + 1) begin : g_pipe
            reg [TAP_BITS-1:0] data;

            sdeq_clock_gate u_gate (
                .clk       (clk),
                .enable    ((adv & symbol_stage[k]) | rst),
                .scan_en   (scan_en),
                .gated_clk (pipe_clk[k])
            );

            always @(posedge pipe_clk[k]) begin
                if (rst) begin
                    data <= {TAP_BITS{1'b0}};
                end else begin
                    data <= pipe[k];
                end
            end

            assign pipe[k+1] = data;
        end
    endgenerate

    sdeq_clock_gate u_stage9_gate (
        .clk       (clk),
        .enable    ((adv & symbol_stage[9]) | rst),
        .scan_en   (scan_en),
        .gated_clk (stage9_clk)
    );

    // per tap products and coefficients
    genvar j;
    generate
        for (j = 0; j < FF_TAPS; j = j + 1) begin : g_tap
            reg  signed [11:0] coef_i;
            reg  signed [11:0] coef_q;
            wire signed [7:0]  data_i = tap_data[16*j+7:16*j];
            wire signed [7:0]  data_q = tap_data[16*j+15:16*j+8];
            // Put the data first, so that the 8-bit operand is Booth recoded.
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [19:0] full_ii = data_i * coef_i;
            wire signed [19:0] full_qq = data_q * coef_q;
            wire signed [19:0] full_iq = data_q * coef_i;
            wire signed [19:0] full_qi = data_i * coef_q;
            /* verilator lint_on UNUSEDSIGNAL */

            assign product_all[40*j+39:40*j] = {full_qi[19:10], full_iq[19:10], full_qq[19:10], full_ii[19:10]};
            assign coef_i_all[12*j+11:12*j] = coef_i;
            assign coef_q_all[12*j+11:12*j] = coef_q;

            // Keep dI+dQ, dI-dQ, both less one, and a sign copy per tap at
            // stage 9, so that stage 10 only selects, shifts and adds.
            wire signed [9:0] stage9_i = {{2{pipe[9][16*j+7]}}, pipe[9][16*j+7:16*j]};
            wire signed [9:0] stage9_q = {{2{pipe[9][16*j+15]}}, pipe[9][16*j+15:16*j+8]};
            wire signed [9:0] stage9_sum = stage9_i + stage9_q;
            wire signed [9:0] stage9_diff = stage9_i - stage9_q;
            reg  signed [9:0] data_sum;
            reg  signed [9:0] data_diff;
            reg  signed [9:0] data_sum_less;
            reg  signed [9:0] data_diff_less;
            reg         [1:0] sign;

            always @(posedge stage9_clk) begin
                if (rst) begin
                    data_sum  <= 10'sd0;
                    data_diff <= 10'sd0;
                    data_sum_less  <= 10'sd0;
                    data_diff_less <= 10'sd0;
                    sign      <= 2'b00;
                end else begin
                    data_sum  <= stage9_sum;
                    data_diff <= stage9_diff;
                    data_sum_less  <= stage9_sum - 10'sd1;
                    data_diff_less <= stage9_diff - 10'sd1;
                    sign      <= error_sign;
                end
            end

            // Pick +-(dI+dQ) or +-(dI-dQ) for each part and round the step to
            // nearest with ties toward zero. A base of zero or more rounds its
            // value less one half up; the error sign then negates the result
            // as its inverse plus the carry. Ties must not all go one way,
            // because that walks tap 4 and feedback tap 1 together.
            wire               swap = sign[0] ^ sign[1];
            wire               round = (mu != 4'd0);
            wire signed [9:0]  base_i = swap ? data_diff : data_sum;
            wire signed [9:0]  base_q = swap ? data_sum : data_diff;
            wire signed [9:0]  base_less_i = swap ? data_diff_less : data_sum_less;
            wire signed [9:0]  base_less_q = swap ? data_sum_less : data_diff_less;
            wire signed [9:0]  operand_i = (round & ~base_i[9]) ? base_less_i : base_i;
            wire signed [9:0]  operand_q = (round & ~base_q[9]) ? base_less_q : base_q;
            wire signed [10:0] shifted_i = $signed({operand_i, 1'b0}) >>> mu;
            wire signed [10:0] shifted_q = $signed({operand_q, 1'b0}) >>> mu;
            wire [12:0] step_i = {{3{shifted_i[10]}}, shifted_i[10:1]} ^ {13{sign[0]}};
            wire [12:0] step_q = {{3{shifted_q[10]}}, shifted_q[10:1]} ^ {13{sign[1]}};
            wire        carry_i = (round & shifted_i[0]) ^ sign[0];
            wire        carry_q = (round & shifted_q[0]) ^ sign[1];
            wire [12:0] sum_i = {coef_i[11], coef_i} + step_i + {12'd0, carry_i};
            wire [12:0] sum_q = {coef_q[11], coef_q} + step_q + {12'd0, carry_q};
            wire [11:0] next_i = (sum_i[12] == sum_i[11]) ? sum_i[11:0] : {sum_i[12], {11{~sum_i[12]}}};
            wire [11:0] next_q = (sum_q[12] == sum_q[11]) ? sum_q[11:0] : {sum_q[12], {11{~sum_q[12]}}};
            wire        nonzero = |{coef_i, coef_q};
            wire        coef_clk;

            // Clock a disabled tap only while it still has to be cleared.
            sdeq_clock_gate u_coef_gate (
                .clk       (clk),
                .enable    ((adv & (ff_enable[j] ? (symbol_stage[10] & adapt) : nonzero)) | rst),
                .scan_en   (scan_en),
                .gated_clk (coef_clk)
            );

            always @(posedge coef_clk) begin
                if (rst) begin
                    coef_i <= (j == REFERENCE_TAP) ? 12'sd1024 : 12'sd0;
                    coef_q <= 12'sd0;
                end else if (!ff_enable[j]) begin
                    coef_i <= 12'sd0;
                    coef_q <= 12'sd0;
                end else begin
                    coef_i <= next_i;
                    coef_q <= next_q;
                end
            end
        end
    endgenerate

    // Register the truncated products at stage 2 and leave the subtraction
    // to the stage 3 adder tree, which keeps the multiplier stage short.
    reg [40*FF_TAPS-1:0] product;

    sdeq_clock_gate u_product_gate (
        .clk       (clk),
        .enable    ((adv & symbol_stage[2]) | rst),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always @(posedge product_clk) begin
        if (rst) begin
            product <= {(40*FF_TAPS){1'b0}};
        end else begin
            product <= product_all;
        end
    end

    // add the taps at stage 3
    reg [12:0] total_i;
    reg [12:0] total_q;
    integer t;

    always @* begin
        total_i = 13'd0;
        total_q = 13'd0;
        for (t = 0; t < FF_TAPS; t = t + 1) begin
            total_i = total_i + {{3{product[40*t+9]}}, product[40*t+:10]}
                              - {{3{product[40*t+19]}}, product[40*t+10+:10]};
            total_q = total_q + {{3{product[40*t+29]}}, product[40*t+20+:10]}
                              + {{3{product[40*t+39]}}, product[40*t+30+:10]};
        end
    end

    sdeq_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    ((adv & symbol_stage[3]) | rst),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always @(posedge sum_clk) begin
        if (rst) begin
            y_i <= 13'd0;
            y_q <= 13'd0;
        end else begin
            y_i <= total_i;
            y_q <= total_q;
        end
    end

    // select the coefficient for readback
    integer s;

    always @* begin
        coef_readback = 24'd0;
        for (s = 0; s < FF_TAPS; s = s + 1) begin
            if (coef_select == s[2:0]) begin
                coef_readback = {coef_q_all[12*s+:12], coef_i_all[12*s+:12]};
            end
        end
    end

endmodule
