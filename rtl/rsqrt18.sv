// Reciprocal square root, 18 bit

module rsqrt18 (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [17:0] pivot,
    output logic               done,
    output logic [16:0]        mantissa,
    output logic [2:0]         exponent,
    output logic [17:0]        r11,
    output logic               clamped
);

    localparam logic signed [17:0] FLOOR = 18'sd64;

    logic [10:0] valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[9:0], start};
        end
    end

    assign done = valid[10];

    // clamp the pivot and normalize by an even shift into [2^15, 2^17)
    logic [16:0] floored;
    logic [16:0] normal_next;
    logic [2:0]  exponent_next;

    always_comb begin
        if (pivot < FLOOR) begin
            floored = 17'd64;
        end else begin
            floored = pivot[16:0];
        end

        if (floored[16:15] != 2'b00) begin
            exponent_next = 3'd0;
        end else if (floored[14:13] != 2'b00) begin
            exponent_next = 3'd1;
        end else if (floored[12:11] != 2'b00) begin
            exponent_next = 3'd2;
        end else if (floored[10:9] != 2'b00) begin
            exponent_next = 3'd3;
        end else if (floored[8:7] != 2'b00) begin
            exponent_next = 3'd4;
        end else begin
            exponent_next = 3'd5;
        end

        normal_next = floored << {exponent_next, 1'b0};
    end

    logic [16:0] normal1;
    logic [2:0]  exponent1;
    logic        clamped1;

    always_ff @(posedge clk) begin
        normal1 <= normal_next;
        exponent1 <= exponent_next;
        clamped1 <= pivot < FLOOR;
    end

    // look up the linear start value
    logic [16:0] base;
    logic [13:0] slope;

    always_comb begin
        case (normal1[16:11])
            6'd16: begin base = 17'd131050; slope = 14'd15654; end
            6'd17: begin base = 17'd127139; slope = 14'd14331; end
            6'd18: begin base = 17'd123559; slope = 14'd13184; end
            6'd19: begin base = 17'd120265; slope = 14'd12182; end
            6'd20: begin base = 17'd117221; slope = 14'd11301; end
            6'd21: begin base = 17'd114398; slope = 14'd10522; end
            6'd22: begin base = 17'd111768; slope = 14'd9828; end
            6'd23: begin base = 17'd109312; slope = 14'd9207; end
            6'd24: begin base = 17'd107012; slope = 14'd8649; end
            6'd25: begin base = 17'd104850; slope = 14'd8145; end
            6'd26: begin base = 17'd102815; slope = 14'd7688; end
            6'd27: begin base = 17'd100893; slope = 14'd7273; end
            6'd28: begin base = 17'd99075; slope = 14'd6893; end
            6'd29: begin base = 17'd97353; slope = 14'd6546; end
            6'd30: begin base = 17'd95717; slope = 14'd6226; end
            6'd31: begin base = 17'd94160; slope = 14'd5932; end
            6'd32: begin base = 17'd92678; slope = 14'd5660; end
            6'd33: begin base = 17'd91263; slope = 14'd5409; end
            6'd34: begin base = 17'd89911; slope = 14'd5175; end
            6'd35: begin base = 17'd88618; slope = 14'd4958; end
            6'd36: begin base = 17'd87378; slope = 14'd4756; end
            6'd37: begin base = 17'd86190; slope = 14'd4567; end
            6'd38: begin base = 17'd85048; slope = 14'd4390; end
            6'd39: begin base = 17'd83951; slope = 14'd4224; end
            6'd40: begin base = 17'd82895; slope = 14'd4069; end
            6'd41: begin base = 17'd81878; slope = 14'd3923; end
            6'd42: begin base = 17'd80897; slope = 14'd3785; end
            6'd43: begin base = 17'd79951; slope = 14'd3655; end
            6'd44: begin base = 17'd79038; slope = 14'd3533; end
            6'd45: begin base = 17'd78154; slope = 14'd3417; end
            6'd46: begin base = 17'd77300; slope = 14'd3307; end
            6'd47: begin base = 17'd76474; slope = 14'd3203; end
            6'd48: begin base = 17'd75673; slope = 14'd3105; end
            6'd49: begin base = 17'd74897; slope = 14'd3011; end
            6'd50: begin base = 17'd74144; slope = 14'd2922; end
            6'd51: begin base = 17'd73414; slope = 14'd2837; end
            6'd52: begin base = 17'd72704; slope = 14'd2757; end
            6'd53: begin base = 17'd72015; slope = 14'd2680; end
            6'd54: begin base = 17'd71345; slope = 14'd2606; end
            6'd55: begin base = 17'd70694; slope = 14'd2536; end
            6'd56: begin base = 17'd70060; slope = 14'd2469; end
            6'd57: begin base = 17'd69443; slope = 14'd2405; end
            6'd58: begin base = 17'd68841; slope = 14'd2344; end
            6'd59: begin base = 17'd68256; slope = 14'd2285; end
            6'd60: begin base = 17'd67684; slope = 14'd2228; end
            6'd61: begin base = 17'd67127; slope = 14'd2174; end
            6'd62: begin base = 17'd66584; slope = 14'd2122; end
            6'd63: begin base = 17'd66053; slope = 14'd2072; end
            default: begin base = 17'd0; slope = 14'd0; end
        endcase
    end

    logic [16:0] base2;
    logic [13:0] slope2;
    logic [10:0] offset2;
    logic [16:0] normal2;
    logic [2:0]  exponent2;
    logic        clamped2;

    always_ff @(posedge clk) begin
        base2 <= base;
        slope2 <= slope;
        offset2 <= normal1[10:0];
        normal2 <= normal1;
        exponent2 <= exponent1;
        clamped2 <= clamped1;
    end

    // slope times offset in two digits
    logic [19:0] slope_high3;
    logic [18:0] slope_low3;
    logic [16:0] base3;
    logic [16:0] normal3;
    logic [2:0]  exponent3;
    logic        clamped3;

    always_ff @(posedge clk) begin
        slope_high3 <= slope2 * offset2[10:5];
        slope_low3 <= slope2 * offset2[4:0];
        base3 <= base2;
        normal3 <= normal2;
        exponent3 <= exponent2;
        clamped3 <= clamped2;
    end

    // Form y0 = base - round(slope * offset / 2^13) with one subtraction:
    // (base * 2^13 + 2^12 - 1 - slope * offset) / 2^13, rounded down, is the
    // same number.
    logic [29:0] start_full;
    logic [16:0] y0_4;
    logic [16:0] normal4;
    logic [2:0]  exponent4;
    logic        clamped4;

    assign start_full = {base3, 13'd4095} - (30'(slope_high3) << 5) - 30'(slope_low3);

    always_ff @(posedge clk) begin
        y0_4 <= start_full[29:13];
        normal4 <= normal3;
        exponent4 <= exponent3;
        clamped4 <= clamped3;
    end

    // square of y0 in three digits
    logic [21:0] square_top5;
    logic [22:0] square_mid5;
    logic [22:0] square_low5;
    logic [16:0] y0_5;
    logic [16:0] normal5;
    logic [2:0]  exponent5;
    logic        clamped5;

    always_ff @(posedge clk) begin
        square_top5 <= y0_4 * y0_4[16:12];
        square_mid5 <= y0_4 * y0_4[11:6];
        square_low5 <= y0_4 * y0_4[5:0];
        y0_5 <= y0_4;
        normal5 <= normal4;
        exponent5 <= exponent4;
        clamped5 <= clamped4;
    end

    logic [33:0] square_full;
    logic [21:0] square6;
    logic [16:0] y0_6;
    logic [16:0] normal6;
    logic [2:0]  exponent6;
    logic        clamped6;

    assign square_full = (34'(square_top5) << 12) + (34'(square_mid5) << 6) + 34'(square_low5) + 34'd2048;

    always_ff @(posedge clk) begin
        square6 <= square_full[33:12];
        y0_6 <= y0_5;
        normal6 <= normal5;
        exponent6 <= exponent5;
        clamped6 <= clamped5;
    end

    // residual 1 - x * y0^2 in three digits of x
    logic [26:0] residual_top7;
    logic [27:0] residual_mid7;
    logic [27:0] residual_low7;
    logic [16:0] y0_7;
    logic [2:0]  exponent7;
    logic        clamped7;

    always_ff @(posedge clk) begin
        residual_top7 <= square6 * normal6[16:12];
        residual_mid7 <= square6 * normal6[11:6];
        residual_low7 <= square6 * normal6[5:0];
        y0_7 <= y0_6;
        exponent7 <= exponent6;
        clamped7 <= clamped6;
    end

    logic signed [40:0] residual_full;
    logic signed [15:0] residual8;
    logic [16:0]        y0_8;
    logic [2:0]         exponent8;
    logic               clamped8;

    assign residual_full = ((41'sd1 <<< 37) + 41'sd4096) -
                           ((41'(residual_top7) <<< 12) + (41'(residual_mid7) <<< 6) + 41'(residual_low7));

    always_ff @(posedge clk) begin
        residual8 <= 16'(residual_full >>> 13);
        y0_8 <= y0_7;
        exponent8 <= exponent7;
        clamped8 <= clamped7;
    end

    // correction y0 * residual in three digits of y0
    logic signed [21:0] correction_top9;
    logic signed [22:0] correction_mid9;
    logic signed [22:0] correction_low9;
    logic [16:0]        y0_9;
    logic [5:0]         exponent_select9;
    logic               clamped9;

    always_ff @(posedge clk) begin
        correction_top9 <= $signed({1'b0, y0_8[16:12]}) * residual8;
        correction_mid9 <= $signed({1'b0, y0_8[11:6]}) * residual8;
        correction_low9 <= $signed({1'b0, y0_8[5:0]}) * residual8;
        y0_9 <= y0_8;
        clamped9 <= clamped8;
        for (int value = 0; value < 6; value++) begin
            exponent_select9[value] <= exponent8 == 3'(value);
        end
    end

    // Form y1 = y0 + round(y0 * residual / 2^25) as one sum, rounded down
    // after adding y0 * 2^25 and the half. The sum and y1 carry one bit more
    // than the mantissa needs, because at x = 0.25 the step gives exactly
    // 2^17, which must saturate rather than wrap negative.
    logic signed [43:0] update_full;
    logic signed [18:0] y1;
    logic [16:0]        mantissa10;
    logic [5:0]         exponent_select10;
    logic               clamped10;

    assign update_full = ($signed({2'b00, y0_9, 1'b1, 24'd0})) + (44'(correction_top9) <<< 12) +
                         (44'(correction_mid9) <<< 6) + 44'(correction_low9);
    assign y1 = 19'(update_full >>> 25);

    always_ff @(posedge clk) begin
        if (y1 > 19'sd131071) begin
            mantissa10 <= 17'd131071;
        end else begin
            mantissa10 <= y1[16:0];
        end
        exponent_select10 <= exponent_select9;
        clamped10 <= clamped9;
    end

    // Root at 2^-11 for the whitening diagonal. Shifting twice the mantissa
    // right by 5 - e and then adding one and halving rounds like the model.
    logic [17:0] twice_shifted;
    logic [17:0] rounded_r11;

    always_comb begin
        twice_shifted = {mantissa10, 1'b0};
        for (int value = 0; value < 5; value++) begin
            if (exponent_select10[value]) begin
                twice_shifted = {mantissa10, 1'b0} >> (5 - value);
            end
        end
        rounded_r11 = 18'((19'(twice_shifted) + 19'd1) >> 1);
    end

    always_ff @(posedge clk) begin
        mantissa <= mantissa10;
        r11 <= rounded_r11;
        clamped <= clamped10;
        exponent <= '0;
        for (int value = 0; value < 6; value++) begin
            if (exponent_select10[value]) begin
                exponent <= 3'(value);
            end
        end
    end

endmodule
