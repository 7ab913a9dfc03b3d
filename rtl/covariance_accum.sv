// Covariance accumulator

module covariance_accum
    import pucch_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         bin_valid,
    input  logic         bin_none,
    input  logic         bin_last,
    input  logic [1:0]   bin_prb,
    input  logic [287:0] bin_data,
    output logic         bin_ready,

    output logic         beat_valid,
    output logic [71:0]  beat_data,
    output logic         beat_last,
    input  logic         beat_ready,

    output logic [1:0]   whiten_prb,
    input  logic         whiten_stored,

    output logic [2:0]   prb_flag,
    output logic [11:0]  prb_exponent,
    output logic [17:0]  prb_shift,
    output logic         flagged,
    output logic         idle
);

    localparam int SUM_WIDTH = 43;
    localparam int SLOT_WIDTH = 2 * SUM_WIDTH;
    localparam int CHAIN_SLOTS = 16;
    localparam int EXPONENT_BASE = 11;

    typedef enum logic [2:0] {
        CLEAR,
        ACCUMULATE,
        EXPONENT,
        HOLD,
        SEND
    } state_t;

    state_t state;

    // map step s of a bin to {diagonal, first antenna, second antenna}
    function automatic logic [6:0] step_antennas(input logic [4:0] s);
        int t;
        step_antennas = '0;
        if (s < 5'd4) begin
            step_antennas = {1'b1, s[1:0], 1'b0, s[1:0], 1'b1};
        end else begin
            t = 4;
            for (int i = 1; i < 8; i++) begin
                for (int j = 0; j < i; j++) begin
                    if (5'(t) == s) begin
                        step_antennas = {1'b0, 3'(i), 3'(j)};
                    end
                    t++;
                end
            end
        end
    endfunction

    // Scale by 2^(15 - amount), truncating toward zero: the arithmetic shift
    // rounds down, so a negative value that loses a set bit gains one. An
    // amount below 15 is an exact left shift. The shift and the correction
    // bit are formed in one cycle and added in the next.
    function automatic logic [18:0] scale_parts(input logic signed [SUM_WIDTH-1:0] value,
                                                input logic [5:0] amount,
                                                input logic [SUM_WIDTH-1:0] dropped);
        logic signed [SUM_WIDTH+14:0] extended;
        extended = {value, 15'b0};
        scale_parts = {value[SUM_WIDTH-1] && |(value & dropped), 18'(extended >>> amount)};
    endfunction

    // Step counter. A bin is taken from the stream in its last step, so the
    // transform holds it on bin_data while the 32 steps read it.
    logic       consuming;
    logic [4:0] step;
    logic       bank_closed;
    logic [1:0] closing_prb;
    logic [7:0] bin_count;
    logic       take_bin;

    assign consuming = bin_valid && !bin_none && state == ACCUMULATE && !bank_closed;
    assign bin_ready = state == ACCUMULATE && !bank_closed && (bin_none || step == 5'd31);
    assign take_bin = bin_valid && bin_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step <= '0;
        end else if (consuming) begin
            step <= step + 5'd1;
        end
    end

    // select operands
    logic [6:0]         antennas;
    logic               diagonal;
    logic signed [17:0] first_re;
    logic signed [17:0] first_im;
    logic signed [17:0] second_re;
    logic signed [17:0] second_im;

    assign antennas = step_antennas(step);
    assign diagonal = antennas[6];
    assign first_re = bin_data[36 * antennas[5:3] +: 18];
    assign first_im = bin_data[36 * antennas[5:3] + 18 +: 18];
    assign second_re = bin_data[36 * antennas[2:0] +: 18];
    assign second_im = bin_data[36 * antennas[2:0] + 18 +: 18];

    logic               s0_valid;
    logic               s0_odd;
    logic               s0_diagonal;
    logic signed [18:0] s0_a [4];
    logic signed [17:0] s0_b [4];

    // The subtracted product of an off-diagonal step takes its first operand
    // negated, so that both sums of a step are additions.
    always_ff @(posedge clk) begin
        s0_a[0] <= first_re;
        s0_b[0] <= diagonal ? first_re : second_re;
        s0_a[1] <= first_im;
        s0_b[1] <= diagonal ? first_im : second_im;
        s0_a[2] <= diagonal ? second_re : first_im;
        s0_b[2] <= second_re;
        s0_a[3] <= diagonal ? 19'(second_im) : -19'(first_re);
        s0_b[3] <= second_im;
        s0_odd <= step[0];
        s0_diagonal <= diagonal;
    end

    // Multiply by two unsigned parts (bits 5:0 and 11:6) and a signed part
    // (bits 17:12) of the second operand. Two parts of nine bits missed the
    // clock at the slow corner.
    logic               s1_valid;
    logic               s1_odd;
    logic               s1_diagonal;
    logic signed [25:0] s1_low [4];
    logic signed [25:0] s1_middle [4];
    logic signed [24:0] s1_high [4];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            s1_low[k] <= s0_a[k] * $signed({1'b0, s0_b[k][5:0]});
            s1_middle[k] <= s0_a[k] * $signed({1'b0, s0_b[k][11:6]});
            s1_high[k] <= s0_a[k] * $signed(s0_b[k][17:12]);
        end
        s1_odd <= s0_odd;
        s1_diagonal <= s0_diagonal;
    end

    // join the parts
    logic               s2_valid;
    logic               s2_odd;
    logic               s2_diagonal;
    logic signed [35:0] s2_product [4];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            s2_product[k] <= (36'(s1_high[k]) <<< 12) + (36'(s1_middle[k]) <<< 6) + 36'(s1_low[k]);
        end
        s2_odd <= s1_odd;
        s2_diagonal <= s1_diagonal;
    end

    // form the two sums of a step
    logic               s3_valid;
    logic               s3_odd;
    logic               s3_diagonal;
    logic signed [36:0] s3_sum_even;
    logic signed [36:0] s3_sum_odd;

    always_ff @(posedge clk) begin
        s3_sum_even <= 37'(s2_product[0]) + 37'(s2_product[1]);
        s3_sum_odd <= 37'(s2_product[2]) + 37'(s2_product[3]);
        s3_odd <= s2_odd;
        s3_diagonal <= s2_diagonal;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s0_valid <= consuming;
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
        end
    end

    // Accumulator bank: two rotating chains of 16 slots. Chain A holds the
    // even steps (values 4b, 4b+1) and chain B the odd ones (4b+2, 4b+3), so
    // that a send rotates out one whole beat a cycle. Each chain rotates once
    // for each of its sums, which keeps the head aligned with the step.
    logic [SLOT_WIDTH-1:0] chain_a [CHAIN_SLOTS];
    logic [SLOT_WIDTH-1:0] chain_b [CHAIN_SLOTS];
    logic [SLOT_WIDTH-1:0] tail_a;
    logic [SLOT_WIDTH-1:0] tail_b;
    logic                  rotate_a;
    logic                  rotate_b;
    logic                  send_advance;
    logic                  clear_tail;
    logic                  chain_a_clk;
    logic                  chain_b_clk;

    assign clear_tail = state == CLEAR || state == SEND;
    assign rotate_a = state == CLEAR || send_advance || (s3_valid && !s3_odd);
    assign rotate_b = state == CLEAR || send_advance || (s3_valid && s3_odd);

    always_comb begin
        tail_a = '0;
        tail_b = '0;
        if (!clear_tail) begin
            tail_a[SUM_WIDTH-1:0] = chain_a[0][SUM_WIDTH-1:0] + SUM_WIDTH'(s3_sum_even);
            tail_a[SLOT_WIDTH-1:SUM_WIDTH] = chain_a[0][SLOT_WIDTH-1:SUM_WIDTH] + SUM_WIDTH'(s3_sum_odd);
            tail_b[SUM_WIDTH-1:0] = chain_b[0][SUM_WIDTH-1:0] + SUM_WIDTH'(s3_sum_even);
            tail_b[SLOT_WIDTH-1:SUM_WIDTH] = chain_b[0][SLOT_WIDTH-1:SUM_WIDTH] + SUM_WIDTH'(s3_sum_odd);
        end
    end

    clock_gate u_chain_a_gate (
        .clk     (clk),
        .en      (rotate_a),
        .test_en (scan_en),
        .gclk    (chain_a_clk)
    );

    clock_gate u_chain_b_gate (
        .clk     (clk),
        .en      (rotate_b),
        .test_en (scan_en),
        .gclk    (chain_b_clk)
    );

    always_ff @(posedge chain_a_clk) begin
        for (int k = 0; k < CHAIN_SLOTS - 1; k++) begin
            chain_a[k] <= chain_a[k + 1];
        end
        chain_a[CHAIN_SLOTS-1] <= tail_a;
    end

    always_ff @(posedge chain_b_clk) begin
        for (int k = 0; k < CHAIN_SLOTS - 1; k++) begin
            chain_b[k] <= chain_b[k + 1];
        end
        chain_b[CHAIN_SLOTS-1] <= tail_b;
    end

    // count the bins and the trace of the open PRB
    logic [44:0] trace;
    logic        bank_restart;

    gated_register #(.WIDTH(45)) u_trace (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (!rst_n || bank_restart || (s3_valid && s3_diagonal)),
        .d       ((!rst_n || bank_restart) ? 45'd0 : trace + 45'(s3_sum_even) + 45'(s3_sum_odd)),
        .q       (trace)
    );

    always_ff @(posedge clk) begin
        if (!rst_n || bank_restart) begin
            bin_count <= '0;
            bank_closed <= 1'b0;
        end else if (take_bin) begin
            if (!bin_none && bin_count != 8'hFF) begin
                bin_count <= bin_count + 8'd1;
            end
            if (bin_last) begin
                bank_closed <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_bin && bin_last) begin
            closing_prb <= bin_prb;
        end
    end

    // find the shared exponent from the leading one of the diagonal (or the mean)
    logic [41:0] diagonal_or;
    logic [41:0] mean;
    logic [41:0] magnitude;
    logic [5:0]  leading_one;
    logic        too_few;
    logic        scale_flag;
    logic [5:0]  shift_amount;
    logic [41:0] scale_mean;
    logic        drained;

    assign diagonal_or = chain_a[0][41:0] | chain_a[0][SUM_WIDTH+41:SUM_WIDTH]
                       | chain_b[0][41:0] | chain_b[0][SUM_WIDTH+41:SUM_WIDTH]
                       | chain_a[1][41:0] | chain_a[1][SUM_WIDTH+41:SUM_WIDTH]
                       | chain_b[1][41:0] | chain_b[1][SUM_WIDTH+41:SUM_WIDTH];
    assign mean = trace[44:3];
    assign too_few = bin_count < 8'(MIN_UNUSED_BINS);
    assign magnitude = too_few ? mean : diagonal_or;
    assign drained = !s0_valid && !s1_valid && !s2_valid && !s3_valid;

    // an all-zero matrix keeps amount 15, which is no shift
    always_comb begin
        leading_one = 6'd15;
        for (int k = 0; k < 42; k++) begin
            if (magnitude[k]) begin
                leading_one = 6'(k);
            end
        end
    end

    gated_register #(.WIDTH(49)) u_scale (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (state == EXPONENT),
        .d       ({leading_one, too_few, mean}),
        .q       ({shift_amount, scale_flag, scale_mean})
    );

    // decode the bits that the shift drops while the matrix waits to leave
    logic [SUM_WIDTH-1:0] dropped_mask;
    logic [SUM_WIDTH-1:0] dropped_next;

    always_comb begin
        dropped_next = '0;
        if (shift_amount > 6'd15) begin
            dropped_next = (SUM_WIDTH'(1) << (shift_amount - 6'd15)) - SUM_WIDTH'(1);
        end
    end

    gated_register #(.WIDTH(SUM_WIDTH)) u_dropped (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (state == HOLD),
        .d       (dropped_next),
        .q       (dropped_mask)
    );

    // Send the scaled matrix through two stages: the chains rotate into the
    // scaling stage, which moves on into the beat register.
    logic [4:0]  sent_count;
    logic        outstanding;
    logic [75:0] scaled_parts;
    logic        scaled_valid;
    logic        scaled_last;
    logic [75:0] scaled_held;
    logic        scaled_move;

    assign scaled_move = scaled_valid && (!beat_valid || beat_ready);
    assign send_advance = state == SEND && sent_count != 5'd16 && (!scaled_valid || scaled_move);

    always_comb begin
        logic signed [SUM_WIDTH-1:0] source [4];
        source[0] = chain_a[0][SUM_WIDTH-1:0];
        source[1] = chain_a[0][SLOT_WIDTH-1:SUM_WIDTH];
        source[2] = chain_b[0][SUM_WIDTH-1:0];
        source[3] = chain_b[0][SLOT_WIDTH-1:SUM_WIDTH];
        if (scale_flag) begin
            for (int i = 0; i < 4; i++) begin
                source[i] = sent_count < 5'd2 ? SUM_WIDTH'(scale_mean) : '0;
            end
        end
        for (int i = 0; i < 4; i++) begin
            scaled_parts[19*i +: 19] = scale_parts(source[i], shift_amount, dropped_mask);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            if (send_advance) begin
                scaled_valid <= 1'b1;
            end else if (scaled_move) begin
                scaled_valid <= 1'b0;
            end
            if (scaled_move) begin
                beat_valid <= 1'b1;
            end else if (beat_ready) begin
                beat_valid <= 1'b0;
            end
        end
    end

    gated_register #(.WIDTH(77)) u_scaled (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (send_advance),
        .d       ({sent_count == 5'd15, scaled_parts}),
        .q       ({scaled_last, scaled_held})
    );

    logic [71:0] rounded_beat;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            rounded_beat[18*i +: 18] = scaled_held[19*i +: 18] + 18'(scaled_held[19*i + 18]);
        end
    end

    gated_register #(.WIDTH(73)) u_beat (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (scaled_move),
        .d       ({scaled_last, rounded_beat}),
        .q       ({beat_last, beat_data})
    );

    // sequence the PRB
    logic [3:0] clear_count;

    assign bank_restart = state == SEND && sent_count == 5'd16;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= CLEAR;
            clear_count <= '0;
            sent_count <= '0;
            outstanding <= 1'b0;
        end else begin
            if (whiten_stored) begin
                outstanding <= 1'b0;
            end
            case (state)
                CLEAR: begin
                    clear_count <= clear_count + 4'd1;
                    if (clear_count == 4'd15) begin
                        state <= ACCUMULATE;
                    end
                end
                ACCUMULATE: begin
                    if (bank_closed && drained && !scaled_valid && !beat_valid) begin
                        state <= EXPONENT;
                    end
                end
                EXPONENT: begin
                    state <= HOLD;
                end
                HOLD: begin
                    if (!outstanding) begin
                        state <= SEND;
                        sent_count <= '0;
                        outstanding <= 1'b1;
                    end
                end
                SEND: begin
                    if (send_advance) begin
                        sent_count <= sent_count + 5'd1;
                    end
                    if (bank_restart) begin
                        state <= ACCUMULATE;
                    end
                end
                default: begin
                    state <= CLEAR;
                end
            endcase
        end
    end

    // record the PRB's flag and exponent when its covariance leaves
    logic       send_start;
    logic [3:0] exponent_field;

    assign send_start = state == HOLD && !outstanding;

    always_comb begin
        if (shift_amount <= 6'(15 + EXPONENT_BASE)) begin
            exponent_field = '0;
        end else begin
            exponent_field = 4'(shift_amount - 6'(15 + EXPONENT_BASE));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prb_flag <= '0;
            prb_exponent <= '0;
            prb_shift <= '0;
            whiten_prb <= '0;
            flagged <= 1'b0;
        end else begin
            flagged <= send_start && scale_flag;
            if (send_start) begin
                whiten_prb <= closing_prb;
                prb_flag[closing_prb] <= scale_flag;
                prb_exponent[4*closing_prb +: 4] <= exponent_field;
                prb_shift[6*closing_prb +: 6] <= shift_amount;
            end
        end
    end

    assign idle = state == ACCUMULATE && !bank_closed && !consuming && !outstanding;

endmodule
