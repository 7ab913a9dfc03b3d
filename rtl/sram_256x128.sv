// SRAM wrapper, 256x128

module sram_256x128 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    logic [127:0] macro_rdata;
    logic         read_pending;
    logic         macro_clk;

    // clock the macro only when it is accessed
    clock_gate u_gate (
        .clk     (clk),
        .en      (ce),
        .test_en (scan_en),
        .gclk    (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
    );

    // track reads
    always_ff @(posedge clk) begin
        read_pending <= ce & ~we;
    end

    // register read data, loaded only after a read
    always_ff @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_rdata;
        end
    end

endmodule
