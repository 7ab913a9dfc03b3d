// Reset synchronizers

module reset_sync (
    input  logic       clk,
    input  logic       pclk,
    input  logic       rst_n,
    input  logic       presetn,
    output logic       top_rst_n,
    output logic [3:0] carrier_rst_n,
    output logic       apb_rst_n,
    output logic       clk_reset_seen
);

    logic clk_sync_rst_n;
    logic clk_rst_n_in_pclk;

    // clk domain reset, then one copy register for the top and each partition
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_clk_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (clk_sync_rst_n)
    );

    always_ff @(posedge clk) begin
        top_rst_n <= clk_sync_rst_n;
        carrier_rst_n <= {4{clk_sync_rst_n}};
    end

    // pclk domain reset
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_pclk_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (presetn),
        .q     (apb_rst_n)
    );

    // The raw clk reset is also synchronized into pclk, so that the APB side
    // sees a clk reset even while clk is stopped.
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_clk_reset_flag (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (clk_rst_n_in_pclk)
    );

    assign clk_reset_seen = !clk_rst_n_in_pclk;

endmodule
