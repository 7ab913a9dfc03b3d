// PUCCH receiver top

module pucch_rx (
    input  logic         clk,
    input  logic         pclk,
    input  logic         rst_n,
    input  logic         presetn,

    input  logic         grid0_valid,
    output logic         grid0_ready,
    input  logic [255:0] grid0_data,
    input  logic [14:0]  grid0_tag,
    input  logic         grid1_valid,
    output logic         grid1_ready,
    input  logic [255:0] grid1_data,
    input  logic [14:0]  grid1_tag,
    input  logic         grid2_valid,
    output logic         grid2_ready,
    input  logic [255:0] grid2_data,
    input  logic [14:0]  grid2_tag,
    input  logic         grid3_valid,
    output logic         grid3_ready,
    input  logic [255:0] grid3_data,
    input  logic [14:0]  grid3_tag,

    output logic         soft_valid,
    output logic         soft_last,
    output logic [63:0]  soft_data,

    input  logic [11:0]  paddr,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [31:0]  pwdata,
    input  logic [3:0]   pstrb,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,
    output logic         irq,

    input  logic         frame_strobe,

    input  logic         scan_en,
    input  logic [91:0]  scan_in,
    output logic [91:0]  scan_out
);

    // resets
    logic       top_rst_n;
    logic [3:0] carrier_rst_n;
    logic       apb_rst_n;
    logic       clk_reset_seen;

    reset_sync u_reset_sync (
        .clk            (clk),
        .pclk           (pclk),
        .rst_n          (rst_n),
        .presetn        (presetn),
        .top_rst_n      (top_rst_n),
        .carrier_rst_n  (carrier_rst_n),
        .apb_rst_n      (apb_rst_n),
        .clk_reset_seen (clk_reset_seen)
    );

    // partition links
    logic         grid_valid [4];
    logic         grid_ready [4];
    logic [255:0] grid_data [4];
    logic [14:0]  grid_tag [4];

    logic [3:0]   user_req;
    logic [3:0]   user_valid;
    logic [31:0]  user_data;
    logic [3:0]   user_last;

    logic [3:0]   cov_valid;
    logic [3:0]   cov_ready;
    logic [71:0]  cov_data [4];
    logic [3:0]   cov_last;
    logic [3:0]   whiten_valid;
    logic [71:0]  whiten_data;
    logic [3:0]   whiten_last;

    logic [3:0]   result_valid;
    logic [3:0]   result_ready;
    logic [63:0]  result_data [4];

    logic [3:0]   cfg_enable;
    logic [8:0]   cfg_cell_id [4];
    logic [3:0]   cfg_group_hop;
    logic [1:0]   cfg_window [4];

    logic [3:0]   stat_slot_end;
    logic [4:0]   stat_slot [4];
    logic [3:0]   stat_list_fetched;
    logic [3:0]   stat_done;
    logic [4:0]   stat_done_slot [4];
    logic [3:0]   stat_dropped;
    logic [3:0]   stat_skipped;
    logic [3:0]   stat_overflow;
    logic [3:0]   stat_flagged;
    logic [3:0]   stat_busy;

    assign grid_valid[0] = grid0_valid;
    assign grid_valid[1] = grid1_valid;
    assign grid_valid[2] = grid2_valid;
    assign grid_valid[3] = grid3_valid;
    assign grid_data[0] = grid0_data;
    assign grid_data[1] = grid1_data;
    assign grid_data[2] = grid2_data;
    assign grid_data[3] = grid3_data;
    assign grid_tag[0] = grid0_tag;
    assign grid_tag[1] = grid1_tag;
    assign grid_tag[2] = grid2_tag;
    assign grid_tag[3] = grid3_tag;
    assign grid0_ready = grid_ready[0];
    assign grid1_ready = grid_ready[1];
    assign grid2_ready = grid_ready[2];
    assign grid3_ready = grid_ready[3];

    // carrier partitions
    pucch_carrier u_carrier0 (
        .clk               (clk),
        .rst_n             (carrier_rst_n[0]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[19:0]),
        .scan_out          (scan_out[19:0]),
        .grid_valid        (grid_valid[0]),
        .grid_ready        (grid_ready[0]),
        .grid_data         (grid_data[0]),
        .grid_tag          (grid_tag[0]),
        .user_req          (user_req[0]),
        .user_valid        (user_valid[0]),
        .user_data         (user_data),
        .user_last         (user_last[0]),
        .cov_valid         (cov_valid[0]),
        .cov_ready         (cov_ready[0]),
        .cov_data          (cov_data[0]),
        .cov_last          (cov_last[0]),
        .whiten_valid      (whiten_valid[0]),
        .whiten_data       (whiten_data),
        .whiten_last       (whiten_last[0]),
        .result_valid      (result_valid[0]),
        .result_ready      (result_ready[0]),
        .result_data       (result_data[0]),
        .cfg_enable        (cfg_enable[0]),
        .cfg_carrier       (2'd0),
        .cfg_cell_id       (cfg_cell_id[0]),
        .cfg_group_hop     (cfg_group_hop[0]),
        .cfg_window        (cfg_window[0]),
        .stat_slot_end     (stat_slot_end[0]),
        .stat_slot         (stat_slot[0]),
        .stat_list_fetched (stat_list_fetched[0]),
        .stat_done         (stat_done[0]),
        .stat_done_slot    (stat_done_slot[0]),
        .stat_dropped      (stat_dropped[0]),
        .stat_skipped      (stat_skipped[0]),
        .stat_overflow     (stat_overflow[0]),
        .stat_flagged      (stat_flagged[0]),
        .stat_busy         (stat_busy[0])
    );

    pucch_carrier u_carrier1 (
        .clk               (clk),
        .rst_n             (carrier_rst_n[1]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[39:20]),
        .scan_out          (scan_out[39:20]),
        .grid_valid        (grid_valid[1]),
        .grid_ready        (grid_ready[1]),
        .grid_data         (grid_data[1]),
        .grid_tag          (grid_tag[1]),
        .user_req          (user_req[1]),
        .user_valid        (user_valid[1]),
        .user_data         (user_data),
        .user_last         (user_last[1]),
        .cov_valid         (cov_valid[1]),
        .cov_ready         (cov_ready[1]),
        .cov_data          (cov_data[1]),
        .cov_last          (cov_last[1]),
        .whiten_valid      (whiten_valid[1]),
        .whiten_data       (whiten_data),
        .whiten_last       (whiten_last[1]),
        .result_valid      (result_valid[1]),
        .result_ready      (result_ready[1]),
        .result_data       (result_data[1]),
        .cfg_enable        (cfg_enable[1]),
        .cfg_carrier       (2'd1),
        .cfg_cell_id       (cfg_cell_id[1]),
        .cfg_group_hop     (cfg_group_hop[1]),
        .cfg_window        (cfg_window[1]),
        .stat_slot_end     (stat_slot_end[1]),
        .stat_slot         (stat_slot[1]),
        .stat_list_fetched (stat_list_fetched[1]),
        .stat_done         (stat_done[1]),
        .stat_done_slot    (stat_done_slot[1]),
        .stat_dropped      (stat_dropped[1]),
        .stat_skipped      (stat_skipped[1]),
        .stat_overflow     (stat_overflow[1]),
        .stat_flagged      (stat_flagged[1]),
        .stat_busy         (stat_busy[1])
    );

    pucch_carrier u_carrier2 (
        .clk               (clk),
        .rst_n             (carrier_rst_n[2]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[59:40]),
        .scan_out          (scan_out[59:40]),
        .grid_valid        (grid_valid[2]),
        .grid_ready        (grid_ready[2]),
        .grid_data         (grid_data[2]),
        .grid_tag          (grid_tag[2]),
        .user_req          (user_req[2]),
        .user_valid        (user_valid[2]),
        .user_data         (user_data),
        .user_last         (user_last[2]),
        .cov_valid         (cov_valid[2]),
        .cov_ready         (cov_ready[2]),
        .cov_data          (cov_data[2]),
        .cov_last          (cov_last[2]),
        .whiten_valid      (whiten_valid[2]),
        .whiten_data       (whiten_data),
        .whiten_last       (whiten_last[2]),
        .result_valid      (result_valid[2]),
        .result_ready      (result_ready[2]),
        .result_data       (result_data[2]),
        .cfg_enable        (cfg_enable[2]),
        .cfg_carrier       (2'd2),
        .cfg_cell_id       (cfg_cell_id[2]),
        .cfg_group_hop     (cfg_group_hop[2]),
        .cfg_window        (cfg_window[2]),
        .stat_slot_end     (stat_slot_end[2]),
        .stat_slot         (stat_slot[2]),
        .stat_list_fetched (stat_list_fetched[2]),
        .stat_done         (stat_done[2]),
        .stat_done_slot    (stat_done_slot[2]),
        .stat_dropped      (stat_dropped[2]),
        .stat_skipped      (stat_skipped[2]),
        .stat_overflow     (stat_overflow[2]),
        .stat_flagged      (stat_flagged[2]),
        .stat_busy         (stat_busy[2])
    );

    pucch_carrier u_carrier3 (
        .clk               (clk),
        .rst_n             (carrier_rst_n[3]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[79:60]),
        .scan_out          (scan_out[79:60]),
        .grid_valid        (grid_valid[3]),
        .grid_ready        (grid_ready[3]),
        .grid_data         (grid_data[3]),
        .grid_tag          (grid_tag[3]),
        .user_req          (user_req[3]),
        .user_valid        (user_valid[3]),
        .user_data         (user_data),
        .user_last         (user_last[3]),
        .cov_valid         (cov_valid[3]),
        .cov_ready         (cov_ready[3]),
        .cov_data          (cov_data[3]),
        .cov_last          (cov_last[3]),
        .whiten_valid      (whiten_valid[3]),
        .whiten_data       (whiten_data),
        .whiten_last       (whiten_last[3]),
        .result_valid      (result_valid[3]),
        .result_ready      (result_ready[3]),
        .result_data       (result_data[3]),
        .cfg_enable        (cfg_enable[3]),
        .cfg_carrier       (2'd3),
        .cfg_cell_id       (cfg_cell_id[3]),
        .cfg_group_hop     (cfg_group_hop[3]),
        .cfg_window        (cfg_window[3]),
        .stat_slot_end     (stat_slot_end[3]),
        .stat_slot         (stat_slot[3]),
        .stat_list_fetched (stat_list_fetched[3]),
        .stat_done         (stat_done[3]),
        .stat_done_slot    (stat_done_slot[3]),
        .stat_dropped      (stat_dropped[3]),
        .stat_skipped      (stat_skipped[3]),
        .stat_overflow     (stat_overflow[3]),
        .stat_flagged      (stat_flagged[3]),
        .stat_busy         (stat_busy[3])
    );

    assign scan_out[91:80] = '0;

    // Register the partitions' status outputs at the top, because the wire from
    // a partition and the soft buffer's slot comparison behind it do not fit in
    // one cycle. Every status output takes the same stage to keep their order.
    logic [3:0]   status_slot_end;
    logic [4:0]   status_slot [4];
    logic [3:0]   status_list_fetched;
    logic [3:0]   status_done;
    logic [4:0]   status_done_slot [4];
    logic [3:0]   status_dropped;
    logic [3:0]   status_skipped;
    logic [3:0]   status_overflow;
    logic [3:0]   status_flagged;
    logic [3:0]   status_busy;

    always_ff @(posedge clk) begin
        if (!top_rst_n) begin
            status_slot_end <= '0;
            status_list_fetched <= '0;
            status_done <= '0;
            status_dropped <= '0;
            status_skipped <= '0;
            status_overflow <= '0;
            status_flagged <= '0;
            status_busy <= '0;
            for (int carrier = 0; carrier < 4; carrier++) begin
                status_slot[carrier] <= '0;
                status_done_slot[carrier] <= '0;
            end
        end else begin
            status_slot_end <= stat_slot_end;
            status_list_fetched <= stat_list_fetched;
            status_done <= stat_done;
            status_dropped <= stat_dropped;
            status_skipped <= stat_skipped;
            status_overflow <= stat_overflow;
            status_flagged <= stat_flagged;
            status_busy <= stat_busy;
            for (int carrier = 0; carrier < 4; carrier++) begin
                status_slot[carrier] <= stat_slot[carrier];
                status_done_slot[carrier] <= stat_done_slot[carrier];
            end
        end
    end

    // whitening engine and its arbiter
    logic        engine_valid;
    logic        engine_ready;
    logic [71:0] engine_data;
    logic        engine_busy;
    logic        engine_result_valid;
    logic [71:0] engine_result_data;
    logic        engine_result_last;
    logic        engine_clamped;
    logic        round_trip_clear;
    logic [15:0] round_trip_max;

    link_arbiter u_link_arbiter (
        .clk              (clk),
        .rst_n            (top_rst_n),
        .cov_valid        (cov_valid),
        .cov_ready        (cov_ready),
        .cov_data         (cov_data),
        .cov_last         (cov_last),
        .whiten_valid     (whiten_valid),
        .whiten_data      (whiten_data),
        .whiten_last      (whiten_last),
        .engine_valid     (engine_valid),
        .engine_data      (engine_data),
        .engine_ready     (engine_ready),
        .engine_busy      (engine_busy),
        .result_valid     (engine_result_valid),
        .result_data      (engine_result_data),
        .result_last      (engine_result_last),
        .round_trip_clear (round_trip_clear),
        .round_trip_max   (round_trip_max)
    );

    cholesky_engine u_cholesky_engine (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .scan_en        (scan_en),
        .cov_valid      (engine_valid),
        .cov_ready      (engine_ready),
        .cov_data       (engine_data),
        .whiten_valid   (engine_result_valid),
        .whiten_data    (engine_result_data),
        .whiten_last    (engine_result_last),
        .whiten_clamped (engine_clamped),
        .busy           (engine_busy)
    );

    // registers and user table
    logic        reg_request;
    logic        reg_write;
    logic [11:0] reg_address;
    logic [31:0] reg_wdata;
    logic [3:0]  reg_strobe;
    logic        reg_done;
    logic [31:0] reg_rdata;
    logic        reg_error;
    logic        irq_level;
    logic        table_request;
    logic        table_write;
    logic [7:0]  table_index;
    logic [31:0] table_wdata;
    logic        table_done;
    logic [31:0] table_rdata;
    logic [16:0] deadline;
    logic [3:0]  deadline_missed;
    logic        frame_pulse;
    logic [31:0] frame_count;
    logic        stream_active;
    logic [3:0]  timer_start;
    logic [3:0]  timer_stop;
    logic [3:0]  timer_expired;
    logic [3:0]  timer_near;

    apb_bridge u_apb_bridge (
        .pclk           (pclk),
        .apb_rst_n      (apb_rst_n),
        .clk_reset_seen (clk_reset_seen),
        .paddr          (paddr),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .pwdata         (pwdata),
        .pstrb          (pstrb),
        .prdata         (prdata),
        .pready         (pready),
        .pslverr        (pslverr),
        .irq            (irq),
        .clk            (clk),
        .rst_n          (top_rst_n),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_wdata      (reg_wdata),
        .reg_strobe     (reg_strobe),
        .reg_done       (reg_done),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .irq_level      (irq_level)
    );

    apb_regs u_apb_regs (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .reg_request       (reg_request),
        .reg_write         (reg_write),
        .reg_address       (reg_address),
        .reg_wdata         (reg_wdata),
        .reg_strobe        (reg_strobe),
        .reg_done          (reg_done),
        .reg_rdata         (reg_rdata),
        .reg_error         (reg_error),
        .irq_level         (irq_level),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_index       (table_index),
        .table_wdata       (table_wdata),
        .table_done        (table_done),
        .table_rdata       (table_rdata),
        .cfg_enable        (cfg_enable),
        .cfg_cell_id       (cfg_cell_id),
        .cfg_group_hop     (cfg_group_hop),
        .cfg_window        (cfg_window),
        .deadline          (deadline),
        .stat_list_fetched (status_list_fetched),
        .stat_overflow     (status_overflow),
        .stat_flagged      (status_flagged),
        .stat_skipped      (status_skipped),
        .stat_busy         (status_busy),
        .deadline_missed   (deadline_missed),
        .pivot_clamped     (engine_clamped),
        .frame_pulse       (frame_pulse),
        .frame_count       (frame_count),
        .whiten_max        (round_trip_max),
        .whiten_max_clear  (round_trip_clear),
        .engine_busy       (engine_busy),
        .stream_active     (stream_active)
    );

    user_sched u_user_sched (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .scan_en       (scan_en),
        .table_request (table_request),
        .table_write   (table_write),
        .table_index   (table_index),
        .table_wdata   (table_wdata),
        .table_done    (table_done),
        .table_rdata   (table_rdata),
        .user_req      (user_req),
        .user_valid    (user_valid),
        .user_data     (user_data),
        .user_last     (user_last)
    );

    // slot timing and the east-edge stream
    frame_timing u_frame_timing (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .frame_strobe  (frame_strobe),
        .deadline      (deadline),
        .timer_start   (timer_start),
        .timer_stop    (timer_stop),
        .timer_expired (timer_expired),
        .timer_near    (timer_near),
        .frame_pulse   (frame_pulse),
        .frame_count   (frame_count)
    );

    soft_buffer u_soft_buffer (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .scan_en         (scan_en),
        .result_valid    (result_valid),
        .result_ready    (result_ready),
        .result_data     (result_data),
        .cfg_enable      (cfg_enable),
        .stat_slot_end   (status_slot_end),
        .stat_slot       (status_slot),
        .stat_done       (status_done),
        .stat_done_slot  (status_done_slot),
        .stat_dropped    (status_dropped),
        .timer_start     (timer_start),
        .timer_stop      (timer_stop),
        .timer_expired   (timer_expired),
        .timer_near      (timer_near),
        .soft_valid      (soft_valid),
        .soft_last       (soft_last),
        .soft_data       (soft_data),
        .deadline_missed (deadline_missed),
        .stream_active   (stream_active)
    );

endmodule
