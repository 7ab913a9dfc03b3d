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

    // start value y0 = base - slope * offset
    logic [24:0] slope_product3;
    logic [16:0] base3;
    logic [16:0] normal3;
    logic [2:0]  exponent3;
    logic        clamped3;

    always_ff @(posedge clk) begin
        slope_product3 <= slope2 * offset2;
        base3 <= base2;
        normal3 <= normal2;
        exponent3 <= exponent2;
        clamped3 <= clamped2;
    end

    logic [24:0] slope_rounded;
    logic [16:0] y0_4;
    logic [16:0] normal4;
    logic [2:0]  exponent4;
    logic        clamped4;

    assign slope_rounded = slope_product3 + 25'd4096;

    always_ff @(posedge clk) begin
        y0_4 <= base3 - 17'(slope_rounded[24:13]);
        normal4 <= normal3;
        exponent4 <= exponent3;
        clamped4 <= clamped3;
    end

    // square of y0 in two halves
    logic [24:0] square_high5;
    logic [25:0] square_low5;
    logic [16:0] y0_5;
    logic [16:0] normal5;
    logic [2:0]  exponent5;
    logic        clamped5;

    always_ff @(posedge clk) begin
        square_high5 <= y0_4 * y0_4[16:9];
        square_low5 <= y0_4 * y0_4[8:0];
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

    assign square_full = (34'(square_high5) << 9) + 34'(square_low5) + 34'd2048;

    always_ff @(posedge clk) begin
        square6 <= square_full[33:12];
        y0_6 <= y0_5;
        normal6 <= normal5;
        exponent6 <= exponent5;
        clamped6 <= clamped5;
    end

    // residual 1 - x * y0^2 in two halves
    logic [27:0] residual_high7;
    logic [27:0] residual_low7;
    logic [16:0] y0_7;
    logic [2:0]  exponent7;
    logic        clamped7;

    always_ff @(posedge clk) begin
        residual_high7 <= normal6 * square6[21:11];
        residual_low7 <= normal6 * square6[10:0];
        y0_7 <= y0_6;
        exponent7 <= exponent6;
        clamped7 <= clamped6;
    end

    logic signed [40:0] residual_full;
    logic signed [40:0] residual_rounded;
    logic signed [15:0] residual8;
    logic [16:0]        y0_8;
    logic [2:0]         exponent8;
    logic               clamped8;

    always_comb begin
        residual_full = (41'sd1 <<< 37) - ((41'(residual_high7) <<< 11) + 41'(residual_low7));
        residual_rounded = (residual_full + 41'sd4096) >>> 13;
    end

    always_ff @(posedge clk) begin
        residual8 <= residual_rounded[15:0];
        y0_8 <= y0_7;
        exponent8 <= exponent7;
        clamped8 <= clamped7;
    end

    // correction y0 * residual in two halves
    logic signed [25:0] correction_high9;
    logic signed [24:0] correction_low9;
    logic [16:0]        y0_9;
    logic [2:0]         exponent9;
    logic               clamped9;

    always_ff @(posedge clk) begin
        correction_high9 <= $signed({1'b0, y0_8[16:8]}) * residual8;
        correction_low9 <= $signed({1'b0, y0_8[7:0]}) * residual8;
        y0_9 <= y0_8;
        exponent9 <= exponent8;
        clamped9 <= clamped8;
    end

    logic signed [34:0] correction_full;
    logic signed [18:0] y1;

    always_comb begin
        correction_full = (35'(correction_high9) <<< 8) + 35'(correction_low9) + 35'sd16777216;
        y1 = $signed({2'b00, y0_9}) + 19'(correction_full >>> 25);
    end

    logic [16:0] mantissa10;
    logic [2:0]  exponent10;
    logic        clamped10;

    always_ff @(posedge clk) begin
        if (y1 > 19'sd131071) begin
            mantissa10 <= 17'd131071;
        end else begin
            mantissa10 <= y1[16:0];
        end
        exponent10 <= exponent9;
        clamped10 <= clamped9;
    end

    // root at 2^-11 for the whitening diagonal
    logic [17:0] rounded_r11;

    always_comb begin
        if (exponent10 == 3'd5) begin
            rounded_r11 = {1'b0, mantissa10};
        end else begin
            rounded_r11 = 18'((18'(mantissa10) + (18'd1 << (3'd4 - exponent10))) >> (3'd5 - exponent10));
        end
    end

    always_ff @(posedge clk) begin
        mantissa <= mantissa10;
        exponent <= exponent10;
        r11 <= rounded_r11;
        clamped <= clamped10;
    end

endmodule
