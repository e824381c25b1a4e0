// Configuration crossing to the core

module sdeq_cfg_cdc (
    input         pclk,
    input         prst,
    input         scan_en,
    input  [67:0] cfg_regs,
    input         cfg_write,
    input         clear_write,
    input         clear_bit,
    output        core_up,
    input         clk,
    input         rst,
    output        cfg_land,
    output [67:0] cfg_word,
    output        cfg_clear,
    output        core_link,
    output        apb_down
);

    reg         apb_down_q;
    reg         request_q;
    reg         pending_q;
    reg         clear_pending_q;
    reg  [67:0] held_word;
    reg         held_clear;
    wire        core_down;
    wire        ack_synced;
    wire        start;
    wire        held_clk;

    reg         core_down_q;
    reg         ack_q;
    reg         land_q;
    reg         seen_q;
    reg         link_q;
    wire        request_synced;
    wire        echo;

    // carry each reset state across
    always @(posedge pclk) begin
        apb_down_q <= prst;
    end

    always @(posedge clk) begin
        core_down_q <= rst;
    end

    sdeq_sync u_core_down_sync (
        .clk    (pclk),
        .data   (core_down_q),
        .synced (core_down)
    );

    sdeq_sync u_apb_down_sync (
        .clk    (clk),
        .data   (apb_down_q),
        .synced (apb_down)
    );

    // echo the APB view of the core reset
    sdeq_sync u_echo_sync (
        .clk    (clk),
        .data   (core_down),
        .synced (echo)
    );

    assign core_up = ~core_down;

    // start a transfer when one is owed and none is in flight
    sdeq_sync u_ack_sync (
        .clk    (pclk),
        .data   (ack_q),
        .synced (ack_synced)
    );

    assign start = pending_q & ~(request_q ^ ack_synced) & ~core_down;

    // A core reset leaves a transfer owed, which is the core's request for
    // the configuration once the reset ends.
    always @(posedge pclk) begin
        if (prst) begin
            request_q       <= 1'b0;
            pending_q       <= 1'b1;
            clear_pending_q <= 1'b0;
        end else if (core_down) begin
            request_q       <= 1'b0;
            pending_q       <= 1'b1;
            clear_pending_q <= clear_pending_q | (clear_write & clear_bit);
        end else begin
            if (start) begin
                request_q <= ~request_q;
            end
            pending_q       <= (pending_q & ~start) | cfg_write | clear_write;
            clear_pending_q <= (clear_pending_q & ~start) |
                               (clear_write & clear_bit);
        end
    end

    // hold the data until the next start
    sdeq_clock_gate u_held_gate (
        .clk       (pclk),
        .enable    (start | prst),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk) begin
        if (prst) begin
            held_word  <= 68'd0;
            held_clear <= 1'b0;
        end else begin
            held_word  <= cfg_regs;
            held_clear <= clear_pending_q;
        end
    end

    // The core answers only after the APB side has seen its reset come and
    // go, because a short core reset can end before the APB side has
    // cleared its request.
    sdeq_sync u_request_sync (
        .clk    (clk),
        .data   (request_q),
        .synced (request_synced)
    );

    always @(posedge clk) begin
        if (rst) begin
            seen_q <= 1'b0;
            link_q <= 1'b0;
        end else begin
            seen_q <= seen_q | echo;
            link_q <= link_q | (seen_q & ~echo);
        end
    end

    // land for one cycle and acknowledge
    always @(posedge clk) begin
        if (rst || apb_down) begin
            ack_q  <= 1'b0;
            land_q <= 1'b0;
        end else begin
            land_q <= link_q & (request_synced ^ ack_q);
            if (link_q) begin
                ack_q <= request_synced;
            end
        end
    end

    assign cfg_land  = land_q;
    assign cfg_word  = held_word;
    assign cfg_clear = held_clear;
    assign core_link = link_q;

endmodule
