// Reduced-state sequence estimator

module sdeq_rsse (
    input              clk,
    input              rst,
    input              scan_en,
    input              adv,
    input      [12:0]  y_i,
    input      [12:0]  y_q,
    input      [503:0] multiples_tap_part_k,
    output reg [1:0]   error_sign,
    output reg [41:0]  regressor,
    output reg [1:0]   best_state,
    output reg [9:0]   sample_i,
    output reg [9:0]   sample_q,
    output reg [9:0]   error_magnitude,
    output reg [31:0]  trace_word
);

    // level 1, per state {Q, I}
    wire [111:0] level_one;

    // level 2, per predecessor q and state s at index 4q+s
    wire [639:0] branch_metric;
    wire [127:0] decision_low;
    wire [63:0]  error_negative;
    wire [319:0] candidate;
    reg          decisions_ready;

    // survivors
    wire [47:0]  metric;
    wire [7:0]   pointer;
    wire [167:0] history;
    wire [23:0]  leaving;
    wire [7:0]   survivor_sign;
    wire [79:0]  survivor_sample;
    wire [39:0]  survivor_magnitude;

    wire         level_one_clk;
    wire [3:0]   level_two_clk;
    wire         survivor_clk;
    wire         best_clk;

    genvar r, q, s, x;

    // Level 1: remove the feedback of taps 3 to 7

    sdeq_clock_gate u_level_one_gate (
        .clk       (clk),
        .enable    (adv | rst),
        .scan_en   (scan_en),
        .gated_clk (level_one_clk)
    );

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_level_one
            reg [13:0] sum_i;
            reg [13:0] sum_q;
            reg [27:0] result;
            reg [5:0]  code;
            integer    tap;

            always @(*) begin
                sum_i = {y_i[12], y_i};
                sum_q = {y_q[12], y_q};
                for (tap = 3; tap <= 7; tap = tap + 1) begin
                    code = history[42*r+6*(tap-3) +: 6];
                    sum_i = sum_i + minus_product_i(multiples_tap_part_k[72*(tap-1) +: 72], code);
                    sum_q = sum_q + minus_product_q(multiples_tap_part_k[72*(tap-1) +: 72], code);
                end
            end

            always @(posedge level_one_clk) begin
                if (rst) begin
                    result <= 28'd0;
                end else begin
                    result <= {sum_q, sum_i};
                end
            end

            assign level_one[28*r+27:28*r] = result;
        end
    endgenerate

    // Level 2: remove taps 2 and 1 along each pair of states and slice

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_level_two
            wire [1:0]  from = pointer[2*q+1:2*q];
            wire [27:0] start = level_one[28*from +: 28];
            wire [5:0]  newest = history[42*q +: 6];
            wire [13:0] base_i = start[13:0]
                               + minus_product_i(multiples_tap_part_k[143:72], newest);
            wire [13:0] base_q = start[27:14]
                               + minus_product_q(multiples_tap_part_k[143:72], newest);

            sdeq_clock_gate u_gate (
                .clk       (clk),
                .enable    (adv | rst),
                .scan_en   (scan_en),
                .gated_clk (level_two_clk[q])
            );

            for (s = 0; s < 4; s = s + 1) begin : g_next
                localparam [1:0] HALF = s;

                // The half of each dimension is fixed by s, so the sign of
                // each tap-1 term is a constant and only the multiple is
                // selected. In step 0 the decisions still read their reset
                // value, but the multiples are zero then too.
                wire [7:0]  previous = decision_low[8*(4*from+q) +: 8];
                wire [1:0]  low_i = HALF[0] ? previous[3:2] : previous[1:0];
                wire [1:0]  low_q = HALF[1] ? previous[7:6] : previous[5:4];
                wire [1:0]  size_i = low_i ^ {2{HALF[0]}};
                wire [1:0]  size_q = low_q ^ {2{HALF[1]}};
                wire [35:0] tap1_i = multiples_tap_part_k[35:0];
                wire [35:0] tap1_q = multiples_tap_part_k[71:36];
                wire [13:0] z_i = base_i
                                + flip(pick(tap1_i, size_i), !HALF[0])
                                + flip(pick(tap1_q, size_q), HALF[1])
                                + {13'd0, !HALF[0]} + {13'd0, HALF[1]};
                wire [13:0] z_q = base_q
                                + flip(pick(tap1_i, size_q), !HALF[1])
                                + flip(pick(tap1_q, size_i), !HALF[0])
                                + {13'd0, !HALF[1]} + {13'd0, !HALF[0]};
                wire [24:0] slice_i;
                wire [24:0] slice_q;
                wire [39:0] metrics;
                reg  [39:0] metric_q;
                reg  [7:0]  low_q_reg;
                reg  [3:0]  negative_q;
                reg  [19:0] sample_q_reg;

                assign slice_i = slice(z_i);
                assign slice_q = slice(z_q);

                for (x = 0; x < 4; x = x + 1) begin : g_metric
                    localparam [1:0] NEXT = x;

                    assign metrics[10*x+9:10*x] = add_errors(slice_i[18:0], slice_q[18:0],
                                                             NEXT[0], NEXT[1]);
                end

                always @(posedge level_two_clk[q]) begin
                    if (rst) begin
                        metric_q     <= 40'd0;
                        low_q_reg    <= 8'd0;
                        negative_q   <= 4'd0;
                        sample_q_reg <= 20'd0;
                    end else begin
                        metric_q     <= metrics;
                        low_q_reg    <= {slice_q[22:19], slice_i[22:19]};
                        negative_q   <= {slice_q[24:23], slice_i[24:23]};
                        sample_q_reg <= {saturate(z_q), saturate(z_i)};
                    end
                end

                assign branch_metric[40*(4*q+s) +: 40] = metric_q;
                assign decision_low[8*(4*q+s) +: 8]    = low_q_reg;
                assign error_negative[4*(4*q+s) +: 4]  = negative_q;
                assign candidate[20*(4*q+s) +: 20]     = sample_q_reg;
            end
        end
    endgenerate

    // The decisions read as code 0 until level 2 has run once.
    always @(posedge clk) begin
        if (rst) begin
            decisions_ready <= 1'b0;
        end else if (adv) begin
            decisions_ready <= 1'b1;
        end
    end

    // Add-compare-select

    sdeq_clock_gate u_survivor_gate (
        .clk       (clk),
        .enable    (adv | rst),
        .scan_en   (scan_en),
        .gated_clk (survivor_clk)
    );

    generate
        for (x = 0; x < 4; x = x + 1) begin : g_state
            localparam [1:0] NEXT = x;

            wire [47:0] offer;
            wire [3:0]  win;
            wire [11:0] metric_next;
            wire [1:0]  pointer_next = {win[3] | win[2], win[3] | win[1]};
            wire [5:0]  newest_next;
            wire [41:0] winner_history;
            wire [41:0] history_next;
            wire [5:0]  leaving_next;
            wire [1:0]  sign_next;
            wire [19:0] sample_next;
            wire [9:0]  magnitude_next;
            wire [39:0] magnitude_offer;
            wire [23:0] newest_offer;
            wire [7:0]  sign_offer;
            wire [79:0] sample_offer;
            reg  [11:0] metric_q;
            reg  [1:0]  pointer_q;
            reg  [41:0] history_q;
            reg  [5:0]  leaving_q;
            reg  [1:0]  sign_q;
            reg  [19:0] sample_q_reg;
            reg  [9:0]  magnitude_q;

            for (s = 0; s < 4; s = s + 1) begin : g_offer
                wire [1:0] from = pointer[2*s+1:2*s];
                localparam [1:0] STATE = s;

                wire [3:0] index = {from, STATE};
                wire [7:0] low = decision_low[8*index +: 8];
                wire [3:0] negative = error_negative[4*index +: 4];

                assign magnitude_offer[10*s+9:10*s] = branch_metric[40*index + 10*x +: 10];
                assign offer[12*s+11:12*s] = metric[12*s+11:12*s]
                                           + {2'd0, magnitude_offer[10*s+9:10*s]};
                assign newest_offer[6*s+5:6*s] = decisions_ready
                    ? {NEXT[1] ? {1'b1, low[7:6]} : {1'b0, low[5:4]},
                       NEXT[0] ? {1'b1, low[3:2]} : {1'b0, low[1:0]}}
                    : 6'd0;
                assign sign_offer[2*s+1:2*s] = {NEXT[1] ? negative[3] : negative[2],
                                        NEXT[0] ? negative[1] : negative[0]};
                assign sample_offer[20*s+19:20*s] = candidate[20*index +: 20];
            end

            assign win = least(offer);

            assign metric_next    = select12(win, offer);
            assign newest_next    = select6(win, newest_offer);
            assign winner_history = select42(win, history);
            assign history_next   = {winner_history[35:0], newest_next};
            assign leaving_next   = winner_history[41:36];
            assign sign_next      = select2(win, sign_offer);
            assign sample_next    = select20(win, sample_offer);
            assign magnitude_next = select10(win, magnitude_offer);

            always @(posedge survivor_clk) begin
                if (rst) begin
                    metric_q     <= 12'd0;
                    pointer_q    <= 2'd0;
                    history_q    <= 42'd0;
                    leaving_q    <= 6'd0;
                    sign_q       <= 2'd0;
                    sample_q_reg <= 20'd0;
                    magnitude_q  <= 10'd0;
                end else begin
                    metric_q     <= metric_next;
                    pointer_q    <= pointer_next;
                    history_q    <= history_next;
                    leaving_q    <= leaving_next;
                    sign_q       <= sign_next;
                    sample_q_reg <= sample_next;
                    magnitude_q  <= magnitude_next;
                end
            end

            assign metric[12*x+11:12*x]             = metric_q;
            assign pointer[2*x+1:2*x]               = pointer_q;
            assign history[42*x+41:42*x]            = history_q;
            assign leaving[6*x+5:6*x]               = leaving_q;
            assign survivor_sign[2*x+1:2*x]         = sign_q;
            assign survivor_sample[20*x+19:20*x]    = sample_q_reg;
            assign survivor_magnitude[10*x+9:10*x]  = magnitude_q;
        end
    endgenerate

    // Best state and the registered outputs

    sdeq_clock_gate u_best_gate (
        .clk       (clk),
        .enable    (adv | rst),
        .scan_en   (scan_en),
        .gated_clk (best_clk)
    );

    wire [3:0]  best = least(metric);
    wire [35:0] best_older = select36(best, {history[167:132], history[125:90],
                                             history[83:48], history[41:6]});

    always @(posedge best_clk) begin
        if (rst) begin
            error_sign      <= 2'd0;
            regressor       <= 42'd0;
            best_state      <= 2'd0;
            sample_i        <= 10'd0;
            sample_q        <= 10'd0;
            error_magnitude <= 10'd0;
            trace_word      <= 32'd0;
        end else begin
            error_sign      <= select2(best, survivor_sign);
            regressor       <= {select6(best, leaving), best_older};
            best_state      <= {best[3] | best[2], best[3] | best[1]};
            {sample_q, sample_i} <= select20(best, survivor_sample);
            error_magnitude <= select10(best, survivor_magnitude);
            trace_word      <= {history[131:126], pointer[7:6], history[89:84], pointer[5:4],
                                history[47:42], pointer[3:2], history[5:0], pointer[1:0]};
        end
    end

    // Feedback terms

    // pick floor(b*k/64) for k = 2*size+1
    function automatic [8:0] pick;
        input [35:0] multiples;
        input [1:0]  size;
        begin
            case (size)
                2'd0:    pick = multiples[8:0];
                2'd1:    pick = multiples[17:9];
                2'd2:    pick = multiples[26:18];
                default: pick = multiples[35:27];
            endcase
        end
    endfunction

    // One's complement of a multiple when asked; the caller adds the one.
    function automatic [13:0] flip;
        input [8:0] multiple;
        input       invert;
        begin
            flip = {{5{multiple[8]}}, multiple} ^ {14{invert}};
        end
    endfunction

    // real part of -f(b, a) for one tap
    function automatic [13:0] minus_product_i;
        input [71:0] multiples;
        input [5:0]  code;
        reg   [1:0]  size_i;
        reg   [1:0]  size_q;
        begin
            size_i = code[1:0] ^ {2{code[2]}};
            size_q = code[4:3] ^ {2{code[5]}};
            minus_product_i = flip(pick(multiples[35:0], size_i), !code[2])
                            + flip(pick(multiples[71:36], size_q), code[5])
                            + {13'd0, !code[2]} + {13'd0, code[5]};
        end
    endfunction

    // imaginary part of -f(b, a) for one tap
    function automatic [13:0] minus_product_q;
        input [71:0] multiples;
        input [5:0]  code;
        reg   [1:0]  size_i;
        reg   [1:0]  size_q;
        begin
            size_i = code[1:0] ^ {2{code[2]}};
            size_q = code[4:3] ^ {2{code[5]}};
            minus_product_q = flip(pick(multiples[35:0], size_q), !code[5])
                            + flip(pick(multiples[71:36], size_i), !code[2])
                            + {13'd0, !code[5]} + {13'd0, !code[2]};
        end
    endfunction

    // Slicing

    // Slice both halves of one dimension from floor(z/32). Returns
    // {negative h1, negative h0, low h1, low h0} for the registers and
    // {overflow, sign, near, |16 - z mod 32|, z ^ sign} for add_errors.
    function automatic [24:0] slice;
        input [13:0] z;
        reg          sign;
        reg          upper_zero;
        reg          upper_ones;
        reg          small_negative;
        begin
            sign = z[13];
            upper_zero = ~|z[12:7];
            upper_ones = &z[12:7];
            small_negative = z[4] & (|z[3:0]);
            slice[24]    = !sign | (upper_ones & small_negative);
            slice[23]    = !sign & (!upper_zero | small_negative);
            slice[22:21] = !sign ? 2'b11 : (upper_ones ? z[6:5] : 2'b00);
            slice[20:19] = sign ? 2'b00 : (upper_zero ? z[6:5] : 2'b11);
            slice[18]    = |(z[12:11] ^ {2{sign}});
            slice[17]    = sign;
            slice[16]    = sign ? upper_ones : upper_zero;
            slice[15:11] = z[4] ? {1'b0, z[3:0]} : 5'd16 - {1'b0, z[3:0]};
            slice[10:0]  = z[10:0] ^ {11{sign}};
        end
    endfunction

    // The error of a half is |16 - z mod 32| when z lies inside it, else
    // |z| - 112 on the side of z's sign and |z| + 16 on the other. |z| is
    // taken as (z ^ sign) + sign, and a magnitude of 2048 or more saturates.
    function automatic [9:0] add_errors;
        input [18:0] slice_i;
        input [18:0] slice_q;
        input        half_i;
        input        half_q;
        reg          inside_i;
        reg          inside_q;
        reg          same_i;
        reg          same_q;
        reg   [12:0] offset;
        reg   [12:0] sum;
        begin
            same_i   = half_i == slice_i[17];
            same_q   = half_q == slice_q[17];
            inside_i = same_i & slice_i[16];
            inside_q = same_q & slice_q[16];
            case ({inside_i, same_i, inside_q, same_q})
                4'b1111: offset = 13'd0;
                4'b1101: offset = -13'd112;
                4'b1100: offset = 13'd16;
                4'b0111: offset = -13'd112;
                4'b0101: offset = -13'd224;
                4'b0100: offset = -13'd96;
                4'b0011: offset = 13'd16;
                4'b0001: offset = -13'd96;
                default: offset = 13'd32;
            endcase
            sum = (inside_i ? {8'd0, slice_i[15:11]} : {2'd0, slice_i[10:0]})
                + (inside_q ? {8'd0, slice_q[15:11]} : {2'd0, slice_q[10:0]})
                + offset
                + {12'd0, !inside_i & slice_i[17]}
                + {12'd0, !inside_q & slice_q[17]};
            if (slice_i[18] || slice_q[18] || (|sum[12:10])) begin
                add_errors = 10'd1023;
            end else begin
                add_errors = sum[9:0];
            end
        end
    endfunction

    function automatic [9:0] saturate;
        input [13:0] z;
        begin
            if (z[13:9] == {5{z[13]}}) begin
                saturate = z[9:0];
            end else begin
                saturate = {z[13], {9{~z[13]}}};
            end
        end
    endfunction

    // Compare and select

    // one-hot selects
    function automatic [1:0] select2;
        input [3:0] win;
        input [7:0] value;
        begin
            select2 = ({2{win[0]}} & value[1:0]) | ({2{win[1]}} & value[3:2])
                    | ({2{win[2]}} & value[5:4]) | ({2{win[3]}} & value[7:6]);
        end
    endfunction

    function automatic [5:0] select6;
        input [3:0]  win;
        input [23:0] value;
        begin
            select6 = ({6{win[0]}} & value[5:0]) | ({6{win[1]}} & value[11:6])
                    | ({6{win[2]}} & value[17:12]) | ({6{win[3]}} & value[23:18]);
        end
    endfunction

    function automatic [9:0] select10;
        input [3:0]  win;
        input [39:0] value;
        begin
            select10 = ({10{win[0]}} & value[9:0]) | ({10{win[1]}} & value[19:10])
                     | ({10{win[2]}} & value[29:20]) | ({10{win[3]}} & value[39:30]);
        end
    endfunction

    function automatic [11:0] select12;
        input [3:0]  win;
        input [47:0] value;
        begin
            select12 = ({12{win[0]}} & value[11:0]) | ({12{win[1]}} & value[23:12])
                     | ({12{win[2]}} & value[35:24]) | ({12{win[3]}} & value[47:36]);
        end
    endfunction

    function automatic [19:0] select20;
        input [3:0]  win;
        input [79:0] value;
        begin
            select20 = ({20{win[0]}} & value[19:0]) | ({20{win[1]}} & value[39:20])
                     | ({20{win[2]}} & value[59:40]) | ({20{win[3]}} & value[79:60]);
        end
    endfunction

    function automatic [35:0] select36;
        input [3:0]   win;
        input [143:0] value;
        begin
            select36 = ({36{win[0]}} & value[35:0]) | ({36{win[1]}} & value[71:36])
                     | ({36{win[2]}} & value[107:72]) | ({36{win[3]}} & value[143:108]);
        end
    endfunction

    function automatic [41:0] select42;
        input [3:0]   win;
        input [167:0] value;
        begin
            select42 = ({42{win[0]}} & value[41:0]) | ({42{win[1]}} & value[83:42])
                     | ({42{win[2]}} & value[125:84]) | ({42{win[3]}} & value[167:126]);
        end
    endfunction

    // one-hot least of four 12-bit modulo values, ties to the lowest
    function automatic [3:0] least;
        input [47:0] value;
        reg          d01, d02, d03, d12, d13, d23;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [11:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference = value[23:12] - value[11:0];  d01 = difference[11];
            difference = value[35:24] - value[11:0];  d02 = difference[11];
            difference = value[47:36] - value[11:0];  d03 = difference[11];
            difference = value[35:24] - value[23:12]; d12 = difference[11];
            difference = value[47:36] - value[23:12]; d13 = difference[11];
            difference = value[47:36] - value[35:24]; d23 = difference[11];
            least = {d03 & d13 & d23,
                     d02 & d12 & !d23,
                     d01 & !d12 & !d13,
                     !d01 & !d02 & !d03};
        end
    endfunction

endmodule
