// Pipelined 16-bit complex multiplier

module cmul16 (
    input  logic               clk,
    input  logic               conjugate,
    input  logic signed [15:0] x_re,
    input  logic signed [15:0] x_im,
    input  logic signed [15:0] y_re,
    input  logic signed [15:0] y_im,
    output logic signed [32:0] p_re,
    output logic signed [32:0] p_im
);

    // multiply x by the unsigned low byte and by the signed high byte of y
    logic signed [24:0] rr_low;
    logic signed [24:0] ii_low;
    logic signed [24:0] ri_low;
    logic signed [24:0] ir_low;
    logic signed [23:0] rr_high;
    logic signed [23:0] ii_high;
    logic signed [23:0] ri_high;
    logic signed [23:0] ir_high;
    logic               conjugate_1;

    always_ff @(posedge clk) begin
        rr_low <= x_re * $signed({1'b0, y_re[7:0]});
        ii_low <= x_im * $signed({1'b0, y_im[7:0]});
        ri_low <= x_re * $signed({1'b0, y_im[7:0]});
        ir_low <= x_im * $signed({1'b0, y_re[7:0]});
        rr_high <= x_re * $signed(y_re[15:8]);
        ii_high <= x_im * $signed(y_im[15:8]);
        ri_high <= x_re * $signed(y_im[15:8]);
        ir_high <= x_im * $signed(y_re[15:8]);
        conjugate_1 <= conjugate;
    end

    // join the half products
    logic signed [31:0] rr;
    logic signed [31:0] ii;
    logic signed [31:0] ri;
    logic signed [31:0] ir;

    assign rr = (32'(rr_high) <<< 8) + 32'(rr_low);
    assign ii = (32'(ii_high) <<< 8) + 32'(ii_low);
    assign ri = (32'(ri_high) <<< 8) + 32'(ri_low);
    assign ir = (32'(ir_high) <<< 8) + 32'(ir_low);

    // form x * y, or conj(x) * y
    always_ff @(posedge clk) begin
        if (conjugate_1) begin
            p_re <= 33'(rr) + 33'(ii);
            p_im <= 33'(ri) - 33'(ir);
        end else begin
            p_re <= 33'(rr) - 33'(ii);
            p_im <= 33'(ri) + 33'(ir);
        end
    end

endmodule
