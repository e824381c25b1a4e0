// APB register file

module sdeq_regs #(
    parameter FF_TAPS = 5
) (
    input         pclk,
    input         prst,
    input         scan_en,
    input         write_ctrl,
    input         write_step,
    input         write_deskew,
    input         write_tap_en,
    input         write_lock,
    input         write_coef_sel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0] write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output [67:0] cfg_word,
    output [4:0]  coef_sel
);

    localparam [6:0] FF_MASK = (7'd1 << FF_TAPS) - 7'd1;

    reg  [3:0]  ctrl;
    reg  [4:0]  select;
    reg  [3:0]  mu_ff;
    reg  [3:0]  mu_fb;
    reg  [5:0]  delay_a;
    reg  [5:0]  delay_b;
    reg  [6:0]  ff_en;
    reg  [6:0]  fb_en;
    reg  [14:0] lock_on;
    reg  [14:0] lock_off;
    wire        ctrl_clk;
    wire        step_clk;
    wire        deskew_clk;
    wire        tap_en_clk;
    wire        lock_clk;

    // store CTRL and COEF_SEL
    sdeq_clock_gate u_ctrl_gate (
        .clk       (pclk),
        .enable    (write_ctrl | write_coef_sel | prst),
        .scan_en   (scan_en),
        .gated_clk (ctrl_clk)
    );

    always @(posedge ctrl_clk) begin
        if (prst) begin
            ctrl   <= 4'hf;
            select <= 5'd0;
        end else begin
            if (write_ctrl) begin
                ctrl <= write_data[3:0];
            end
            if (write_coef_sel) begin
                select <= write_data[4:0];
            end
        end
    end

    // store STEP
    sdeq_clock_gate u_step_gate (
        .clk       (pclk),
        .enable    (write_step | prst),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
    );

    always @(posedge step_clk) begin
        if (prst) begin
            mu_ff <= 4'd6;
            mu_fb <= 4'd6;
        end else begin
            mu_ff <= write_data[3:0];
            mu_fb <= write_data[11:8];
        end
    end

    // store DESKEW
    sdeq_clock_gate u_deskew_gate (
        .clk       (pclk),
        .enable    (write_deskew | prst),
        .scan_en   (scan_en),
        .gated_clk (deskew_clk)
    );

    always @(posedge deskew_clk) begin
        if (prst) begin
            delay_a <= 6'd0;
            delay_b <= 6'd0;
        end else begin
            delay_a <= write_data[5:0];
            delay_b <= write_data[13:8];
        end
    end

    // store TAP_EN, keeping only the taps that exist
    sdeq_clock_gate u_tap_en_gate (
        .clk       (pclk),
        .enable    (write_tap_en | prst),
        .scan_en   (scan_en),
        .gated_clk (tap_en_clk)
    );

    always @(posedge tap_en_clk) begin
        if (prst) begin
            ff_en <= FF_MASK;
            fb_en <= 7'h7f;
        end else begin
            ff_en <= write_data[6:0] & FF_MASK;
            fb_en <= write_data[14:8];
        end
    end

    // store LOCK
    sdeq_clock_gate u_lock_gate (
        .clk       (pclk),
        .enable    (write_lock | prst),
        .scan_en   (scan_en),
        .gated_clk (lock_clk)
    );

    always @(posedge lock_clk) begin
        if (prst) begin
            lock_on  <= 15'd512;
            lock_off <= 15'd1024;
        end else begin
            lock_on  <= write_data[14:0];
            lock_off <= write_data[30:16];
        end
    end

    assign cfg_word = {lock_off, lock_on, fb_en, ff_en, delay_b, delay_a,
                       mu_fb, mu_ff, ctrl};
    assign coef_sel = select;

endmodule
