// Sample port registers

module sdeq_input (
    input             clk,
    input             rst,
    input             scan_en,
    input      [31:0] tdata,
    input             tvalid,
    input             ready,
    input             branch_enable,
    input             acc,
    input             symbol_enable,
    output            port_valid,
    output reg [31:0] sample
);

    reg [31:0] tdata_q;
    reg        tvalid_q;
    reg        taken_q;
    wire       port_clk;
    wire       sample_clk;

    // Take the pins straight into flops. These have no reset because a reset
    // term would put a gate behind the pin, and port_valid masks them anyway.
    sdeq_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (branch_enable | rst),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always @(posedge port_clk) begin
        tdata_q <= tdata;
    end

    always @(posedge clk) begin
        tvalid_q <= tvalid;
    end

    // register the handshake qualifier beside the pin
    always @(posedge clk) begin
        if (rst) begin
            taken_q <= 1'b0;
        end else begin
            taken_q <= ready & branch_enable;
        end
    end

    assign port_valid = tvalid_q & taken_q;

    // convert offset binary at acceptance
    sdeq_clock_gate u_sample_gate (
        .clk       (clk),
        .enable    ((acc & symbol_enable) | rst),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always @(posedge sample_clk) begin
        if (rst) begin
            sample <= 32'd0;
        end else begin
            sample <= tdata_q ^ 32'h80808080;
        end
    end

endmodule
