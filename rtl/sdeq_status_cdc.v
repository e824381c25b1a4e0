// Core readback crossing to APB

module sdeq_status_cdc #(
    parameter FF_TAPS = 5
) (
    input         pclk,
    input         prst,
    input         scan_en,
    input         core_up,
    input         read_start,
    input  [2:0]  read_index,
    input  [4:0]  read_coef_sel,
    output        read_done,
    output        read_fail,
    output [31:0] read_data,
    input         clk,
    input         rst,
    input         core_link,
    input         apb_down,
    output [2:0]  coef_tap,
    input         mismatch,
    input         lock,
    input         ready,
    input  [31:0] applied,
    input  [31:0] symbols,
    input  [14:0] error_average,
    input  [23:0] coef_a,
    input  [23:0] coef_b,
    input  [23:0] coef_fb
);

    reg         request_q;
    reg         waiting_q;
    reg  [2:0]  index_q;
    reg  [4:0]  select_q;
    wire        ack_synced;
    wire        held_clk;

    reg         ack_q;
    reg  [31:0] value_q;
    reg  [23:0] coef;
    reg  [31:0] value;
    wire        request_synced;
    wire        sample;
    wire        tap_exists;
    wire        value_clk;

    // hold the address and COEF_SEL with the request
    sdeq_clock_gate u_held_gate (
        .clk       (pclk),
        .enable    (read_start | prst),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk) begin
        if (prst) begin
            index_q  <= 3'd0;
            select_q <= 5'd0;
        end else begin
            index_q  <= read_index;
            select_q <= read_coef_sel;
        end
    end

    // toggle the request and wait for the acknowledge
    sdeq_sync u_ack_sync (
        .clk    (pclk),
        .data   (ack_q),
        .synced (ack_synced)
    );

    always @(posedge pclk) begin
        if (prst || !core_up) begin
            request_q <= 1'b0;
            waiting_q <= 1'b0;
        end else if (read_start) begin
            request_q <= ~request_q;
            waiting_q <= 1'b1;
        end else if (read_done) begin
            waiting_q <= 1'b0;
        end
    end

    assign read_done = waiting_q & core_up & (ack_synced == request_q);
    assign read_fail = waiting_q & ~core_up;
    assign read_data = value_q;

    // select the coefficient
    assign coef_tap   = select_q[2:0];
    assign tap_exists = (select_q[4:3] == 2'd2) ? (select_q[2:0] != 3'd7) :
                                                  ({29'd0, select_q[2:0]} < FF_TAPS);

    always @(*) begin
        case (select_q[4:3])
            2'd0:    coef = coef_a;
            2'd1:    coef = coef_b;
            2'd2:    coef = coef_fb;
            default: coef = 24'd0;
        endcase
        if (!tap_exists) begin
            coef = 24'd0;
        end
    end

    // select the register
    always @(*) begin
        case (index_q)
            3'd0:    value = {29'd0, ready, lock, mismatch};
            3'd1:    value = applied;
            3'd2:    value = symbols;
            3'd3:    value = {4'd0, coef[23:12], 4'd0, coef[11:0]};
            3'd4:    value = {17'd0, error_average};
            default: value = 32'd0;
        endcase
    end

    // sample in one cycle and acknowledge
    sdeq_sync u_request_sync (
        .clk    (clk),
        .data   (request_q),
        .synced (request_synced)
    );

    assign sample = core_link & ~apb_down & (request_synced ^ ack_q);

    always @(posedge clk) begin
        if (rst || apb_down) begin
            ack_q <= 1'b0;
        end else if (sample) begin
            ack_q <= request_synced;
        end
    end

    sdeq_clock_gate u_value_gate (
        .clk       (clk),
        .enable    (sample | rst),
        .scan_en   (scan_en),
        .gated_clk (value_clk)
    );

    always @(posedge value_clk) begin
        if (rst) begin
            value_q <= 32'd0;
        end else begin
            value_q <= value;
        end
    end

endmodule
