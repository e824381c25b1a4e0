// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

    localparam CHAINS = 8;
    localparam LIMIT = 16384;
    localparam HALF = 5;

    reg         clk = 1'b0;
    reg         pclk = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    wire [31:0] m_axis_tdata;
    wire [31:0] apb_prdata;
    wire        m_axis_tvalid;
    wire        s_axis_a_tready;
    wire        s_axis_b_tready;
    wire        apb_pready;
    wire        apb_pslverr;

    // test mode and shift throughout
    sdeq dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .pclk            (pclk),
        .presetn         (1'b1),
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
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    reg [CHAINS-1:0] pattern  [0:LIMIT-1];
    reg [CHAINS-1:0] observed [0:LIMIT-1];
    integer length   [0:CHAINS-1];
    integer inverted [0:CHAINS-1];

    reg [8*256-1:0] path;
    integer file;
    integer seed;
    integer index;
    integer chain_length;
    integer chain_inverted;
    integer loaded;
    integer longest;
    integer cycles;
    integer cycle;
    integer chain;
    integer mismatches;
    integer failed;
    integer delay;
    integer polarity;
    integer misses;
    integer best_delay;
    integer best_polarity;
    integer best_misses;

    // count the misses of one chain at a delay and polarity
    function integer count_misses(input integer which, input integer lag, input integer flip);
        integer at;
        begin
            count_misses = 0;
            for (at = lag; at < cycles; at = at + 1) begin
                if (observed[at][which] !== (pattern[at - lag][which] ^ flip[0])) begin
                    count_misses = count_misses + 1;
                end
            end
        end
    endfunction

    initial begin
        // read the traced chains
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan: no +chains=FILE");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan: cannot open %0s", path);
        end
        loaded = 0;
        longest = 0;
        while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_inverted) == 3) begin
            if (index < 0 || index >= CHAINS || chain_length < 1) begin
                $fatal(1, "scan: bad chain line %0d %0d %0d", index, chain_length, chain_inverted);
            end
            length[index] = chain_length;
            inverted[index] = chain_inverted;
            loaded = loaded + 1;
            if (chain_length > longest) begin
                longest = chain_length;
            end
        end
        $fclose(file);
        if (loaded != CHAINS) begin
            $fatal(1, "scan: %0d chains in %0s, expected %0d", loaded, path, CHAINS);
        end

        // More than twice the longest chain, so that every flop carries
        // pattern bits for at least one full chain length.
        cycles = 2 * longest + 64;
        if (cycles > LIMIT) begin
            $fatal(1, "scan: %0d cycles exceed the pattern store", cycles);
        end
        $display("scan: shifting %0d cycles on clk and pclk, seed %0d", cycles, seed);
        $fflush;

        // shift, sampling each output before the next rising edge
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            observed[cycle] = scan_out;
            pattern[cycle] = $random(seed);
            scan_in = pattern[cycle];
            #HALF;
            clk = 1'b1;
            pclk = 1'b1;
            #HALF;
            clk = 1'b0;
            pclk = 1'b0;
            if (cycle % 256 == 255) begin
                $display("scan: %0d of %0d cycles", cycle + 1, cycles);
                $fflush;
            end
        end

        // compare each output with its input, delayed by the chain length
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            mismatches = count_misses(chain, length[chain], inverted[chain]);
            $display("scan: chain %0d: length %0d, %0s, %0d cycles, %0d compared, %0d mismatches",
                     chain, length[chain], inverted[chain] ? "inverted" : "true", cycles,
                     cycles - length[chain], mismatches);
            if (mismatches != 0) begin
                failed = failed + 1;

                // find the delay that fits best, to say what went wrong
                best_misses = cycles;
                best_delay = 0;
                best_polarity = 0;
                for (delay = 1; delay <= cycles / 2; delay = delay + 1) begin
                    for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
                        misses = count_misses(chain, delay, polarity);
                        if (misses * (cycles - best_delay) < best_misses * (cycles - delay)) begin
                            best_misses = misses;
                            best_delay = delay;
                            best_polarity = polarity;
                        end
                    end
                end
                if (best_misses * 10 > cycles - best_delay) begin
                    $display("scan: chain %0d: no delay fits the output", chain);
                end else begin
                    $display("scan: chain %0d: best fit is a delay of %0d, %0s, with %0d mismatches of %0d",
                             chain, best_delay, best_polarity ? "inverted" : "true", best_misses,
                             cycles - best_delay);
                end
            end
        end

        if (failed != 0) begin
            $display("scan: shift FAIL (%0d of %0d chains)", failed, CHAINS);
            $fatal(1, "scan: shift failed");
        end
        $display("scan: shift PASS");
        $finish;
    end

endmodule
