// Reset testbench

`timescale 1ps/1ps

module reset_tb;

    localparam RESET_CYCLES = 8;
    localparam RUN_CYCLES = 20;

    reg         clk = 1'b0;
    reg         pclk = 1'b0;
    reg         rst_n = 1'b0;
    reg         presetn = 1'b0;
    wire [7:0]  scan_out;
    wire [31:0] m_axis_tdata;
    wire [31:0] apb_prdata;
    wire        m_axis_tvalid;
    wire        s_axis_a_tready;
    wire        s_axis_b_tready;
    wire        apb_pready;
    wire        apb_pslverr;

    // functional mode, every input idle
    sdeq dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .s_axis_a_tdata  (32'd0),
        .s_axis_a_tvalid (1'b0),
        .s_axis_a_tready (s_axis_a_tready),
        .s_axis_b_tdata  (32'd0),
        .s_axis_b_tvalid (1'b0),
        .s_axis_b_tready (s_axis_b_tready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .apb_paddr       (12'd0),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_pwdata      (32'd0),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    // 1111 ps and 5000 ps clocks
    always begin
        #556 clk = 1'b1;
        #555 clk = 1'b0;
    end

    always begin
        #2500 pclk = 1'b1;
        #2500 pclk = 1'b0;
    end

    integer clk_cycles = 0;
    integer pclk_cycles = 0;

    always @(posedge clk) clk_cycles = clk_cycles + 1;
    always @(posedge pclk) pclk_cycles = pclk_cycles + 1;

    integer clk_release;
    integer pclk_release;
    integer unknown;

    function integer unknown_bits(input [31:0] value);
        integer bit_index;
        begin
            unknown_bits = 0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) begin
                    unknown_bits = unknown_bits + 1;
                end
            end
        end
    endfunction

    task show(input [8*24-1:0] label);
        begin
            $display("reset: %0s at %0d ps: m_axis_tvalid %b, s_axis_a_tready %b, s_axis_b_tready %b, apb_pready %b, apb_pslverr %b",
                     label, $time, m_axis_tvalid, s_axis_a_tready, s_axis_b_tready, apb_pready, apb_pslverr);
        end
    endtask

    // hold both resets, release each on its own falling edge
    initial begin
        $display("reset: rst_n and presetn low for %0d cycles of clk and pclk", RESET_CYCLES);
        wait (clk_cycles >= RESET_CYCLES && pclk_cycles >= RESET_CYCLES);
        @(negedge clk);
        show("in reset");
        rst_n = 1'b1;
        clk_release = clk_cycles;
        @(negedge pclk);
        presetn = 1'b1;
        pclk_release = pclk_cycles;
        $display("reset: released after %0d clk and %0d pclk cycles", clk_release, pclk_release);

        // check away from the clock edges
        wait (clk_cycles >= clk_release + RUN_CYCLES && pclk_cycles >= pclk_release + RUN_CYCLES);
        #200;
        show("after reset");
        $display("reset: m_axis_tdata has %0d unknown bits, apb_prdata %0d (not checked)",
                 unknown_bits(m_axis_tdata), unknown_bits(apb_prdata));

        unknown = unknown_bits({27'd0, m_axis_tvalid, s_axis_a_tready, s_axis_b_tready,
                                apb_pready, apb_pslverr});
        if (unknown != 0) begin
            $display("reset: FAIL (%0d control outputs unknown %0d clk cycles after release)",
                     unknown, clk_cycles - clk_release);
            $fatal(1, "reset: control outputs unknown");
        end
        $display("reset: PASS (%0d clk and %0d pclk cycles after release)",
                 clk_cycles - clk_release, pclk_cycles - pclk_release);
        $finish;
    end

endmodule
