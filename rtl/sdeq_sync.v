// Two-flop synchronizer

module sdeq_sync (
    input  clk,
    input  data,
    output synced
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk) begin
        stage1_q <= data;
        stage2_q <= stage1_q;
    end

    assign synced = stage2_q;

endmodule
