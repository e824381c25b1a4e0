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

    // level 1 sums of state r and next state q at index 4r+q, {Q, I}
    wire [447:0] level_one_sum;

    // level 2 results of predecessor q and state s at index 4q+s
    wire [639:0] metric_new;
    wire [127:0] low_new;
    wire [63:0]  negative_new;
    wire [319:0] candidate_new;

    // level 2 results of each state s, selected by its pointer
    wire [159:0] branch_metric;
    wire [31:0]  decision_low;
    wire [15:0]  error_negative;
    wire [79:0]  candidate;
    reg          decisions_ready;

    // copies for level 1 of the decisions and of the history's sign bits
    wire [31:0]  decision_copy;
    wire [39:0]  sign_copy;

    // survivors
    wire [47:0]  metric;
    wire [7:0]   pointer;
    wire [167:0] history;
    wire [23:0]  leaving;
    wire [7:0]   survivor_sign;
    wire [79:0]  survivor_sample;
    wire [39:0]  survivor_magnitude;

    // one-hot winner of each next state x at 4x
    wire [15:0]  winners;

    wire         level_one_clk;
    wire [3:0]   level_two_clk;
    wire         decision_copy_clk;
    wire         survivor_clk;
    wire         sign_copy_clk;
    wire         best_clk;

    genvar r, q, s, x, d, i;

    // Level 1: remove the feedback of taps 3 to 7, then of tap 2 along each pair of states

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_level_one
            wire [7:0]   previous = decision_copy[8*r +: 8];
            wire [35:0]  tap2_i = multiples_tap_part_k[107:72];
            wire [35:0]  tap2_q = multiples_tap_part_k[143:108];
            wire [139:0] term_i;
            wire [139:0] term_q;
            wire [9:0]   one_i;
            wire [9:0]   one_q;

            // Negate the two products of each older tap, ones left apart. The
            // I sum takes the sign bits from their copy and the Q sum from the
            // history, so that each register drives half of the terms.
            for (i = 3; i <= 7; i = i + 1) begin : g_tap
                wire [5:0]  code = history[42*r+6*(i-3) +: 6];
                wire [1:0]  sign = sign_copy[10*r+2*(i-3) +: 2];
                wire [5:0]  code_i = {sign[1], code[4:3], sign[0], code[1:0]};
                wire [35:0] part_i = multiples_tap_part_k[72*(i-1) +: 36];
                wire [35:0] part_q = multiples_tap_part_k[72*(i-1)+36 +: 36];
                wire [1:0]  size_i_of_i = code_i[1:0] ^ {2{code_i[2]}};
                wire [1:0]  size_q_of_i = code_i[4:3] ^ {2{code_i[5]}};
                wire [1:0]  size_i = code[1:0] ^ {2{code[2]}};
                wire [1:0]  size_q = code[4:3] ^ {2{code[5]}};

                assign term_i[28*(i-3) +: 28] = {flip(pick(part_q, size_q_of_i), code_i[5]),
                                                 flip(pick(part_i, size_i_of_i), !code_i[2])};
                assign term_q[28*(i-3) +: 28] = {flip(pick(part_q, size_i), !code[2]),
                                                 flip(pick(part_i, size_q), !code[5])};
                assign one_i[2*(i-3) +: 2]    = {code_i[5], !code_i[2]};
                assign one_q[2*(i-3) +: 2]    = {!code[2], !code[5]};
            end

            for (d = 0; d < 2; d = d + 1) begin : g_part
                wire [139:0] term = d ? term_q : term_i;
                wire [9:0]   one = d ? one_q : one_i;
                wire [13:0]  last = term[126 +: 14];
                wire [27:0]  first;
                wire [27:0]  second;
                wire [27:0]  third;
                wire [27:0]  fourth;
                wire [27:0]  fifth;
                wire [27:0]  sixth;

                // reduce nine of the ten older terms to three words
                assign first  = save(term[13:0], term[27:14], term[41:28], one[0]);
                assign second = save(term[55:42], term[69:56], term[83:70], one[1]);
                assign third  = save(term[97:84], term[111:98], term[125:112], one[2]);
                assign fourth = save(first[13:0], first[27:14], second[13:0], one[3]);
                assign fifth  = save(second[27:14], third[13:0], third[27:14], one[4]);
                assign sixth  = save(fourth[13:0], fourth[27:14], fifth[13:0], one[5]);

                for (q = 0; q < 4; q = q + 1) begin : g_next
                    localparam [1:0] HALF = q;

                    // The half of each dimension is fixed by q, so the sign of
                    // each tap-2 term is a constant. In step 0 the decisions
                    // read their reset value, but the multiples are zero then.
                    wire [1:0]  low_i = HALF[0] ? previous[3:2] : previous[1:0];
                    wire [1:0]  low_q = HALF[1] ? previous[7:6] : previous[5:4];
                    wire [1:0]  size_i = low_i ^ {2{HALF[0]}};
                    wire [1:0]  size_q = low_q ^ {2{HALF[1]}};
                    wire [13:0] tap2_first = d ? flip(pick(tap2_i, size_q), !HALF[1])
                                               : flip(pick(tap2_i, size_i), !HALF[0]);
                    wire [13:0] tap2_second = d ? flip(pick(tap2_q, size_i), !HALF[0])
                                                : flip(pick(tap2_q, size_q), HALF[1]);
                    wire        tap2_one = d ? !HALF[1] : !HALF[0];
                    wire        carry_in = d ? !HALF[0] : HALF[1];
                    wire [13:0] y = d ? {y_q[12], y_q} : {y_i[12], y_i};
                    wire [27:0] join_y;
                    wire [27:0] join_last;
                    wire [27:0] join_fifth;
                    wire [27:0] join_sixth;
                    wire [27:0] total;

                    // Bring in y and the tap-2 terms. The tenth term and y enter here,
                    // not in the shared tree, so that every sum still passes five
                    // carry-save levels before its one carry-propagate add.
                    assign join_y     = save(y, tap2_first, tap2_second, one[6]);
                    assign join_last  = save(join_y[13:0], join_y[27:14], last, one[7]);
                    assign join_fifth = save(fifth[27:14], join_last[13:0], join_last[27:14], one[8]);
                    assign join_sixth = save(sixth[13:0], sixth[27:14], join_fifth[13:0], one[9]);
                    assign total      = save(join_sixth[13:0], join_sixth[27:14], join_fifth[27:14], tap2_one);

                    assign level_one_sum[28*(4*r+q) + 14*d +: 14] = total[13:0] + total[27:14]
                                                                   + {13'd0, carry_in};
                end
            end
        end
    endgenerate

    // Level 2: remove tap 1 along each pair of states and slice

    sdeq_clock_gate u_level_one_gate (
        .clk       (clk),
        .enable    (adv | rst),
        .scan_en   (scan_en),
        .gated_clk (level_one_clk)
    );

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_level_two
            wire [7:0]  previous = decision_low[8*q +: 8];
            wire [35:0] tap1_i = multiples_tap_part_k[35:0];
            wire [35:0] tap1_q = multiples_tap_part_k[71:36];
            reg  [27:0] start;

            // Register T of the predecessor that the new pointer of q names.
            always @(posedge level_one_clk) begin
                if (rst) begin
                    start <= 28'd0;
                end else begin
                    start <= select28(winners[4*q +: 4],
                                      {level_one_sum[28*(12+q) +: 28], level_one_sum[28*(8+q) +: 28],
                                       level_one_sum[28*(4+q) +: 28], level_one_sum[28*q +: 28]});
                end
            end

            for (s = 0; s < 4; s = s + 1) begin : g_next
                localparam [1:0] HALF = s;

                // The half of each dimension is fixed by s, so the sign of
                // each tap-1 term is a constant and only the multiple is
                // selected. In step 0 the decisions still read their reset
                // value, but the multiples are zero then too.
                wire [1:0]  low_i = HALF[0] ? previous[3:2] : previous[1:0];
                wire [1:0]  low_q = HALF[1] ? previous[7:6] : previous[5:4];
                wire [1:0]  size_i = low_i ^ {2{HALF[0]}};
                wire [1:0]  size_q = low_q ^ {2{HALF[1]}};
                wire [27:0] final_i = save(start[13:0],
                                           flip(pick(tap1_i, size_i), !HALF[0]),
                                           flip(pick(tap1_q, size_q), HALF[1]),
                                           !HALF[0]);
                wire [27:0] final_q = save(start[27:14],
                                           flip(pick(tap1_i, size_q), !HALF[1]),
                                           flip(pick(tap1_q, size_i), !HALF[0]),
                                           !HALF[1]);
                wire [55:0] operands = {final_q, final_i};
                wire [1:0]  remainder = {!HALF[0], HALF[1]};
                wire [19:0] error_low;
                wire [19:0] error_high;
                wire [1:0]  big_low;
                wire [1:0]  big_high;
                wire [39:0] metrics;

                // Each dimension gives z and, in parallel, the clamped error
                // of each half, and the slice only selects among them.
                for (d = 0; d < 2; d = d + 1) begin : g_part
                    wire [13:0] sum = operands[28*d +: 14];
                    wire [13:0] carry = operands[28*d+14 +: 14];
                    wire [13:0] one = {13'd0, remainder[d]};
                    wire [13:0] z = sum + carry + one;
                    wire [13:0] above_low = sum + carry + one - 14'd112;
                    wire [13:0] above_high = sum + carry + one + 14'd16;
                    wire [13:0] below_low = ~(sum + carry + one - 14'd17);
                    wire [13:0] below_high = ~(sum + carry + one + 14'd111);
                    wire        negative = z[13];
                    wire        upper_zero = ~|z[12:7];
                    wire        upper_ones = &z[12:7];
                    wire        inside_low = !negative & upper_zero;
                    wire        inside_high = negative & upper_ones;
                    wire        small_negative = z[4] & (|z[3:0]);
                    wire [13:0] near = z[4] ? {10'd0, z[3:0]} : 14'd16 - {10'd0, z[3:0]};
                    wire [13:0] low_error = inside_low ? near : (negative ? below_low : above_low);
                    wire [13:0] high_error = inside_high ? near : (negative ? below_high : above_high);

                    assign error_low[10*d +: 10]  = low_error[9:0];
                    assign error_high[10*d +: 10] = high_error[9:0];
                    assign big_low[d]             = |low_error[13:10];
                    assign big_high[d]            = |high_error[13:10];

                    assign low_new[8*(4*q+s) + 4*d +: 4] =
                        {!negative ? 2'b11 : (upper_ones ? z[6:5] : 2'b00),
                         negative ? 2'b00 : (upper_zero ? z[6:5] : 2'b11)};
                    assign negative_new[4*(4*q+s) + 2*d +: 2] =
                        {inside_high ? small_negative : !negative,
                         inside_low ? small_negative : !negative};
                    assign candidate_new[20*(4*q+s) + 10*d +: 10] = saturate(z);
                end

                // share the per-dimension errors across the four next states
                for (x = 0; x < 4; x = x + 1) begin : g_metric
                    localparam [1:0] NEXT = x;

                    wire [9:0]  part_i = NEXT[0] ? error_high[9:0] : error_low[9:0];
                    wire [9:0]  part_q = NEXT[1] ? error_high[19:10] : error_low[19:10];
                    wire        big = (NEXT[0] ? big_high[0] : big_low[0])
                                    | (NEXT[1] ? big_high[1] : big_low[1]);
                    wire [10:0] total = {1'b0, part_i} + {1'b0, part_q};

                    assign metrics[10*x+9:10*x] = (big | total[10]) ? 10'd1023 : total[9:0];
                end

                assign metric_new[40*(4*q+s) +: 40] = metrics;
            end
        end
    endgenerate

    // Register the results of the predecessor that the new pointer of s names.
    // The copy of the decisions for level 1 has a gate of its own, because
    // synthesis would merge two registers with one clock and one input.
    sdeq_clock_gate u_decision_copy_gate (
        .clk       (clk),
        .enable    (adv | rst),
        .scan_en   (scan_en),
        .gated_clk (decision_copy_clk)
    );

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_selected
            wire [3:0]  from = winners[4*s +: 4];
            reg  [39:0] metric_reg;
            reg  [7:0]  low_reg;
            reg  [3:0]  negative_reg;
            reg  [19:0] sample_reg;
            reg  [7:0]  low_copy;

            sdeq_clock_gate u_gate (
                .clk       (clk),
                .enable    (adv | rst),
                .scan_en   (scan_en),
                .gated_clk (level_two_clk[s])
            );

            always @(posedge level_two_clk[s]) begin
                if (rst) begin
                    metric_reg   <= 40'd0;
                    low_reg      <= 8'd0;
                    negative_reg <= 4'd0;
                    sample_reg   <= 20'd0;
                end else begin
                    metric_reg   <= select40(from, {metric_new[40*(12+s) +: 40], metric_new[40*(8+s) +: 40],
                                                    metric_new[40*(4+s) +: 40], metric_new[40*s +: 40]});
                    low_reg      <= select8(from, {low_new[8*(12+s) +: 8], low_new[8*(8+s) +: 8],
                                                   low_new[8*(4+s) +: 8], low_new[8*s +: 8]});
                    negative_reg <= select4(from, {negative_new[4*(12+s) +: 4], negative_new[4*(8+s) +: 4],
                                                   negative_new[4*(4+s) +: 4], negative_new[4*s +: 4]});
                    sample_reg   <= select20(from, {candidate_new[20*(12+s) +: 20], candidate_new[20*(8+s) +: 20],
                                                    candidate_new[20*(4+s) +: 20], candidate_new[20*s +: 20]});
                end
            end

            always @(posedge decision_copy_clk) begin
                if (rst) begin
                    low_copy <= 8'd0;
                end else begin
                    low_copy <= select8(from, {low_new[8*(12+s) +: 8], low_new[8*(8+s) +: 8],
                                               low_new[8*(4+s) +: 8], low_new[8*s +: 8]});
                end
            end

            assign branch_metric[40*s +: 40] = metric_reg;
            assign decision_low[8*s +: 8]    = low_reg;
            assign decision_copy[8*s +: 8]   = low_copy;
            assign error_negative[4*s +: 4]  = negative_reg;
            assign candidate[20*s +: 20]     = sample_reg;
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

    // the copy of the sign bits on a gate of its own, as for the decisions
    sdeq_clock_gate u_sign_copy_gate (
        .clk       (clk),
        .enable    (adv | rst),
        .scan_en   (scan_en),
        .gated_clk (sign_copy_clk)
    );

    generate
        for (x = 0; x < 4; x = x + 1) begin : g_state
            localparam [1:0] NEXT = x;

            wire [47:0] offer;
            wire [3:0]  winner;
            wire [11:0] metric_next;
            wire [1:0]  pointer_next = {winner[3] | winner[2], winner[3] | winner[1]};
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
            reg  [11:0] metric_q;
            reg  [1:0]  pointer_q;
            reg  [41:0] history_q;
            reg  [5:0]  leaving_q;
            reg  [1:0]  sign_q;
            reg  [19:0] sample_q_reg;
            reg  [9:0]  magnitude_q;
            reg  [9:0]  sign_copy_q;

            for (s = 0; s < 4; s = s + 1) begin : g_offer
                wire [7:0] low = decision_low[8*s +: 8];
                wire [3:0] negative = error_negative[4*s +: 4];

                assign magnitude_offer[10*s+9:10*s] = branch_metric[40*s + 10*x +: 10];
                assign offer[12*s+11:12*s] = metric[12*s+11:12*s]
                                           + {2'd0, magnitude_offer[10*s+9:10*s]};
                assign newest_offer[6*s+5:6*s] = decisions_ready
                    ? {NEXT[1] ? {1'b1, low[7:6]} : {1'b0, low[5:4]},
                       NEXT[0] ? {1'b1, low[3:2]} : {1'b0, low[1:0]}}
                    : 6'd0;
                assign sign_offer[2*s+1:2*s] = {NEXT[1] ? negative[3] : negative[2],
                                                NEXT[0] ? negative[1] : negative[0]};
            end

            // Compare the candidates from their operands so that the offer
            // add is not in series with the compare.
            assign winner = least_offer(metric, magnitude_offer);
            assign winners[4*x +: 4] = winner;

            assign metric_next    = select12(winner, offer);
            assign newest_next    = select6(winner, newest_offer);
            assign winner_history = select42(winner, history);
            assign history_next   = {winner_history[35:0], newest_next};
            assign leaving_next   = winner_history[41:36];
            assign sign_next      = select2(winner, sign_offer);
            assign sample_next    = select20(winner, candidate);
            assign magnitude_next = select10(winner, magnitude_offer);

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

            // copy the sign bits of the five decisions that level 1 reads
            always @(posedge sign_copy_clk) begin
                if (rst) begin
                    sign_copy_q <= 10'd0;
                end else begin
                    sign_copy_q <= {history_next[29], history_next[26], history_next[23], history_next[20],
                                    history_next[17], history_next[14], history_next[11], history_next[8],
                                    history_next[5], history_next[2]};
                end
            end

            assign metric[12*x+11:12*x]             = metric_q;
            assign pointer[2*x+1:2*x]               = pointer_q;
            assign history[42*x+41:42*x]            = history_q;
            assign leaving[6*x+5:6*x]               = leaving_q;
            assign survivor_sign[2*x+1:2*x]         = sign_q;
            assign survivor_sample[20*x+19:20*x]    = sample_q_reg;
            assign survivor_magnitude[10*x+9:10*x]  = magnitude_q;
            assign sign_copy[10*x+9:10*x]           = sign_copy_q;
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

    // Carry-save add of three words, {carry, sum}. The carry word has a free
    // low bit, which takes one of the ones that flip leaves to the caller.
    function automatic [27:0] save;
        input [13:0] first;
        input [13:0] second;
        input [13:0] third;
        input        one;
        reg   [12:0] majority;
        begin
            majority    = (first[12:0] & second[12:0]) | (first[12:0] & third[12:0])
                        | (second[12:0] & third[12:0]);
            save[13:0]  = first ^ second ^ third;
            save[27:14] = {majority[12:0], one};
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

    function automatic [3:0] select4;
        input [3:0]  win;
        input [15:0] value;
        begin
            select4 = ({4{win[0]}} & value[3:0]) | ({4{win[1]}} & value[7:4])
                    | ({4{win[2]}} & value[11:8]) | ({4{win[3]}} & value[15:12]);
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

    function automatic [7:0] select8;
        input [3:0]  win;
        input [31:0] value;
        begin
            select8 = ({8{win[0]}} & value[7:0]) | ({8{win[1]}} & value[15:8])
                    | ({8{win[2]}} & value[23:16]) | ({8{win[3]}} & value[31:24]);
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

    function automatic [27:0] select28;
        input [3:0]   win;
        input [111:0] value;
        begin
            select28 = ({28{win[0]}} & value[27:0]) | ({28{win[1]}} & value[55:28])
                     | ({28{win[2]}} & value[83:56]) | ({28{win[3]}} & value[111:84]);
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

    function automatic [39:0] select40;
        input [3:0]   win;
        input [159:0] value;
        begin
            select40 = ({40{win[0]}} & value[39:0]) | ({40{win[1]}} & value[79:40])
                     | ({40{win[2]}} & value[119:80]) | ({40{win[3]}} & value[159:120]);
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

    // sign of (metric_b + branch_b) - (metric_a + branch_a), modulo 4096
    function automatic below;
        input [11:0] metric_a;
        input [9:0]  branch_a;
        input [11:0] metric_b;
        input [9:0]  branch_b;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [11:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference = metric_b + {2'd0, branch_b} - metric_a - {2'd0, branch_a};
            below = difference[11];
        end
    endfunction

    // one-hot least of the four offers metric + branch, ties to the lowest
    function automatic [3:0] least_offer;
        input [47:0] value;
        input [39:0] branch;
        reg          d01, d02, d03, d12, d13, d23;
        begin
            d01 = below(value[11:0], branch[9:0], value[23:12], branch[19:10]);
            d02 = below(value[11:0], branch[9:0], value[35:24], branch[29:20]);
            d03 = below(value[11:0], branch[9:0], value[47:36], branch[39:30]);
            d12 = below(value[23:12], branch[19:10], value[35:24], branch[29:20]);
            d13 = below(value[23:12], branch[19:10], value[47:36], branch[39:30]);
            d23 = below(value[35:24], branch[29:20], value[47:36], branch[39:30]);
            least_offer = {d03 & d13 & d23,
                           d02 & d12 & !d23,
                           d01 & !d12 & !d13,
                           !d01 & !d02 & !d03};
        end
    endfunction

endmodule
