// Behavioural model of fakeregfile_64x64

module fakeregfile_64x64 (
    input             rclk,
    input             ren_in,
    input  [5:0]     raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input  [5:0]     waddr_in,
    input  [63:0]     wdata_in,
    input  [63:0]     wmask_in
);

    reg [63:0] memory [0:63];

    // write the masked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read of the word being written in the same cycle is undefined in the
    // macro, so it returns X here. Read data hold while ren_in is low.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
