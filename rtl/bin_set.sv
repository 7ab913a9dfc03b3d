// Bin set register, twelve shifts of eight antennas

module bin_set (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         write_en,
    input  logic [3:0]   write_index,
    input  logic [287:0] write_data,
    input  logic [3:0]   read_index,
    output logic [287:0] read_data
);

    logic [287:0] bank [16];

    for (genvar n = 0; n < 12; n++) begin : g_bin
        logic         bin_clk;
        logic [287:0] stored;

        clock_gate u_gate (
            .clk     (clk),
            .en      (write_en && write_index == 4'(n)),
            .test_en (scan_en),
            .gclk    (bin_clk)
        );

        always_ff @(posedge bin_clk) begin
            stored <= write_data;
        end

        assign bank[n] = stored;
    end

    // Entries 12 to 15 read zero. No write reaches them, but every read
    // index must give a defined value.
    for (genvar n = 12; n < 16; n++) begin : g_pad
        assign bank[n] = '0;
    end

    assign read_data = bank[read_index];

endmodule
