// Clock-gated register

module gated_register #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic gated_clk;

    clock_gate u_gate (
        .clk     (clk),
        .en      (load),
        .test_en (scan_en),
        .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        q <= d;
    end

endmodule
