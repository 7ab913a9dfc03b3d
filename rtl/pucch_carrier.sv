// Carrier partition

module pucch_carrier
    import pucch_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         grid_valid,
    output logic         grid_ready,
    input  logic [255:0] grid_data,
    input  logic [14:0]  grid_tag,

    output logic         user_req,
    input  logic         user_valid,
    input  logic [31:0]  user_data,
    input  logic         user_last,

    output logic         cov_valid,
    output logic [71:0]  cov_data,
    output logic         cov_last,
    input  logic         cov_ready,

    input  logic         whiten_valid,
    input  logic [71:0]  whiten_data,
    input  logic         whiten_last,

    output logic         result_valid,
    output logic [63:0]  result_data,
    input  logic         result_ready,

    input  logic         cfg_enable,
    input  logic [1:0]   cfg_carrier,
    input  logic [8:0]   cfg_cell_id,
    input  logic         cfg_group_hop,
    input  logic [1:0]   cfg_window,

    output logic         stat_slot_end,
    output logic [4:0]   stat_slot,
    output logic         stat_list_fetched,
    output logic         stat_done,
    output logic [4:0]   stat_done_slot,
    output logic         stat_dropped,
    output logic         stat_skipped,
    output logic         stat_overflow,
    output logic         stat_flagged,
    output logic         stat_busy,

    input  logic         scan_en,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

    // tie the scan outputs low until the chains are stitched after synthesis
    assign scan_out = '0;

    // The reset is registered at the pin, like every other port, so that its tree
    // inside the partition has a whole cycle. grid_ready falls one edge later for it.
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // registered configuration
    logic       enable;
    logic [1:0] carrier;
    logic [8:0] cell_id;
    logic       group_hop;
    logic [1:0] window;

    // ingest and transform
    logic         slot_end;
    logic [4:0]   slot_end_ns;
    logic         slot_end_pair;
    logic         skipped;
    logic [1:0]   pair_release;
    logic [1:0]   drop_release;
    logic [4:0]   pair_ns0;
    logic [1:0]   pair_nprb0;
    logic [27:0]  pair_ncs0;
    logic [4:0]   pair_ns1;
    logic [1:0]   pair_nprb1;
    logic [27:0]  pair_ncs1;
    logic         grid_rd_ce;
    logic         grid_rd_pair;
    logic [7:0]   grid_rd_addr;
    logic [255:0] grid_rd_data;

    logic         xform_start;
    logic         xform_start_pair;
    logic [5:0]   xform_count;
    logic         xform_done;
    logic         prb_done;
    logic [1:0]   prb_done_index;
    logic         xform_req;
    logic         xform_we;
    logic [8:0]   xform_addr;
    logic [255:0] xform_wdata;
    logic         xform_gnt;
    logic         xform_rvalid;

    logic         bin_valid;
    logic         bin_none;
    logic         bin_last;
    logic [1:0]   bin_prb;
    logic [287:0] bin_data;
    logic         bin_ready;

    logic [255:0] store_rdata;

    grid_ingest u_ingest (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .grid_valid    (grid_valid),
        .grid_ready    (grid_ready),
        .grid_data     (grid_data),
        .grid_tag      (grid_tag),
        .cfg_enable    (enable),
        .cfg_cell_id   (cell_id),
        .cfg_group_hop (group_hop),
        .slot_end      (slot_end),
        .slot_end_ns   (slot_end_ns),
        .slot_end_pair (slot_end_pair),
        .skipped       (skipped),
        .pair_release  (pair_release | drop_release),
        .pair_ns0      (pair_ns0),
        .pair_nprb0    (pair_nprb0),
        .pair_ncs0     (pair_ncs0),
        .pair_ns1      (pair_ns1),
        .pair_nprb1    (pair_nprb1),
        .pair_ncs1     (pair_ncs1),
        .rd_ce         (grid_rd_ce),
        .rd_pair       (grid_rd_pair),
        .rd_addr       (grid_rd_addr),
        .rd_data       (grid_rd_data)
    );

    shift_transform u_transform (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .cfg_window     (window),
        .start          (xform_start),
        .start_pair     (xform_start_pair),
        .list_count     (xform_count),
        .done           (xform_done),
        .prb_done       (prb_done),
        .prb_done_index (prb_done_index),
        .pair_release   (pair_release),
        .pair_ns0       (pair_ns0),
        .pair_nprb0     (pair_nprb0),
        .pair_ncs0      (pair_ncs0),
        .pair_ns1       (pair_ns1),
        .pair_nprb1     (pair_nprb1),
        .pair_ncs1      (pair_ncs1),
        .rd_ce          (grid_rd_ce),
        .rd_pair        (grid_rd_pair),
        .rd_addr        (grid_rd_addr),
        .rd_data        (grid_rd_data),
        .est_req        (xform_req),
        .est_we         (xform_we),
        .est_addr       (xform_addr),
        .est_wdata      (xform_wdata),
        .est_gnt        (xform_gnt),
        .est_rvalid     (xform_rvalid),
        .est_rdata      (store_rdata),
        .bin_valid      (bin_valid),
        .bin_none       (bin_none),
        .bin_last       (bin_last),
        .bin_prb        (bin_prb),
        .bin_data       (bin_data),
        .bin_ready      (bin_ready)
    );

    // link registers
    logic         list_request;
    logic         list_end;
    logic [5:0]   list_count;
    logic         list_req;
    logic [8:0]   list_addr;
    logic [255:0] list_wdata;
    logic         list_gnt;
    logic [1:0]   whiten_prb;
    logic         whiten_stored;
    logic         whiten_req;
    logic [8:0]   whiten_addr;
    logic [255:0] whiten_wdata;
    logic         whiten_gnt;
    logic         beat_valid;
    logic [71:0]  beat_data;
    logic         beat_last;
    logic         beat_ready;
    logic         record_valid;
    logic [63:0]  record_data;
    logic         record_ready;
    logic         record_accepted;
    logic         done;
    logic         dropped;
    logic [4:0]   done_ns;
    logic         flagged;
    logic         busy;

    carrier_link u_link (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .user_req          (user_req),
        .user_valid        (user_valid),
        .user_data         (user_data),
        .user_last         (user_last),
        .cov_valid         (cov_valid),
        .cov_data          (cov_data),
        .cov_last          (cov_last),
        .cov_ready         (cov_ready),
        .whiten_valid      (whiten_valid),
        .whiten_data       (whiten_data),
        .whiten_last       (whiten_last),
        .result_valid      (result_valid),
        .result_data       (result_data),
        .result_ready      (result_ready),
        .cfg_enable        (cfg_enable),
        .cfg_carrier       (cfg_carrier),
        .cfg_cell_id       (cfg_cell_id),
        .cfg_group_hop     (cfg_group_hop),
        .cfg_window        (cfg_window),
        .stat_slot_end     (stat_slot_end),
        .stat_slot         (stat_slot),
        .stat_list_fetched (stat_list_fetched),
        .stat_done         (stat_done),
        .stat_done_slot    (stat_done_slot),
        .stat_dropped      (stat_dropped),
        .stat_skipped      (stat_skipped),
        .stat_overflow     (stat_overflow),
        .stat_flagged      (stat_flagged),
        .stat_busy         (stat_busy),
        .enable            (enable),
        .carrier           (carrier),
        .cell_id           (cell_id),
        .group_hop         (group_hop),
        .window            (window),
        .list_request      (list_request),
        .list_odd          (xform_start_pair),
        .list_end          (list_end),
        .list_count        (list_count),
        .list_req          (list_req),
        .list_addr         (list_addr),
        .list_wdata        (list_wdata),
        .list_gnt          (list_gnt),
        .whiten_prb        (whiten_prb),
        .whiten_stored     (whiten_stored),
        .whiten_req        (whiten_req),
        .whiten_addr       (whiten_addr),
        .whiten_wdata      (whiten_wdata),
        .whiten_gnt        (whiten_gnt),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_last         (beat_last),
        .beat_ready        (beat_ready),
        .record_valid      (record_valid),
        .record_data       (record_data),
        .record_ready      (record_ready),
        .record_accepted   (record_accepted),
        .slot_end          (slot_end),
        .slot_end_ns       (slot_end_ns),
        .skipped           (skipped),
        .done              (done),
        .dropped           (dropped),
        .done_ns           (done_ns),
        .flagged           (flagged),
        .busy              (busy)
    );

    // slot sequencing
    logic        lanes_start;
    logic [4:0]  lanes_ns;
    logic [5:0]  lanes_count;
    logic [1:0]  lanes_nprb;
    logic [2:0]  lanes_prb_ready;
    logic        lanes_busy;
    logic        lanes_reads_done;
    logic        lanes_done;
    logic [4:0]  lanes_done_ns;

    carrier_ctrl u_ctrl (
        .clk              (clk),
        .rst_n            (reset_n),
        .enable           (enable),
        .slot_end         (slot_end),
        .slot_end_ns      (slot_end_ns),
        .slot_end_pair    (slot_end_pair),
        .pair_ns0         (pair_ns0),
        .pair_nprb0       (pair_nprb0),
        .pair_ns1         (pair_ns1),
        .pair_nprb1       (pair_nprb1),
        .list_request     (list_request),
        .list_end         (list_end),
        .list_count       (list_count),
        .xform_start      (xform_start),
        .xform_start_pair (xform_start_pair),
        .xform_count      (xform_count),
        .xform_done       (xform_done),
        .prb_done         (prb_done),
        .prb_done_index   (prb_done_index),
        .whiten_prb       (whiten_prb),
        .whiten_stored    (whiten_stored),
        .lanes_start      (lanes_start),
        .lanes_ns         (lanes_ns),
        .lanes_count      (lanes_count),
        .lanes_nprb       (lanes_nprb),
        .lanes_prb_ready  (lanes_prb_ready),
        .lanes_busy       (lanes_busy),
        .lanes_reads_done (lanes_reads_done),
        .lanes_done       (lanes_done),
        .lanes_done_ns    (lanes_done_ns),
        .done             (done),
        .dropped          (dropped),
        .done_ns          (done_ns),
        .drop_release     (drop_release),
        .busy             (busy)
    );

    // estimate store
    logic        lanes_req;
    logic [8:0]  lanes_addr;
    logic        lanes_gnt;
    logic        lanes_rvalid;

    estimate_store u_store (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .whiten_req   (whiten_req),
        .whiten_addr  (whiten_addr),
        .whiten_wdata (whiten_wdata),
        .whiten_gnt   (whiten_gnt),
        .list_req     (list_req),
        .list_addr    (list_addr),
        .list_wdata   (list_wdata),
        .list_gnt     (list_gnt),
        .xform_req    (xform_req),
        .xform_we     (xform_we),
        .xform_addr   (xform_addr),
        .xform_wdata  (xform_wdata),
        .xform_gnt    (xform_gnt),
        .xform_rvalid (xform_rvalid),
        .lanes_req    (lanes_req),
        .lanes_addr   (lanes_addr),
        .lanes_gnt    (lanes_gnt),
        .lanes_rvalid (lanes_rvalid),
        .rdata        (store_rdata)
    );

    // covariance
    logic [2:0]  prb_flag;
    logic [11:0] prb_exponent;
    logic [17:0] prb_shift;

    covariance_accum u_covariance (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .bin_valid     (bin_valid),
        .bin_none      (bin_none),
        .bin_last      (bin_last),
        .bin_prb       (bin_prb),
        .bin_data      (bin_data),
        .bin_ready     (bin_ready),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_last     (beat_last),
        .beat_ready    (beat_ready),
        .whiten_prb    (whiten_prb),
        .whiten_stored (whiten_stored),
        .prb_flag      (prb_flag),
        .prb_exponent  (prb_exponent),
        .prb_shift     (prb_shift),
        .flagged       (flagged),
        .idle          ()
    );

    // lanes
    logic                    op_valid;
    logic [1:0]              op_mode;
    logic [2:0]              op_row;
    logic [2:0]              op_column;
    logic                    op_row_first;
    logic                    op_row_last;
    logic signed [15:0]      weight_re;
    logic signed [15:0]      weight_im;
    logic [4:0]              vector_shift;
    logic                    shift_odd;
    logic                    group_start;
    logic                    capture;
    logic [LANES-1:0]        vector_load;
    logic [LANES*44-1:0]     lane_result;

    combine_ctrl u_combine (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .start           (lanes_start),
        .start_ns        (lanes_ns),
        .start_count     (lanes_count),
        .start_nprb      (lanes_nprb),
        .prb_ready       (lanes_prb_ready),
        .cfg_carrier     (carrier),
        .busy            (lanes_busy),
        .reads_done      (lanes_reads_done),
        .done            (lanes_done),
        .done_ns         (lanes_done_ns),
        .store_req       (lanes_req),
        .store_addr      (lanes_addr),
        .store_gnt       (lanes_gnt),
        .store_rvalid    (lanes_rvalid),
        .store_rdata     (store_rdata),
        .prb_flag        (prb_flag),
        .prb_exponent    (prb_exponent),
        .prb_shift       (prb_shift),
        .op_valid        (op_valid),
        .op_mode         (op_mode),
        .op_row          (op_row),
        .op_column       (op_column),
        .op_row_first    (op_row_first),
        .op_row_last     (op_row_last),
        .weight_re       (weight_re),
        .weight_im       (weight_im),
        .vector_shift    (vector_shift),
        .shift_odd       (shift_odd),
        .group_start     (group_start),
        .capture         (capture),
        .vector_load     (vector_load),
        .lane_result     (lane_result),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .record_ready    (record_ready),
        .record_accepted (record_accepted)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        combine_lane u_lane (
            .clk          (clk),
            .rst_n        (reset_n),
            .scan_en      (scan_en),
            .op_valid     (op_valid),
            .op_mode      (op_mode),
            .op_row       (op_row),
            .op_column    (op_column),
            .op_row_first (op_row_first),
            .op_row_last  (op_row_last),
            .weight_re    (weight_re),
            .weight_im    (weight_im),
            .vector_shift (vector_shift),
            .shift_odd    (shift_odd),
            .group_start  (group_start),
            .vector_load  (vector_load[lane]),
            .vector_data  (store_rdata),
            .capture      (capture),
            .symbol_re    (lane_result[44 * lane +: 16]),
            .symbol_im    (lane_result[44 * lane + 16 +: 16]),
            .quality      (lane_result[44 * lane + 32 +: 12])
        );
    end

endmodule
