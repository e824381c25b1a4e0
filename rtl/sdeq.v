// Space-diversity adaptive equalizer

module sdeq #(
    parameter FF_TAPS = 4
) (
    input         clk,
    input         rst_n,
    input  [31:0] s_axis_a_tdata,
    input         s_axis_a_tvalid,
    output        s_axis_a_tready,
    input  [31:0] s_axis_b_tdata,
    input         s_axis_b_tvalid,
    output        s_axis_b_tready,
    output [31:0] m_axis_tdata,
    output        m_axis_tvalid,
    input         pclk,
    input         presetn,
    input  [11:0] apb_paddr,
    input         apb_psel,
    /* verilator lint_off UNUSEDSIGNAL */
    input         apb_penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input         apb_pwrite,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,
    input         test_mode,
    input         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]  scan_out
);

    // step strobe copies, copy 0 staying in the control
    localparam ADV_DESKEW_A = 1;
    localparam ADV_DESKEW_B = 2;
    localparam ADV_FFE_A    = 3;
    localparam ADV_FFE_B    = 4;
    localparam ADV_COMBINE  = 5;
    localparam ADV_RSSE     = 6;
    localparam ADV_FB_LMS   = 7;
    localparam ADV_TRACE    = 8;
    localparam ADV_OUTPUT   = 9;
    localparam ADV_COPIES   = 10;

    wire                  core_reset;
    wire                  apb_reset;

    wire                  acc;
    wire [ADV_COPIES-1:0] adv;
    wire                  ready;
    wire [10:0]           sym_a;
    wire [10:0]           sym_b;
    wire [10:9]           sym_valid = sym_a[10:9] | sym_b[10:9];
    wire                  port_enable_a;
    wire                  port_enable_b;
    wire                  port_valid_a;
    wire                  port_valid_b;
    wire                  cfg_en_a;
    wire                  cfg_en_b;
    wire                  cfg_adapt_ff;
    wire                  cfg_adapt_fb;
    wire [3:0]            cfg_mu_ff;
    wire [3:0]            cfg_mu_fb;
    wire [5:0]            cfg_delay_a;
    wire [5:0]            cfg_delay_b;
    wire [6:0]            cfg_ff_en;
    wire [6:0]            cfg_fb_en;
    wire [14:0]           cfg_lock_on;
    wire [14:0]           cfg_lock_off;
    wire [31:0]           applied;
    wire [31:0]           symbols;
    wire                  mismatch;

    wire [31:0]           sample_a;
    wire [31:0]           sample_b;
    wire [31:0]           deskewed_a;
    wire [31:0]           deskewed_b;
    wire [12:0]           branch_a_i;
    wire [12:0]           branch_a_q;
    wire [12:0]           branch_b_i;
    wire [12:0]           branch_b_q;
    wire [23:0]           coef_a;
    wire [23:0]           coef_b;
    wire [23:0]           coef_fb;
    wire [12:0]           combined_i;
    wire [12:0]           combined_q;
    wire [503:0]          multiples;
    wire [1:0]            error_sign;
    wire [41:0]           regressor;
    wire [1:0]            best_state;
    wire [9:0]            equalized_i;
    wire [9:0]            equalized_q;
    wire [9:0]            error_magnitude;
    wire [31:0]           trace_word;
    wire                  out_valid;
    wire [9:0]            out_sample_i;
    wire [9:0]            out_sample_q;
    wire [5:0]            out_decision;
    wire                  lock;
    wire [14:0]           error_average;

    wire                  write_ctrl;
    wire                  write_step;
    wire                  write_deskew;
    wire                  write_tap_en;
    wire                  write_lock;
    wire                  write_coef_sel;
    wire [31:0]           write_data;
    wire                  cfg_write;
    wire                  clear_write;
    wire                  clear_bit;
    wire [67:0]           cfg_regs;
    wire [4:0]            coef_sel;
    wire                  core_up;
    wire                  read_start;
    wire [2:0]            read_index;
    wire                  read_done;
    wire                  read_fail;
    wire [31:0]           read_data;

    wire                  cfg_land;
    wire [67:0]           cfg_word;
    wire                  cfg_clear;
    wire                  core_link;
    wire                  apb_down;
    wire [2:0]            coef_tap;

    // resets
    sdeq_reset_sync u_core_reset_sync (
        .clk       (clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    sdeq_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .reset_n   (presetn),
        .test_mode (test_mode),
        .reset     (apb_reset)
    );

    // acceptance and configuration in force
    sdeq_control #(
        .FF_TAPS    (FF_TAPS),
        .ADV_COPIES (ADV_COPIES)
    ) u_control (
        .clk           (clk),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .port_valid_a  (port_valid_a),
        .port_valid_b  (port_valid_b),
        .cfg_land      (cfg_land),
        .cfg_word      (cfg_word),
        .cfg_clear     (cfg_clear),
        .acc           (acc),
        .adv           (adv),
        .ready         (ready),
        .sym_a         (sym_a),
        .sym_b         (sym_b),
        .port_enable_a (port_enable_a),
        .port_enable_b (port_enable_b),
        .cfg_en_a      (cfg_en_a),
        .cfg_en_b      (cfg_en_b),
        .cfg_adapt_ff  (cfg_adapt_ff),
        .cfg_adapt_fb  (cfg_adapt_fb),
        .cfg_mu_ff     (cfg_mu_ff),
        .cfg_mu_fb     (cfg_mu_fb),
        .cfg_delay_a   (cfg_delay_a),
        .cfg_delay_b   (cfg_delay_b),
        .cfg_ff_en     (cfg_ff_en),
        .cfg_fb_en     (cfg_fb_en),
        .cfg_lock_on   (cfg_lock_on),
        .cfg_lock_off  (cfg_lock_off),
        .applied       (applied),
        .symbols       (symbols),
        .mismatch      (mismatch)
    );

    assign s_axis_a_tready = ready;
    assign s_axis_b_tready = ready;

    // sample ports
    sdeq_input u_input_a (
        .clk           (clk),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .tdata         (s_axis_a_tdata),
        .tvalid        (s_axis_a_tvalid),
        .ready         (ready),
        .branch_enable (port_enable_a),
        .acc           (acc),
        .symbol_enable (cfg_en_a),
        .port_valid    (port_valid_a),
        .sample        (sample_a)
    );

    sdeq_input u_input_b (
        .clk           (clk),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .tdata         (s_axis_b_tdata),
        .tvalid        (s_axis_b_tvalid),
        .ready         (ready),
        .branch_enable (port_enable_b),
        .acc           (acc),
        .symbol_enable (cfg_en_b),
        .port_valid    (port_valid_b),
        .sample        (sample_b)
    );

    // deskew
    sdeq_deskew u_deskew_a (
        .clk           (clk),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .adv           (adv[ADV_DESKEW_A]),
        .symbol_stage0 (sym_a[0]),
        .delay         (cfg_delay_a),
        .sample        (sample_a),
        .deskewed      (deskewed_a)
    );

    sdeq_deskew u_deskew_b (
        .clk           (clk),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .adv           (adv[ADV_DESKEW_B]),
        .symbol_stage0 (sym_b[0]),
        .delay         (cfg_delay_b),
        .sample        (sample_b),
        .deskewed      (deskewed_b)
    );

    // feedforward filters
    sdeq_ffe #(
        .FF_TAPS (FF_TAPS)
    ) u_ffe_a (
        .clk           (clk),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .adv           (adv[ADV_FFE_A]),
        .symbol_stage  (sym_a[10:1]),
        .deskewed      (deskewed_a),
        .ff_enable     (cfg_ff_en),
        .adapt         (cfg_adapt_ff),
        .mu            (cfg_mu_ff),
        .error_sign    (error_sign),
        .coef_select   (coef_tap),
        .y_i           (branch_a_i),
        .y_q           (branch_a_q),
        .coef_readback (coef_a)
    );

    sdeq_ffe #(
        .FF_TAPS (FF_TAPS)
    ) u_ffe_b (
        .clk           (clk),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .adv           (adv[ADV_FFE_B]),
        .symbol_stage  (sym_b[10:1]),
        .deskewed      (deskewed_b),
        .ff_enable     (cfg_ff_en),
        .adapt         (cfg_adapt_ff),
        .mu            (cfg_mu_ff),
        .error_sign    (error_sign),
        .coef_select   (coef_tap),
        .y_i           (branch_b_i),
        .y_q           (branch_b_q),
        .coef_readback (coef_b)
    );

    // combiner
    sdeq_combine u_combine (
        .clk      (clk),
        .rst      (core_reset),
        .scan_en  (scan_en),
        .adv      (adv[ADV_COMBINE]),
        .symbol_a (sym_a[4]),
        .symbol_b (sym_b[4]),
        .a_i      (branch_a_i),
        .a_q      (branch_a_q),
        .b_i      (branch_b_i),
        .b_q      (branch_b_q),
        .y_i      (combined_i),
        .y_q      (combined_q)
    );

    // trellis and feedback taps
    sdeq_rsse u_rsse (
        .clk                  (clk),
        .rst                  (core_reset),
        .scan_en              (scan_en),
        .adv                  (adv[ADV_RSSE]),
        .y_i                  (combined_i),
        .y_q                  (combined_q),
        .multiples_tap_part_k (multiples),
        .error_sign           (error_sign),
        .regressor            (regressor),
        .best_state           (best_state),
        .sample_i             (equalized_i),
        .sample_q             (equalized_q),
        .error_magnitude      (error_magnitude),
        .trace_word           (trace_word)
    );

    sdeq_fb_lms u_fb_lms (
        .clk                  (clk),
        .rst                  (core_reset),
        .scan_en              (scan_en),
        .adv                  (adv[ADV_FB_LMS]),
        .symbol_valid         (sym_valid[10:9]),
        .fb_enable            (cfg_fb_en),
        .adapt                (cfg_adapt_fb),
        .mu                   (cfg_mu_fb),
        .error_sign           (error_sign),
        .regressor            (regressor),
        .coef_select          (coef_tap),
        .multiples_tap_part_k (multiples),
        .coef_readback        (coef_fb)
    );

    // traceback and output
    sdeq_trace u_trace (
        .clk           (clk),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .adv           (adv[ADV_TRACE]),
        .symbol_valid9 (sym_valid[9]),
        .trace_word    (trace_word),
        .sample_i      (equalized_i),
        .sample_q      (equalized_q),
        .best_state    (best_state),
        .out_valid     (out_valid),
        .out_sample_i  (out_sample_i),
        .out_sample_q  (out_sample_q),
        .out_decision  (out_decision)
    );

    sdeq_output u_output (
        .clk             (clk),
        .rst             (core_reset),
        .scan_en         (scan_en),
        .adv             (adv[ADV_OUTPUT]),
        .symbol_valid9   (sym_valid[9]),
        .error_magnitude (error_magnitude),
        .lock_on         (cfg_lock_on),
        .lock_off        (cfg_lock_off),
        .out_valid       (out_valid),
        .out_sample_i    (out_sample_i),
        .out_sample_q    (out_sample_q),
        .out_decision    (out_decision),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .lock            (lock),
        .error_average   (error_average)
    );

    // APB side
    sdeq_regs #(
        .FF_TAPS (FF_TAPS)
    ) u_regs (
        .pclk           (pclk),
        .prst           (apb_reset),
        .scan_en        (scan_en),
        .write_ctrl     (write_ctrl),
        .write_step     (write_step),
        .write_deskew   (write_deskew),
        .write_tap_en   (write_tap_en),
        .write_lock     (write_lock),
        .write_coef_sel (write_coef_sel),
        .write_data     (write_data),
        .cfg_word       (cfg_regs),
        .coef_sel       (coef_sel)
    );

    // The slave takes each transfer at its first cycle with psel, so it has
    // no use for penable.
    sdeq_apb #(
        .FF_TAPS (FF_TAPS)
    ) u_apb (
        .pclk           (pclk),
        .prst           (apb_reset),
        .paddr          (apb_paddr),
        .psel           (apb_psel),
        .pwrite         (apb_pwrite),
        .pwdata         (apb_pwdata),
        .prdata         (apb_prdata),
        .pready         (apb_pready),
        .pslverr        (apb_pslverr),
        .write_ctrl     (write_ctrl),
        .write_step     (write_step),
        .write_deskew   (write_deskew),
        .write_tap_en   (write_tap_en),
        .write_lock     (write_lock),
        .write_coef_sel (write_coef_sel),
        .write_data     (write_data),
        .cfg_write      (cfg_write),
        .clear_write    (clear_write),
        .clear_bit      (clear_bit),
        .cfg_word       (cfg_regs),
        .coef_sel       (coef_sel),
        .core_up        (core_up),
        .read_start     (read_start),
        .read_index     (read_index),
        .read_done      (read_done),
        .read_fail      (read_fail),
        .read_data      (read_data)
    );

    // clock domain crossings
    sdeq_cfg_cdc u_cfg_cdc (
        .pclk        (pclk),
        .prst        (apb_reset),
        .scan_en     (scan_en),
        .cfg_regs    (cfg_regs),
        .cfg_write   (cfg_write),
        .clear_write (clear_write),
        .clear_bit   (clear_bit),
        .core_up     (core_up),
        .clk         (clk),
        .rst         (core_reset),
        .cfg_land    (cfg_land),
        .cfg_word    (cfg_word),
        .cfg_clear   (cfg_clear),
        .core_link   (core_link),
        .apb_down    (apb_down)
    );

    sdeq_status_cdc #(
        .FF_TAPS (FF_TAPS)
    ) u_status_cdc (
        .pclk          (pclk),
        .prst          (apb_reset),
        .scan_en       (scan_en),
        .core_up       (core_up),
        .read_start    (read_start),
        .read_index    (read_index),
        .read_coef_sel (coef_sel),
        .read_done     (read_done),
        .read_fail     (read_fail),
        .read_data     (read_data),
        .clk           (clk),
        .rst           (core_reset),
        .core_link     (core_link),
        .apb_down      (apb_down),
        .coef_tap      (coef_tap),
        .mismatch      (mismatch),
        .lock          (lock),
        .ready         (ready),
        .applied       (applied),
        .symbols       (symbols),
        .error_average (error_average),
        .coef_a        (coef_a),
        .coef_b        (coef_b),
        .coef_fb       (coef_fb)
    );

    // The scan step stitches the chains from scan_in to scan_out after
    // synthesis, so the RTL leaves scan_in open and ties scan_out low.
    assign scan_out = 8'd0;

endmodule
