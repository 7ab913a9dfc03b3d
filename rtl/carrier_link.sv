// Partition link registers

module carrier_link
    import pucch_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // user list port
    output logic         user_req,
    input  logic         user_valid,
    input  logic [31:0]  user_data,
    input  logic         user_last,

    // covariance port
    output logic         cov_valid,
    output logic [71:0]  cov_data,
    output logic         cov_last,
    input  logic         cov_ready,

    // whitening port
    input  logic         whiten_valid,
    input  logic [71:0]  whiten_data,
    input  logic         whiten_last,

    // result port
    output logic         result_valid,
    output logic [63:0]  result_data,
    input  logic         result_ready,

    // configuration and status ports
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

    // registered configuration
    output logic         enable,
    output logic [1:0]   carrier,
    output logic [8:0]   cell_id,
    output logic         group_hop,
    output logic [1:0]   window,

    // user list to the estimate store
    input  logic         list_request,
    input  logic         list_odd,
    output logic         list_end,
    output logic [5:0]   list_count,
    output logic         list_req,
    output logic [8:0]   list_addr,
    output logic [255:0] list_wdata,
    input  logic         list_gnt,

    // whitening to the estimate store
    input  logic [1:0]   whiten_prb,
    output logic         whiten_stored,
    output logic         whiten_req,
    output logic [8:0]   whiten_addr,
    output logic [255:0] whiten_wdata,
    input  logic         whiten_gnt,

    // covariance beats
    input  logic         beat_valid,
    input  logic [71:0]  beat_data,
    input  logic         beat_last,
    output logic         beat_ready,

    // records
    input  logic         record_valid,
    input  logic [63:0]  record_data,
    output logic         record_ready,
    output logic         record_accepted,

    // status from the units
    input  logic         slot_end,
    input  logic [4:0]   slot_end_ns,
    input  logic         skipped,
    input  logic         done,
    input  logic         dropped,
    input  logic [4:0]   done_ns,
    input  logic         flagged,
    input  logic         busy
);

    localparam logic [8:0] WHITEN_BASE = 9'd468;
    localparam logic [8:0] LIST_BASE = 9'd488;

    // register the input ports
    logic        user_valid_q;
    logic [31:0] user_data_q;
    logic        user_last_q;
    logic        whiten_valid_q;
    logic [71:0] whiten_data_q;
    logic        whiten_last_q;
    logic        cov_ready_q;
    logic        result_ready_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            user_valid_q <= 1'b0;
            whiten_valid_q <= 1'b0;
            cov_ready_q <= 1'b0;
            result_ready_q <= 1'b0;
            enable <= 1'b0;
        end else begin
            user_valid_q <= user_valid;
            whiten_valid_q <= whiten_valid;
            cov_ready_q <= cov_ready;
            result_ready_q <= result_ready;
            enable <= cfg_enable;
        end
    end

    always_ff @(posedge clk) begin
        user_data_q <= user_data;
        user_last_q <= user_last;
        whiten_data_q <= whiten_data;
        whiten_last_q <= whiten_last;
        carrier <= cfg_carrier;
        cell_id <= cfg_cell_id;
        group_hop <= cfg_group_hop;
        window <= cfg_window;
    end

    // User list: a header, then one entry a beat. Eight entries make a store
    // word, written in the cycle after its last entry arrived.
    logic         list_open;
    logic         header_next;
    logic [5:0]   entry;
    logic [2:0]   slot;
    logic [255:0] list_buffer;
    logic         entry_beat;
    logic         overflow_seen;
    logic [2:0]   list_fill;
    logic         list_final;

    assign entry_beat = user_valid_q && list_open && !header_next && entry < 6'(MAX_USERS);
    assign slot = entry[2:0];

    for (genvar m = 0; m < 8; m++) begin : g_list_buffer
        gated_register #(.WIDTH(32)) u_entry (
            .clk     (clk),
            .scan_en (scan_en),
            .load    (entry_beat && slot == 3'(m)),
            .d       (user_data_q),
            .q       (list_buffer[32 * m +: 32])
        );

        if (m == 0) begin : g_first
            assign list_wdata[31:0] = list_buffer[31:0];
        end else begin : g_rest
            assign list_wdata[32 * m +: 32] = 3'(m) <= list_fill ? list_buffer[32 * m +: 32] : '0;
        end
    end

    always_ff @(posedge clk) begin
        if (entry_beat) begin
            list_addr <= LIST_BASE + 9'(entry[5:3]);
            list_fill <= slot;
        end
    end

    // Whitening never meets a list write: the list is fetched only while no
    // covariance is outstanding. The request still waits for its grant.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            list_open <= 1'b0;
            header_next <= 1'b0;
            entry <= '0;
            list_end <= 1'b0;
            list_req <= 1'b0;
            list_final <= 1'b0;
            overflow_seen <= 1'b0;
        end else begin
            list_end <= 1'b0;
            overflow_seen <= 1'b0;
            if (list_req && list_gnt) begin
                list_req <= 1'b0;
                list_end <= list_final;
            end
            if (list_request) begin
                list_open <= 1'b1;
                header_next <= 1'b1;
                entry <= '0;
            end else if (user_valid_q && list_open) begin
                if (header_next) begin
                    header_next <= 1'b0;
                    overflow_seen <= user_data_q[6];
                    list_end <= user_last_q;
                end else if (entry != 6'(MAX_USERS)) begin
                    entry <= entry + 6'd1;
                end
                if (entry_beat && (slot == 3'd7 || user_last_q || entry == 6'(MAX_USERS - 1))) begin
                    list_req <= 1'b1;
                    list_final <= user_last_q;
                end
                if (user_last_q) begin
                    list_open <= 1'b0;
                    if (!header_next && !entry_beat) begin
                        list_end <= 1'b1;
                    end
                end
            end
        end
    end

    assign list_count = entry;

    // Whitening: three beats make a store word, written in the next cycle.
    // Whitening writes come first at the store, so the grant is certain.
    logic [1:0]   whiten_place;
    logic [2:0]   whiten_word;
    logic [215:0] whiten_buffer;
    logic [1:0]   whiten_fill;
    logic         whiten_final;

    for (genvar beat = 0; beat < 3; beat++) begin : g_whiten_buffer
        gated_register #(.WIDTH(72)) u_beat (
            .clk     (clk),
            .scan_en (scan_en),
            .load    (whiten_valid_q && whiten_place == 2'(beat)),
            .d       (whiten_data_q),
            .q       (whiten_buffer[72 * beat +: 72])
        );

        if (beat == 0) begin : g_first
            assign whiten_wdata[71:0] = whiten_buffer[71:0];
        end else begin : g_rest
            assign whiten_wdata[72 * beat +: 72] = 2'(beat) <= whiten_fill ? whiten_buffer[72 * beat +: 72] : '0;
        end
    end

    assign whiten_wdata[255:216] = '0;

    always_ff @(posedge clk) begin
        if (whiten_valid_q) begin
            whiten_addr <= WHITEN_BASE + 9'(whiten_prb) * 9'd6 + 9'(whiten_word);
            whiten_fill <= whiten_place;
            whiten_final <= whiten_last_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            whiten_place <= '0;
            whiten_word <= '0;
            whiten_req <= 1'b0;
            whiten_stored <= 1'b0;
        end else begin
            whiten_req <= whiten_valid_q && (whiten_place == 2'd2 || whiten_last_q);
            whiten_stored <= whiten_req && whiten_final;
            if (whiten_valid_q) begin
                if (whiten_last_q) begin
                    whiten_place <= '0;
                    whiten_word <= '0;
                end else if (whiten_place == 2'd2) begin
                    whiten_place <= '0;
                    whiten_word <= whiten_word + 3'd1;
                end else begin
                    whiten_place <= whiten_place + 2'd1;
                end
            end
        end
    end

    // Covariance port. Beat 0 stays on the port until cov_ready, seen through
    // its register, shows that it was taken. It is still shown in that cycle,
    // when the top must not take it again. Beats 1 to 15 follow one a cycle.
    typedef enum logic [1:0] {
        COV_IDLE,
        COV_HOLD,
        COV_STREAM
    } cov_state_t;

    cov_state_t cov_state;
    logic       cov_fresh;
    logic       cov_taken;
    logic       cov_load;

    assign cov_taken = cov_state == COV_HOLD && cov_ready_q && !cov_fresh;

    always_comb begin
        case (cov_state)
            COV_IDLE: beat_ready = 1'b1;
            COV_HOLD: beat_ready = cov_taken;
            default: beat_ready = !cov_last;
        endcase
    end

    assign cov_load = beat_ready && beat_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cov_state <= COV_IDLE;
            cov_valid <= 1'b0;
            cov_fresh <= 1'b0;
        end else begin
            cov_fresh <= 1'b0;
            case (cov_state)
                COV_IDLE: begin
                    if (beat_valid) begin
                        cov_valid <= 1'b1;
                        cov_fresh <= 1'b1;
                        cov_state <= COV_HOLD;
                    end
                end
                COV_HOLD: begin
                    if (cov_taken) begin
                        cov_state <= COV_STREAM;
                    end
                end
                default: begin
                    if (cov_last) begin
                        cov_valid <= 1'b0;
                        cov_state <= COV_IDLE;
                    end
                end
            endcase
        end
    end

    gated_register #(.WIDTH(72)) u_cov_data (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (cov_load),
        .d       (beat_data),
        .q       (cov_data)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cov_last <= 1'b0;
        end else if (cov_load) begin
            cov_last <= beat_last;
        end
    end

    // Result port. A record stays on the port until result_ready shows that
    // it was taken, and for one cycle after, in which ready is ignored.
    logic result_fresh;
    logic result_taken;

    assign result_taken = result_valid && result_ready_q && !result_fresh;
    assign record_ready = !result_valid || result_taken;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_fresh <= 1'b0;
            record_accepted <= 1'b0;
        end else begin
            record_accepted <= result_taken;
            result_fresh <= record_ready && record_valid;
            if (record_ready) begin
                result_valid <= record_valid;
            end
        end
    end

    gated_register #(.WIDTH(64)) u_result_data (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (record_ready && record_valid),
        .d       (record_data),
        .q       (result_data)
    );

    // Rewrite permit. One table entry serves both slots of a subframe, so the
    // list-fetched pulse follows the odd slot's fetch, or the loss of the odd
    // slot after the even slot has fetched its list.
    logic even_fetched;
    logic rewrite_permit;

    assign rewrite_permit = (list_end && list_odd) || (skipped && even_fetched);

    always_ff @(posedge clk) begin
        if (!rst_n || !enable) begin
            even_fetched <= 1'b0;
        end else if (list_end) begin
            even_fetched <= !list_odd;
        end else if (skipped) begin
            even_fetched <= 1'b0;
        end
    end

    // register the output ports
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            user_req <= 1'b0;
            stat_slot_end <= 1'b0;
            stat_list_fetched <= 1'b0;
            stat_done <= 1'b0;
            stat_dropped <= 1'b0;
            stat_skipped <= 1'b0;
            stat_overflow <= 1'b0;
            stat_flagged <= 1'b0;
            stat_busy <= 1'b0;
        end else begin
            user_req <= list_request;
            stat_slot_end <= slot_end;
            stat_list_fetched <= rewrite_permit;
            stat_done <= done;
            stat_dropped <= dropped;
            stat_skipped <= skipped;
            stat_overflow <= overflow_seen;
            stat_flagged <= flagged;
            stat_busy <= busy;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_slot <= '0;
            stat_done_slot <= '0;
        end else begin
            if (slot_end) begin
                stat_slot <= slot_end_ns;
            end
            if (done || dropped) begin
                stat_done_slot <= done_ns;
            end
        end
    end

endmodule
