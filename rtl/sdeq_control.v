// Acceptance, step strobe and configuration in force

module sdeq_control #(
    parameter FF_TAPS    = 5,
    parameter ADV_COPIES = 10
) (
    input                       clk,
    input                       rst,
    input                       scan_en,
    input                       port_valid_a,
    input                       port_valid_b,
    input                       cfg_land,
    input      [67:0]           cfg_word,
    input                       cfg_clear,
    output                      acc,
    output     [ADV_COPIES-1:0] adv,
    output reg                  ready,
    output     [10:0]           sym_a,
    output     [10:0]           sym_b,
    output                      port_enable_a,
    output                      port_enable_b,
    output                      cfg_en_a,
    output                      cfg_en_b,
    output                      cfg_adapt_ff,
    output                      cfg_adapt_fb,
    output     [3:0]            cfg_mu_ff,
    output     [3:0]            cfg_mu_fb,
    output     [5:0]            cfg_delay_a,
    output     [5:0]            cfg_delay_b,
    output     [6:0]            cfg_ff_en,
    output     [6:0]            cfg_fb_en,
    output     [14:0]           cfg_lock_on,
    output     [14:0]           cfg_lock_off,
    output reg [31:0]           applied,
    output reg [31:0]           symbols,
    output reg                  mismatch
);

    localparam [6:0]  FF_MASK     = (7'd1 << FF_TAPS) - 7'd1;
    localparam [67:0] CFG_DEFAULT = {15'd1024, 15'd512, 7'h7f, FF_MASK,
                                     6'd0, 6'd0, 4'd6, 4'd6, 4'hf};

    reg  [67:0] accept_cfg;
    reg  [67:2] step_cfg;
    reg         land_q;
    reg         stage0_a;
    reg         stage0_b;
    reg  [10:1] pipe_a;
    reg  [10:1] pipe_b;
    reg         applied_pending;
    wire        drop;
    wire        accept_clk;
    wire        step_cfg_clk;
    wire        pipe_clk;
    wire        count_clk;
    wire        applied_clk;

    // accept per the branch enables
    assign cfg_en_a = accept_cfg[0];
    assign cfg_en_b = accept_cfg[1];

    assign acc  = (port_valid_a | ~cfg_en_a) & (port_valid_b | ~cfg_en_b) &
                  (cfg_en_a | cfg_en_b);
    assign drop = cfg_en_a & cfg_en_b & (port_valid_a ^ port_valid_b);

    // The port registers load under the enable that judges their beat in the
    // next cycle, so a branch enabled by a landing takes its first beat at once.
    assign port_enable_a = cfg_land ? cfg_word[0] : cfg_en_a;
    assign port_enable_b = cfg_land ? cfg_word[1] : cfg_en_b;

    // Duplicate the step strobe, one copy per unit, to spread its fanout. The
    // keep stops synthesis from merging the copies back into one flop.
    genvar copy;
    generate
        for (copy = 0; copy < ADV_COPIES; copy = copy + 1) begin : g_adv
            reg step_q;

            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    step_q <= 1'b0;
                end else begin
                    step_q <= acc;
                end
            end

            assign adv[copy] = step_q;
        end
    endgenerate

    // take the landed configuration
    sdeq_clock_gate u_accept_gate (
        .clk       (clk),
        .enable    (cfg_land | rst),
        .scan_en   (scan_en),
        .gated_clk (accept_clk)
    );

    always @(posedge accept_clk) begin
        if (rst) begin
            accept_cfg <= CFG_DEFAULT;
        end else begin
            accept_cfg <= cfg_word;
        end
    end

    // follow one cycle later for the step
    always @(posedge clk) begin
        if (rst) begin
            land_q <= 1'b0;
        end else begin
            land_q <= cfg_land;
        end
    end

    sdeq_clock_gate u_step_cfg_gate (
        .clk       (clk),
        .enable    (land_q | rst),
        .scan_en   (scan_en),
        .gated_clk (step_cfg_clk)
    );

    always @(posedge step_cfg_clk) begin
        if (rst) begin
            step_cfg <= CFG_DEFAULT[67:2];
        end else begin
            step_cfg <= accept_cfg[67:2];
        end
    end

    assign cfg_adapt_ff = step_cfg[2];
    assign cfg_adapt_fb = step_cfg[3];
    assign cfg_mu_ff    = step_cfg[7:4];
    assign cfg_mu_fb    = step_cfg[11:8];
    assign cfg_delay_a  = step_cfg[17:12];
    assign cfg_delay_b  = step_cfg[23:18];
    assign cfg_ff_en    = step_cfg[30:24];
    assign cfg_fb_en    = step_cfg[37:31];
    assign cfg_lock_on  = step_cfg[52:38];
    assign cfg_lock_off = step_cfg[67:53];

    // carry the enables with each symbol
    always @(posedge clk) begin
        if (rst) begin
            stage0_a <= 1'b0;
            stage0_b <= 1'b0;
        end else if (acc) begin
            stage0_a <= cfg_en_a;
            stage0_b <= cfg_en_b;
        end
    end

    sdeq_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (adv[0] | rst),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    always @(posedge pipe_clk) begin
        if (rst) begin
            pipe_a <= 10'd0;
            pipe_b <= 10'd0;
        end else begin
            pipe_a <= sym_a[9:0];
            pipe_b <= sym_b[9:0];
        end
    end

    assign sym_a = {pipe_a, stage0_a};
    assign sym_b = {pipe_b, stage0_b};

    // count accepted symbols
    sdeq_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (acc | rst),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always @(posedge count_clk) begin
        if (rst) begin
            symbols <= 32'd0;
        end else begin
            symbols <= symbols + 32'd1;
        end
    end

    // record the first symbol under a new configuration
    always @(posedge clk) begin
        if (rst) begin
            applied_pending <= 1'b0;
        end else begin
            applied_pending <= cfg_land | (applied_pending & ~acc);
        end
    end

    sdeq_clock_gate u_applied_gate (
        .clk       (clk),
        .enable    ((acc & applied_pending) | rst),
        .scan_en   (scan_en),
        .gated_clk (applied_clk)
    );

    always @(posedge applied_clk) begin
        if (rst) begin
            applied <= 32'd0;
        end else begin
            applied <= symbols;
        end
    end

    // hold the mismatch, a new one winning over a clear
    always @(posedge clk) begin
        if (rst) begin
            mismatch <= 1'b0;
        end else begin
            mismatch <= drop | (mismatch & ~(cfg_land & cfg_clear));
        end
    end

    // raise ready once the requested configuration has landed
    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= ready | cfg_land;
        end
    end

endmodule
