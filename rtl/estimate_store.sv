// Estimate store and its arbiter

module estimate_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // whitening writes, first priority
    input  logic         whiten_req,
    input  logic [8:0]   whiten_addr,
    input  logic [255:0] whiten_wdata,
    output logic         whiten_gnt,

    // user list writes
    input  logic         list_req,
    input  logic [8:0]   list_addr,
    input  logic [255:0] list_wdata,
    output logic         list_gnt,

    // transform
    input  logic         xform_req,
    input  logic         xform_we,
    input  logic [8:0]   xform_addr,
    input  logic [255:0] xform_wdata,
    output logic         xform_gnt,
    output logic         xform_rvalid,

    // lanes, reads only
    input  logic         lanes_req,
    input  logic [8:0]   lanes_addr,
    output logic         lanes_gnt,
    output logic         lanes_rvalid,

    output logic [255:0] rdata
);

    // grant by fixed priority
    assign whiten_gnt = whiten_req;
    assign list_gnt = list_req && !whiten_req;
    assign xform_gnt = xform_req && !whiten_req && !list_req;
    assign lanes_gnt = lanes_req && !whiten_req && !list_req && !xform_req;

    // select the granted access
    logic         access;
    logic         write;
    logic [8:0]   addr;
    logic [255:0] wdata;

    always_comb begin
        access = 1'b1;
        write = 1'b1;
        addr = whiten_addr;
        wdata = whiten_wdata;
        if (whiten_req) begin
            addr = whiten_addr;
        end else if (list_req) begin
            addr = list_addr;
            wdata = list_wdata;
        end else if (xform_req) begin
            write = xform_we;
            addr = xform_addr;
            wdata = xform_wdata;
        end else if (lanes_req) begin
            write = 1'b0;
            addr = lanes_addr;
        end else begin
            access = 1'b0;
            write = 1'b0;
        end
    end

    // select the pair by address bit 8
    logic [127:0] rdata_low [2];
    logic [127:0] rdata_high [2];

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
        logic ce;

        assign ce = access && addr[8] == 1'(pair);

        sram_256x128 u_low (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (ce),
            .we      (write),
            .addr    (addr[7:0]),
            .wdata   (wdata[127:0]),
            .rdata   (rdata_low[pair])
        );

        sram_256x128 u_high (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (ce),
            .we      (write),
            .addr    (addr[7:0]),
            .wdata   (wdata[255:128]),
            .rdata   (rdata_high[pair])
        );
    end

    // return read data two cycles after the grant
    logic [1:0] xform_read;
    logic [1:0] lanes_read;
    logic [1:0] read_pair;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            xform_read <= '0;
            lanes_read <= '0;
        end else begin
            xform_read <= {xform_read[0], xform_gnt && !xform_we};
            lanes_read <= {lanes_read[0], lanes_gnt};
        end
    end

    always_ff @(posedge clk) begin
        read_pair <= {read_pair[0], addr[8]};
    end

    assign xform_rvalid = xform_read[1];
    assign lanes_rvalid = lanes_read[1];
    assign rdata = read_pair[1] ? {rdata_high[1], rdata_low[1]} : {rdata_high[0], rdata_low[0]};

endmodule
