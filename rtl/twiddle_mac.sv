// Twiddle multiply-accumulate, eight antennas

module twiddle_mac (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         estimate_mode,

    input  logic         term_valid,
    input  logic [255:0] grid_word,
    input  logic [287:0] bin_word,
    input  logic [3:0]   exponent_ahead,
    input  logic         group_start,
    input  logic         group_end,
    input  logic         bin_first,
    input  logic         bin_last,
    input  logic [8:0]   tag,

    output logic         busy,
    output logic         result_valid,
    output logic [8:0]   result_tag,
    output logic [287:0] bin_value,
    output logic [255:0] estimate_value
);

    // T[3q + r] = (-j)^q * T[r]: the quarter turn of each term is applied
    // while a group is summed, and T[r], which is the same for the whole
    // group, is applied once to the group sum
    logic [1:0] quarter_ahead;
    logic [1:0] residue_ahead;

    always_comb begin
        case (exponent_ahead)
            4'd0, 4'd1, 4'd2: quarter_ahead = 2'd0;
            4'd3, 4'd4, 4'd5: quarter_ahead = 2'd1;
            4'd6, 4'd7, 4'd8: quarter_ahead = 2'd2;
            default: quarter_ahead = 2'd3;
        endcase
        case (exponent_ahead)
            4'd0, 4'd3, 4'd6, 4'd9: residue_ahead = 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10: residue_ahead = 2'd1;
            default: residue_ahead = 2'd2;
        endcase
    end

    // Decode the turn one stage early and keep one copy per antenna, because
    // each select drives every bit of that antenna's group adders.
    logic [1:0] residue;
    logic [7:0] swap_in;
    logic [7:0] negate_first;
    logic [7:0] negate_second;

    always_ff @(posedge clk) begin
        if (advance) begin
            residue <= residue_ahead;
            for (int a = 0; a < 8; a++) begin
                swap_in[a] <= quarter_ahead[0];
                negate_first[a] <= quarter_ahead[1];
                negate_second[a] <= quarter_ahead == 2'd1 || quarter_ahead == 2'd2;
            end
        end
    end

    // group sums, eight antennas
    logic               group_load;
    logic               group_clk;
    logic               hold_load;
    logic               hold_clk;
    logic signed [18:0] group_real [8];
    logic signed [18:0] group_imag [8];
    logic signed [18:0] sum_real [8];
    logic signed [18:0] sum_imag [8];
    logic signed [18:0] hold_real [8];
    logic signed [18:0] hold_imag [8];

    assign group_load = advance && term_valid && !group_end;
    assign hold_load = advance && term_valid && group_end;

    clock_gate u_group_gate (
        .clk     (clk),
        .en      (group_load),
        .test_en (scan_en),
        .gclk    (group_clk)
    );

    clock_gate u_hold_gate (
        .clk     (clk),
        .en      (hold_load),
        .test_en (scan_en),
        .gclk    (hold_clk)
    );

    for (genvar a = 0; a < 8; a++) begin : g_group
        logic signed [18:0] x_real;
        logic signed [18:0] x_imag;
        logic signed [18:0] turned_real;
        logic signed [18:0] turned_imag;

        assign x_real = estimate_mode ? 19'(signed'(bin_word[36 * a +: 18])) : 19'(signed'(grid_word[32 * a +: 16]));
        assign x_imag = estimate_mode ? 19'(signed'(bin_word[36 * a + 18 +: 18])) : 19'(signed'(grid_word[32 * a + 16 +: 16]));
        assign turned_real = (swap_in[a] ? x_imag : x_real) ^ {19{negate_first[a]}};
        assign turned_imag = (swap_in[a] ? x_real : x_imag) ^ {19{negate_second[a]}};

        assign sum_real[a] = (group_start ? 19'sd0 : group_real[a]) + turned_real + 19'(negate_first[a]);
        assign sum_imag[a] = (group_start ? 19'sd0 : group_imag[a]) + turned_imag + 19'(negate_second[a]);

        always_ff @(posedge group_clk) begin
            group_real[a] <= sum_real[a];
            group_imag[a] <= sum_imag[a];
        end

        always_ff @(posedge hold_clk) begin
            hold_real[a] <= sum_real[a];
            hold_imag[a] <= sum_imag[a];
        end
    end

    // group held for the multiplier
    logic       hold_valid;
    logic [1:0] hold_residue;
    logic       hold_first;
    logic       hold_last;
    logic [8:0] hold_tag;
    logic [1:0] pair;

    always_ff @(posedge hold_clk) begin
        hold_residue <= residue;
        hold_first <= bin_first;
        hold_last <= bin_last;
        hold_tag <= tag;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            pair <= '0;
        end else if (advance) begin
            if (hold_load) begin
                hold_valid <= 1'b1;
            end else if (pair == 2'd3) begin
                hold_valid <= 1'b0;
            end
            if (hold_valid) begin
                pair <= pair + 2'd1;
            end
        end
    end

    // pick one antenna pair of the held group a cycle
    logic               pick_load;
    logic               pick_clk;
    logic               pick_valid;
    logic signed [18:0] pick_real [2];
    logic signed [18:0] pick_imag [2];
    logic [1:0]         pick_residue;
    logic               pick_first;
    logic               pick_last;
    logic [8:0]         pick_tag;

    assign pick_load = advance && hold_valid;

    clock_gate u_pick_gate (
        .clk     (clk),
        .en      (pick_load),
        .test_en (scan_en),
        .gclk    (pick_clk)
    );

    always_ff @(posedge pick_clk) begin
        for (int b = 0; b < 2; b++) begin
            pick_real[b] <= hold_real[2 * pair + b];
            pick_imag[b] <= hold_imag[2 * pair + b];
        end
        pick_residue <= hold_residue;
        pick_first <= hold_first;
        pick_last <= hold_last && pair == 2'd3;
        pick_tag <= hold_tag;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else if (advance) begin
            pick_valid <= hold_valid;
        end
    end

    // multiplier, two antennas a cycle: X = 887a + 512b, Y = 887b - 512a with
    // (a, b) = (re, im) for r = 1 and (im, re) for r = 2, giving (X, Y) and
    // (X, -Y); r = 0 is a shift
    logic               term_load;
    logic               term_clk;
    logic signed [29:0] term_real [2];
    logic signed [29:0] term_imag [2];
    logic               term_negate;
    logic               term_first;
    logic               term_last;
    logic [8:0]         term_tag;
    logic               term_valid_q;

    assign term_load = advance && pick_valid;

    clock_gate u_term_gate (
        .clk     (clk),
        .en      (term_load),
        .test_en (scan_en),
        .gclk    (term_clk)
    );

    for (genvar b = 0; b < 2; b++) begin : g_multiply
        logic signed [29:0] in_real;
        logic signed [29:0] in_imag;
        logic signed [29:0] first_part;
        logic signed [29:0] second_part;
        logic signed [29:0] x_part;
        logic signed [29:0] y_part;

        assign in_real = 30'(pick_real[b]);
        assign in_imag = 30'(pick_imag[b]);
        assign first_part = pick_residue == 2'd2 ? in_imag : in_real;
        assign second_part = pick_residue == 2'd2 ? in_real : in_imag;

        always_comb begin
            if (pick_residue == 2'd0) begin
                x_part = in_real <<< 10;
                y_part = in_imag <<< 10;
            end else begin
                x_part = (first_part <<< 10) - (first_part <<< 7) - (first_part <<< 3) - first_part + (second_part <<< 9);
                y_part = (second_part <<< 10) - (second_part <<< 7) - (second_part <<< 3) - second_part - (first_part <<< 9);
            end
        end

        // invert here for r = 2; the accumulator adds the missing one
        always_ff @(posedge term_clk) begin
            term_real[b] <= x_part;
            term_imag[b] <= y_part ^ {30{pick_residue == 2'd2}};
        end
    end

    always_ff @(posedge term_clk) begin
        term_negate <= pick_residue == 2'd2;
        term_first <= pick_first;
        term_last <= pick_last;
        term_tag <= pick_tag;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            term_valid_q <= 1'b0;
        end else if (advance) begin
            term_valid_q <= pick_valid;
        end
    end

    // accumulators: four slots of one antenna pair that turn once a term, so
    // after every group each pair is back in its own slot
    logic               accumulate;
    logic               sum_clk;
    logic signed [32:0] slot_real [8];
    logic signed [32:0] slot_imag [8];
    logic signed [32:0] bias;

    assign accumulate = advance && term_valid_q;
    assign bias = estimate_mode ? 33'sd512 : 33'sd16384;

    clock_gate u_sum_gate (
        .clk     (clk),
        .en      (accumulate),
        .test_en (scan_en),
        .gclk    (sum_clk)
    );

    for (genvar b = 0; b < 2; b++) begin : g_accumulate
        logic signed [32:0] next_real;
        logic signed [32:0] next_imag;

        assign next_real = (term_first ? bias : slot_real[b]) + 33'(term_real[b]);
        assign next_imag = (term_first ? bias : slot_imag[b]) + 33'(term_imag[b]) + 33'(term_negate);

        always_ff @(posedge sum_clk) begin
            slot_real[b] <= slot_real[b + 2];
            slot_imag[b] <= slot_imag[b + 2];
            slot_real[b + 2] <= slot_real[b + 4];
            slot_imag[b + 2] <= slot_imag[b + 4];
            slot_real[b + 4] <= slot_real[b + 6];
            slot_imag[b + 4] <= slot_imag[b + 6];
            slot_real[b + 6] <= next_real;
            slot_imag[b + 6] <= next_imag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else if (advance) begin
            result_valid <= term_valid_q && term_last;
        end
    end

    always_ff @(posedge clk) begin
        if (accumulate && term_last) begin
            result_tag <= term_tag;
        end
    end

    assign busy = hold_valid || pick_valid || term_valid_q || result_valid;

    // bins keep sum / 2^15, estimates sum / 2^10 saturated
    function automatic logic [15:0] saturate16(input logic signed [22:0] value);
        if (value > 23'sd32767) begin
            return 16'h7fff;
        end else if (value < -23'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    for (genvar a = 0; a < 8; a++) begin : g_round
        assign bin_value[36 * a +: 18] = slot_real[a][32:15];
        assign bin_value[36 * a + 18 +: 18] = slot_imag[a][32:15];
        assign estimate_value[32 * a +: 16] = saturate16(slot_real[a][32:10]);
        assign estimate_value[32 * a + 16 +: 16] = saturate16(slot_imag[a][32:10]);
    end

endmodule
