// Branch deskew buffer

module sdeq_deskew (
    input         clk,
    input         rst,
    input         scan_en,
    input         adv,
    input         symbol_stage0,
    input  [5:0]  delay,
    input  [31:0] sample,
    output [31:0] deskewed
);

    reg  [5:0]  write_pointer;
    reg  [6:0]  fill;
    reg  [31:0] bypass;
    reg         use_bypass;
    reg         use_read;
    wire        step = adv & symbol_stage0;
    wire        delay_zero = (delay == 6'd0);
    wire [5:0]  read_address = write_pointer - delay;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        control_clk;
    wire        bypass_clk;

    // Delay 0 would read the word written at the same edge, so it skips the
    // read and takes the bypass register instead.
    sdeq_ram_64x64 u_ram (
        .clk           (clk),
        .read_enable   (step & ~delay_zero),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (step),
        .write_address (write_pointer),
        .write_data    ({32'd0, sample}),
        .write_mask    ({64{1'b1}})
    );

    // advance the pointer and fill count
    sdeq_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (step | rst),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    always @(posedge control_clk) begin
        if (rst) begin
            write_pointer <= 6'd0;
            fill          <= 7'd0;
            use_bypass    <= 1'b0;
            use_read      <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 6'd1;
            if (!fill[6]) begin
                fill <= fill + 7'd1;
            end
            use_bypass <= delay_zero;
            use_read   <= ~delay_zero & (fill >= {1'b0, delay});
        end
    end

    // hold the sample for delay 0
    sdeq_clock_gate u_bypass_gate (
        .clk       (clk),
        .enable    ((step & delay_zero) | rst),
        .scan_en   (scan_en),
        .gated_clk (bypass_clk)
    );

    always @(posedge bypass_clk) begin
        if (rst) begin
            bypass <= 32'd0;
        end else begin
            bypass <= sample;
        end
    end

    // select the stage 1 word, zero until the word has been written
    assign deskewed = use_bypass ? bypass :
                      use_read   ? read_data[31:0] : 32'd0;

endmodule
