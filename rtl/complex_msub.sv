// Complex multiply-subtract, 18 bit

module complex_msub (
    input  logic               clk,
    input  logic signed [17:0] a_re,
    input  logic signed [17:0] a_im,
    input  logic signed [17:0] b_re,
    input  logic signed [17:0] b_im,
    input  logic               conj_b,
    input  logic signed [17:0] c_re,
    input  logic signed [17:0] c_im,
    input  logic               scale,
    input  logic [4:0]         shift,
    output logic signed [17:0] result_re,
    output logic signed [17:0] result_im
);

    localparam logic signed [27:0] LIMIT = 28'sd131071;

    // Stage 1: partial products on 6-bit digits of b. Three digits keep each
    // multiplier short enough for one stage after placement.
    logic signed [23:0] rr_top;
    logic signed [24:0] rr_mid;
    logic signed [24:0] rr_low;
    logic signed [23:0] ii_top;
    logic signed [24:0] ii_mid;
    logic signed [24:0] ii_low;
    logic signed [23:0] ri_top;
    logic signed [24:0] ri_mid;
    logic signed [24:0] ri_low;
    logic signed [23:0] ir_top;
    logic signed [24:0] ir_mid;
    logic signed [24:0] ir_low;
    logic signed [17:0] c1_re;
    logic signed [17:0] c1_im;
    logic               conj1;
    logic               scale1;
    logic [4:0]         shift1;

    always_ff @(posedge clk) begin
        rr_top <= a_re * $signed(b_re[17:12]);
        rr_mid <= a_re * $signed({1'b0, b_re[11:6]});
        rr_low <= a_re * $signed({1'b0, b_re[5:0]});
        ii_top <= a_im * $signed(b_im[17:12]);
        ii_mid <= a_im * $signed({1'b0, b_im[11:6]});
        ii_low <= a_im * $signed({1'b0, b_im[5:0]});
        ri_top <= a_re * $signed(b_im[17:12]);
        ri_mid <= a_re * $signed({1'b0, b_im[11:6]});
        ri_low <= a_re * $signed({1'b0, b_im[5:0]});
        ir_top <= a_im * $signed(b_re[17:12]);
        ir_mid <= a_im * $signed({1'b0, b_re[11:6]});
        ir_low <= a_im * $signed({1'b0, b_re[5:0]});
        c1_re <= c_re;
        c1_im <= c_im;
        conj1 <= conj_b;
        scale1 <= scale;
        shift1 <= shift;
    end

    // Stage 2: real products. The rounding half rides on the rr and ir sums,
    // which both outputs take with a plus sign.
    logic signed [37:0] half;
    logic signed [37:0] rr2;
    logic signed [37:0] ii2;
    logic signed [37:0] ri2;
    logic signed [37:0] ir2;
    logic signed [17:0] c2_re;
    logic signed [17:0] c2_im;
    logic               conj2;
    logic               scale2;
    logic [4:0]         shift2;

    assign half = 38'sd1 <<< (shift1 - 5'd1);

    always_ff @(posedge clk) begin
        rr2 <= (38'(rr_top) <<< 12) + (38'(rr_mid) <<< 6) + 38'(rr_low) + half;
        ii2 <= (38'(ii_top) <<< 12) + (38'(ii_mid) <<< 6) + 38'(ii_low);
        ri2 <= (38'(ri_top) <<< 12) + (38'(ri_mid) <<< 6) + 38'(ri_low);
        ir2 <= (38'(ir_top) <<< 12) + (38'(ir_mid) <<< 6) + 38'(ir_low) + half;
        c2_re <= c1_re;
        c2_im <= c1_im;
        conj2 <= conj1;
        scale2 <= scale1;
        shift2 <= shift1;
    end

    // stage 3: complex sum and shift
    logic signed [37:0] sum_re;
    logic signed [37:0] sum_im;
    logic signed [27:0] q_re;
    logic signed [27:0] q_im;
    logic signed [17:0] c3_re;
    logic signed [17:0] c3_im;
    logic               scale3;

    always_comb begin
        if (conj2) begin
            sum_re = rr2 + ii2;
            sum_im = ir2 - ri2;
        end else begin
            sum_re = rr2 - ii2;
            sum_im = ir2 + ri2;
        end
    end

    always_ff @(posedge clk) begin
        q_re <= 28'(sum_re >>> shift2);
        q_im <= 28'(sum_im >>> shift2);
        c3_re <= c2_re;
        c3_im <= c2_im;
        scale3 <= scale2;
    end

    // stage 4: subtract and saturate
    logic signed [27:0] full_re;
    logic signed [27:0] full_im;

    always_comb begin
        if (scale3) begin
            full_re = q_re;
            full_im = q_im;
        end else begin
            full_re = 28'(c3_re) - q_re;
            full_im = 28'(c3_im) - q_im;
        end
    end

    always_ff @(posedge clk) begin
        if (full_re > LIMIT) begin
            result_re <= 18'sd131071;
        end else if (full_re < -LIMIT) begin
            result_re <= -18'sd131071;
        end else begin
            result_re <= full_re[17:0];
        end

        if (full_im > LIMIT) begin
            result_im <= 18'sd131071;
        end else if (full_im < -LIMIT) begin
            result_im <= -18'sd131071;
        end else begin
            result_im <= full_im[17:0];
        end
    end

endmodule
