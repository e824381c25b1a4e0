// Traceback banks and decoded output

module sdeq_trace (
    input             clk,
    input             rst,
    input             scan_en,
    input             adv,
    input             symbol_valid9,
    input      [31:0] trace_word,
    input      [9:0]  sample_i,
    input      [9:0]  sample_q,
    input      [1:0]  best_state,
    output            out_valid,
    output     [9:0]  out_sample_i,
    output     [9:0]  out_sample_q,
    output     [5:0]  out_decision
);

    localparam [63:0] WORD_MASK     = 64'hFC0F_FFFF_FFFF_FFFF;
    localparam [63:0] DECISION_MASK = 64'h03F0_0000_0000_0000;

    reg  [6:0]   index;
    reg  [1:0]   phase;
    reg  [2:0]   filled;
    reg  [1:0]   start_state;
    reg  [1:0]   merge_state;
    reg  [1:0]   decode_state;
    wire         control_clk;
    wire         step = adv & symbol_valid9;
    wire         first = index == 7'd0;
    wire         last = index == 7'd127;
    wire         merging = filled != 3'd0;
    wire         decoding = filled[2] | (filled == 3'd3);
    wire         emitting = filled[2];
    wire [255:0] read_data;
    wire [63:0]  new_data;
    wire [63:0]  merge_data;
    wire [63:0]  rest_data;
    wire [63:0]  decode_data;
    wire [5:0]   decision = code(decode_data, decode_state);
    wire [63:0]  write_data = {6'd0, decision, sample_q, sample_i, trace_word};

    // Banks rotate by phase: the bank of the phase takes the new words and
    // is read forwards for the output, the one before it holds the merging
    // traceback, the next rests and the oldest is decoded.
    wire [1:0]   merge_bank = phase - 2'd1;
    wire [1:0]   rest_bank = phase - 2'd2;
    wire [1:0]   decode_bank = phase + 2'd1;
    wire [3:0]   read_enable;
    wire [27:0]  read_address;
    wire [3:0]   write_enable;
    wire [27:0]  write_address;
    wire [3:0]   is_new;

    assign new_data    = read_data[64*phase +: 64];
    assign merge_data  = read_data[64*merge_bank +: 64];
    assign rest_data   = read_data[64*rest_bank +: 64];
    assign decode_data = read_data[64*decode_bank +: 64];

    // The output read runs one address ahead of the new word, and the
    // decode write-back one address behind its read.
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            localparam [1:0] BANK = b;

            wire is_merge = merge_bank == BANK;
            wire is_decode = decode_bank == BANK;

            assign is_new[b]              = phase == BANK;
            assign read_enable[b]         = step & ((is_new[b] & emitting & !last)
                                                    | (is_merge & merging)
                                                    | (is_decode & decoding));
            assign read_address[7*b+6:7*b]  = is_new[b] ? index + 7'd1 : ~index;
            assign write_enable[b]        = step & (is_new[b] | (is_decode & decoding & !first));
            assign write_address[7*b+6:7*b] = is_new[b] ? index : 7'd0 - index;
        end
    endgenerate

    sdeq_ram_128x64 u_bank0 (
        .clk           (clk),
        .read_enable   (read_enable[0]),
        .read_address  (read_address[6:0]),
        .read_data     (read_data[63:0]),
        .write_enable  (write_enable[0]),
        .write_address (write_address[6:0]),
        .write_data    (write_data),
        .write_mask    (is_new[0] ? WORD_MASK : DECISION_MASK)
    );

    sdeq_ram_128x64 u_bank1 (
        .clk           (clk),
        .read_enable   (read_enable[1]),
        .read_address  (read_address[13:7]),
        .read_data     (read_data[127:64]),
        .write_enable  (write_enable[1]),
        .write_address (write_address[13:7]),
        .write_data    (write_data),
        .write_mask    (is_new[1] ? WORD_MASK : DECISION_MASK)
    );

    sdeq_ram_128x64 u_bank2 (
        .clk           (clk),
        .read_enable   (read_enable[2]),
        .read_address  (read_address[20:14]),
        .read_data     (read_data[191:128]),
        .write_enable  (write_enable[2]),
        .write_address (write_address[20:14]),
        .write_data    (write_data),
        .write_mask    (is_new[2] ? WORD_MASK : DECISION_MASK)
    );

    sdeq_ram_128x64 u_bank3 (
        .clk           (clk),
        .read_enable   (read_enable[3]),
        .read_address  (read_address[27:21]),
        .read_data     (read_data[255:192]),
        .write_enable  (write_enable[3]),
        .write_address (write_address[27:21]),
        .write_data    (write_data),
        .write_mask    (is_new[3] ? WORD_MASK : DECISION_MASK)
    );

    // step through the phases and follow the pointers
    sdeq_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (step | rst),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    always @(posedge control_clk) begin
        if (rst) begin
            index        <= 7'd0;
            phase        <= 2'd0;
            filled       <= 3'd0;
            start_state  <= 2'd0;
            merge_state  <= 2'd0;
            decode_state <= 2'd0;
        end else begin
            index <= index + 7'd1;
            if (last) begin
                phase <= phase + 2'd1;
                if (!filled[2]) begin
                    filled <= filled + 3'd1;
                end
                start_state <= best_state;
            end

            // The merged traceback ends on address 0 of the resting bank
            // and hands its state to the decode of the next bank.
            if (first) begin
                merge_state <= start_state;
                if (decoding) begin
                    decode_state <= pointer(rest_data, merge_state);
                end
            end else begin
                if (merging) begin
                    merge_state <= pointer(merge_data, merge_state);
                end
                if (decoding) begin
                    decode_state <= pointer(decode_data, decode_state);
                end
            end
        end
    end

    // Address 0 is decoded straight from the traceback read, because its
    // write-back would meet the new word.
    assign out_valid    = emitting;
    assign out_sample_i = new_data[41:32];
    assign out_sample_q = new_data[51:42];
    assign out_decision = first ? code(new_data, decode_state) : new_data[57:52];

    function automatic [1:0] pointer;
        input [63:0] word;
        input [1:0]  state;
        begin
            pointer = word[8*state +: 2];
        end
    endfunction

    function automatic [5:0] code;
        input [63:0] word;
        input [1:0]  state;
        begin
            code = word[8*state+2 +: 6];
        end
    endfunction

endmodule
