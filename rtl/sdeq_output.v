// Lock average and output register

module sdeq_output (
    input             clk,
    input             rst,
    input             scan_en,
    input             adv,
    input             symbol_valid9,
    input      [9:0]  error_magnitude,
    input      [14:0] lock_on,
    input      [14:0] lock_off,
    input             out_valid,
    input      [9:0]  out_sample_i,
    input      [9:0]  out_sample_q,
    input      [5:0]  out_decision,
    output     [31:0] m_axis_tdata,
    output reg        m_axis_tvalid,
    output reg        lock,
    output reg [14:0] error_average
);

    reg  [26:0] beat;
    wire        average_clk;
    wire        beat_clk;
    wire [14:0] average_next = error_average - {5'd0, error_average[14:5]}
                             + {5'd0, error_magnitude};
    wire        locked = lock | (average_next < lock_on);

    // update the running error average and the lock with hysteresis
    sdeq_clock_gate u_average_gate (
        .clk       (clk),
        .enable    ((adv & symbol_valid9) | rst),
        .scan_en   (scan_en),
        .gated_clk (average_clk)
    );

    always @(posedge average_clk) begin
        if (rst) begin
            error_average <= 15'd32736;
            lock          <= 1'b0;
        end else begin
            error_average <= average_next;
            lock          <= locked & !(average_next > lock_off);
        end
    end

    // load the beat and pulse tvalid once per beat
    sdeq_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    ((adv & out_valid) | rst),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk) begin
        if (rst) begin
            beat <= 27'd0;
        end else begin
            beat <= {lock, out_decision, out_sample_q, out_sample_i};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
        end else begin
            m_axis_tvalid <= adv & out_valid;
        end
    end

    assign m_axis_tdata = {5'd0, beat};

endmodule
