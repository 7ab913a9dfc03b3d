// Pipelined complex multiplier, 20 by 16 bits

module cmul16 (
    input  logic               clk,
    input  logic               conjugate,
    input  logic signed [19:0] x_re,
    input  logic signed [19:0] x_im,
    input  logic signed [15:0] y_re,
    input  logic signed [15:0] y_im,
    output logic signed [36:0] p_re,
    output logic signed [36:0] p_im
);

    // Split y into two unsigned parts (bits 5:0 and 10:6) and a signed part
    // (bits 15:11). Wider parts missed the clock at the slow corner.
    function automatic logic signed [26:0] part_low(input logic signed [19:0] x, input logic [15:0] y);
        part_low = x * $signed({1'b0, y[5:0]});
    endfunction

    function automatic logic signed [25:0] part_middle(input logic signed [19:0] x, input logic [15:0] y);
        part_middle = x * $signed({1'b0, y[10:6]});
    endfunction

    function automatic logic signed [24:0] part_high(input logic signed [19:0] x, input logic [15:0] y);
        part_high = x * $signed(y[15:11]);
    endfunction

    // multiply x by the three parts of y
    logic signed [26:0] rr_low;
    logic signed [26:0] ii_low;
    logic signed [26:0] ri_low;
    logic signed [26:0] ir_low;
    logic signed [25:0] rr_middle;
    logic signed [25:0] ii_middle;
    logic signed [25:0] ri_middle;
    logic signed [25:0] ir_middle;
    logic signed [24:0] rr_high;
    logic signed [24:0] ii_high;
    logic signed [24:0] ri_high;
    logic signed [24:0] ir_high;
    logic               conjugate_1;

    always_ff @(posedge clk) begin
        rr_low <= part_low(x_re, y_re);
        ii_low <= part_low(x_im, y_im);
        ri_low <= part_low(x_re, y_im);
        ir_low <= part_low(x_im, y_re);
        rr_middle <= part_middle(x_re, y_re);
        ii_middle <= part_middle(x_im, y_im);
        ri_middle <= part_middle(x_re, y_im);
        ir_middle <= part_middle(x_im, y_re);
        rr_high <= part_high(x_re, y_re);
        ii_high <= part_high(x_im, y_im);
        ri_high <= part_high(x_re, y_im);
        ir_high <= part_high(x_im, y_re);
        conjugate_1 <= conjugate;
    end

    // join the parts
    logic signed [35:0] rr;
    logic signed [35:0] ii;
    logic signed [35:0] ri;
    logic signed [35:0] ir;
    logic               conjugate_2;

    always_ff @(posedge clk) begin
        rr <= (36'(rr_high) <<< 11) + (36'(rr_middle) <<< 6) + 36'(rr_low);
        ii <= (36'(ii_high) <<< 11) + (36'(ii_middle) <<< 6) + 36'(ii_low);
        ri <= (36'(ri_high) <<< 11) + (36'(ri_middle) <<< 6) + 36'(ri_low);
        ir <= (36'(ir_high) <<< 11) + (36'(ir_middle) <<< 6) + 36'(ir_low);
        conjugate_2 <= conjugate_1;
    end

    // form x * y, or conj(x) * y
    always_ff @(posedge clk) begin
        if (conjugate_2) begin
            p_re <= 37'(rr) + 37'(ii);
            p_im <= 37'(ri) - 37'(ir);
        end else begin
            p_re <= 37'(rr) - 37'(ii);
            p_im <= 37'(ri) + 37'(ir);
        end
    end

endmodule
