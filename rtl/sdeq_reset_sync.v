// Reset synchronizer

module sdeq_reset_sync (
    input  clk,
    input  reset_n,
    input  test_mode,
    output reset
);

    reg stage1_q;
    reg stage2_q;
    reg stage3_q;
    reg stage4_q;

    // clear at once, release on the clock
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // Two plain flops follow, so that the reset is also asserted on a clock
    // edge and every register of the domain sees a synchronous reset.
    always @(posedge clk) begin
        stage3_q <= stage2_q;
        stage4_q <= stage3_q;
    end

    // bypass in test mode
    assign reset = test_mode ? ~reset_n : ~stage4_q;

endmodule
