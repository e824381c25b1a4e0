// APB3 slave

module sdeq_apb #(
    parameter FF_TAPS = 5
) (
    input             pclk,
    input             prst,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [11:0] paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input             psel,
    input             pwrite,
    input      [31:0] pwdata,
    output reg [31:0] prdata,
    output reg        pready,
    output reg        pslverr,
    output            write_ctrl,
    output            write_step,
    output            write_deskew,
    output            write_tap_en,
    output            write_lock,
    output            write_coef_sel,
    output     [31:0] write_data,
    output            cfg_write,
    output            clear_write,
    output            clear_bit,
    input      [67:0] cfg_word,
    input      [4:0]  coef_sel,
    input             core_up,
    output            read_start,
    output     [2:0]  read_index,
    input             read_done,
    input             read_fail,
    input      [31:0] read_data
);

    localparam [3:0] PARAM_TAPS = FF_TAPS;

    reg         waiting_q;
    reg  [31:0] local_value;
    wire [9:0]  word = paddr[11:2];
    wire        mapped = (word <= 10'd12);
    wire        core_register = mapped & (word >= 10'd8);
    wire        writable = (word <= 10'd5) | (word == 10'd7);
    wire        handle = psel & ~pready & ~waiting_q;
    wire        write = handle & pwrite;

    // Take each transfer in its first cycle with psel, which is the setup
    // phase, or the access phase of a transfer that waited out a reset.
    assign write_ctrl     = write & (word == 10'd0);
    assign write_step     = write & (word == 10'd1);
    assign write_deskew   = write & (word == 10'd2);
    assign write_tap_en   = write & (word == 10'd3);
    assign write_lock     = write & (word == 10'd4);
    assign write_coef_sel = write & (word == 10'd5);
    assign write_data     = pwdata;

    assign cfg_write   = write & (word <= 10'd4);
    assign clear_write = write & (word == 10'd7);
    assign clear_bit   = pwdata[0];

    assign read_start = handle & ~pwrite & core_register & core_up;
    assign read_index = word[2:0];

    // read the local registers
    always @(*) begin
        case (word)
            10'd0:   local_value = {28'd0, cfg_word[3:0]};
            10'd1:   local_value = {20'd0, cfg_word[11:8], 4'd0, cfg_word[7:4]};
            10'd2:   local_value = {18'd0, cfg_word[23:18], 2'd0, cfg_word[17:12]};
            10'd3:   local_value = {17'd0, cfg_word[37:31], 1'd0, cfg_word[30:24]};
            10'd4:   local_value = {1'd0, cfg_word[67:53], 1'd0, cfg_word[52:38]};
            10'd5:   local_value = {27'd0, coef_sel};
            10'd6:   local_value = {24'd0, 4'd2, PARAM_TAPS};
            default: local_value = 32'd0;
        endcase
    end

    // respond from flops
    always @(posedge pclk) begin
        if (prst) begin
            pready    <= 1'b0;
            pslverr   <= 1'b0;
            prdata    <= 32'd0;
            waiting_q <= 1'b0;
        end else if (pready) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
        end else if (waiting_q) begin
            if (read_fail) begin
                pready    <= 1'b1;
                pslverr   <= 1'b1;
                waiting_q <= 1'b0;
            end else if (read_done) begin
                pready    <= 1'b1;
                prdata    <= read_data;
                waiting_q <= 1'b0;
            end
        end else if (psel) begin
            if (pwrite) begin
                pready  <= 1'b1;
                pslverr <= ~writable;
            end else if (core_register && core_up) begin
                waiting_q <= 1'b1;
            end else begin
                pready  <= 1'b1;
                pslverr <= ~mapped | core_register;
                prdata  <= local_value;
            end
        end
    end

endmodule
