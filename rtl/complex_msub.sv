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

    // stage 1: partial products on 9-bit halves of b
    logic signed [27:0] rr_high;
    logic signed [27:0] rr_low;
    logic signed [27:0] ii_high;
    logic signed [27:0] ii_low;
    logic signed [27:0] ri_high;
    logic signed [27:0] ri_low;
    logic signed [27:0] ir_high;
    logic signed [27:0] ir_low;
    logic signed [17:0] c1_re;
    logic signed [17:0] c1_im;
    logic               conj1;
    logic               scale1;
    logic [4:0]         shift1;

    always_ff @(posedge clk) begin
        rr_high <= a_re * $signed(b_re[17:9]);
        rr_low <= a_re * $signed({1'b0, b_re[8:0]});
        ii_high <= a_im * $signed(b_im[17:9]);
        ii_low <= a_im * $signed({1'b0, b_im[8:0]});
        ri_high <= a_re * $signed(b_im[17:9]);
        ri_low <= a_re * $signed({1'b0, b_im[8:0]});
        ir_high <= a_im * $signed(b_re[17:9]);
        ir_low <= a_im * $signed({1'b0, b_re[8:0]});
        c1_re <= c_re;
        c1_im <= c_im;
        conj1 <= conj_b;
        scale1 <= scale;
        shift1 <= shift;
    end

    // stage 2: sum, round and shift
    logic signed [37:0] rr;
    logic signed [37:0] ii;
    logic signed [37:0] ri;
    logic signed [37:0] ir;
    logic signed [37:0] half;
    logic signed [37:0] sum_re;
    logic signed [37:0] sum_im;
    logic signed [27:0] q_re;
    logic signed [27:0] q_im;
    logic signed [17:0] c2_re;
    logic signed [17:0] c2_im;
    logic               scale2;

    always_comb begin
        rr = (38'(rr_high) <<< 9) + 38'(rr_low);
        ii = (38'(ii_high) <<< 9) + 38'(ii_low);
        ri = (38'(ri_high) <<< 9) + 38'(ri_low);
        ir = (38'(ir_high) <<< 9) + 38'(ir_low);
        half = 38'sd1 <<< (shift1 - 5'd1);
        if (conj1) begin
            sum_re = rr + ii + half;
            sum_im = ir - ri + half;
        end else begin
            sum_re = rr - ii + half;
            sum_im = ir + ri + half;
        end
    end

    always_ff @(posedge clk) begin
        q_re <= 28'(sum_re >>> shift1);
        q_im <= 28'(sum_im >>> shift1);
        c2_re <= c1_re;
        c2_im <= c1_im;
        scale2 <= scale1;
    end

    // stage 3: subtract and saturate, registered by the destination
    logic signed [27:0] full_re;
    logic signed [27:0] full_im;

    always_comb begin
        if (scale2) begin
            full_re = q_re;
            full_im = q_im;
        end else begin
            full_re = 28'(c2_re) - q_re;
            full_im = 28'(c2_im) - q_im;
        end

        if (full_re > LIMIT) begin
            result_re = 18'sd131071;
        end else if (full_re < -LIMIT) begin
            result_re = -18'sd131071;
        end else begin
            result_re = full_re[17:0];
        end

        if (full_im > LIMIT) begin
            result_im = 18'sd131071;
        end else if (full_im < -LIMIT) begin
            result_im = -18'sd131071;
        end else begin
            result_im = full_im[17:0];
        end
    end

endmodule
