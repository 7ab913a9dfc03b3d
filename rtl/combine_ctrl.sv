// Lane control

module combine_ctrl
    import pucch_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     start,
    input  logic [4:0]               start_ns,
    input  logic [5:0]               start_count,
    input  logic [1:0]               start_nprb,
    input  logic [2:0]               prb_ready,
    input  logic [1:0]               cfg_carrier,
    output logic                     busy,
    output logic                     reads_done,
    output logic                     done,
    output logic [4:0]               done_ns,

    // estimate store, reads only
    output logic                     store_req,
    output logic [8:0]               store_addr,
    input  logic                     store_gnt,
    input  logic                     store_rvalid,
    input  logic [255:0]             store_rdata,

    input  logic [2:0]               prb_flag,
    input  logic [11:0]              prb_exponent,
    input  logic [17:0]              prb_shift,

    // operations broadcast to the lanes
    output logic                     op_valid,
    output logic [1:0]               op_mode,
    output logic [2:0]               op_row,
    output logic [2:0]               op_column,
    output logic                     op_row_first,
    output logic                     op_row_last,
    output logic signed [15:0]       weight_re,
    output logic signed [15:0]       weight_im,
    output logic [4:0]               vector_shift,
    output logic                     shift_odd,
    output logic                     group_start,
    output logic                     capture,
    output logic [LANES-1:0]         vector_load,
    input  logic [LANES*44-1:0]      lane_result,

    // records
    output logic                     record_valid,
    output logic [63:0]              record_data,
    input  logic                     record_ready,
    input  logic                     record_accepted
);

    localparam logic [1:0] MODE_DATA = 2'd0;
    localparam logic [1:0] MODE_CHANNEL = 2'd1;
    localparam logic [1:0] MODE_POWER = 2'd2;
    localparam logic [1:0] MODE_SYMBOL = 2'd3;

    localparam logic [8:0] DATA_BASE = 9'd432;
    localparam logic [8:0] WHITEN_BASE = 9'd468;
    localparam logic [8:0] LIST_BASE = 9'd488;

    localparam int DRAIN_CYCLES = 7;
    localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

    typedef enum logic [3:0] {
        IDLE,
        FIELDS,
        SELECT_PRB,
        LOAD_WEIGHTS,
        GROUP,
        LOAD_VECTOR,
        PASS,
        POWER,
        SYMBOL,
        WAIT_VECTOR,
        DRAIN,
        FINISH
    } state_t;

    typedef enum logic [1:0] {
        LOAD_FIELDS,
        LOAD_MATRIX,
        LOAD_LANES
    } load_kind_t;

    state_t state;

    // latch the slot
    logic [4:0] slot_ns;
    logic [5:0] slot_count;
    logic [1:0] slot_nprb;

    always_ff @(posedge clk) begin
        if (state == IDLE && start) begin
            slot_ns <= start_ns;
            slot_count <= start_count > 6'(MAX_USERS) ? 6'(MAX_USERS) : start_count;
            slot_nprb <= start_nprb;
        end
    end

    // read list words, matrix words or one vector for each lane of the group
    logic             load_active;
    load_kind_t       load_kind;
    logic [2:0]       load_total;
    logic [2:0]       load_issued;
    logic [2:0]       load_returned;
    logic             load_start;
    load_kind_t       load_start_kind;
    logic [2:0]       load_start_total;
    logic             load_done;
    logic [1:0]       prb;
    logic [3:0]       vector_index;
    logic [3:0]       load_vector;
    logic [3:0]       load_start_vector;
    logic [5:0]       lane_position [LANES];
    logic [8:0]       lane_estimates [LANES];

    assign load_done = load_active && load_returned == load_total;

    // Requests leave from registers: the address of the next read is formed
    // a cycle ahead, so that only the arbiter lies before the macro pins.
    load_kind_t next_kind;
    logic [2:0] next_index;
    logic [3:0] next_vector;
    logic [8:0] next_addr;
    logic [5:0] next_position;
    logic [8:0] next_estimates;

    // The index passes the group after its last read. It then selects lane
    // 0, to keep the unused address defined.
    always_comb begin
        next_position = lane_position[0];
        next_estimates = lane_estimates[0];
        for (int lane = 1; lane < LANES; lane++) begin
            if (next_index == 3'(lane)) begin
                next_position = lane_position[lane];
                next_estimates = lane_estimates[lane];
            end
        end
    end

    always_comb begin
        next_kind = load_start ? load_start_kind : load_kind;
        next_index = load_start ? 3'd0 : load_issued + 3'd1;
        next_vector = load_start ? load_start_vector : load_vector;
        case (next_kind)
            LOAD_FIELDS: next_addr = LIST_BASE + 9'(next_index);
            LOAD_MATRIX: next_addr = WHITEN_BASE + 9'(prb) * 9'd6 + 9'(next_index);
            default: begin
                if (next_vector == 4'd12) begin
                    next_addr = DATA_BASE + 9'(next_position);
                end else begin
                    next_addr = next_estimates + 9'(next_vector);
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (load_start || (store_req && store_gnt)) begin
            store_addr <= next_addr;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_active <= 1'b0;
            load_issued <= '0;
            load_returned <= '0;
            store_req <= 1'b0;
        end else if (load_start) begin
            load_active <= 1'b1;
            load_kind <= load_start_kind;
            load_total <= load_start_total;
            load_vector <= load_start_vector;
            load_issued <= '0;
            load_returned <= '0;
            store_req <= load_start_total != 3'd0;
        end else begin
            if (store_req && store_gnt) begin
                load_issued <= load_issued + 3'd1;
                if (load_issued + 3'd1 == load_total) begin
                    store_req <= 1'b0;
                end
            end
            if (store_rvalid && load_active) begin
                load_returned <= load_returned + 3'd1;
            end
            if (load_done) begin
                load_active <= 1'b0;
            end
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_vector_load
        assign vector_load[lane] = store_rvalid && load_active && load_kind == LOAD_LANES
                                   && load_returned == 3'(lane);
    end

    // Keep {index, format, void, prb} of each list position. A user of a
    // valid PRB whose shift or cover places it in no bin is void: the
    // transform clears its words only after the last PRB, so its record is
    // sent as zero whatever the lane read.
    logic [87:0] fields_word [5];
    logic [87:0] fields_next;

    always_comb begin
        for (int m = 0; m < 8; m++) begin
            logic [31:0] entry;
            logic [1:0]  format;
            logic [3:0]  shift;
            logic [1:0]  orthogonal_cover;
            entry = store_rdata[32 * m +: 32];
            format = entry[2:1] == 2'd3 ? 2'd2 : entry[2:1];
            shift = slot_ns[0] ? entry[16:13] : entry[8:5];
            orthogonal_cover = slot_ns[0] ? entry[18:17] : entry[10:9];
            fields_next[11 * m +: 11] = {entry[24:19], format, shift >= 4'd12 || orthogonal_cover == 2'd3,
                                         slot_ns[0] ? entry[12:11] : entry[4:3]};
        end
    end

    // the last list word holds positions 32 to 35 only
    for (genvar w = 0; w < 5; w++) begin : g_fields
        localparam int WIDTH = w == 4 ? 44 : 88;

        gated_register #(.WIDTH(WIDTH)) u_fields (
            .clk     (clk),
            .scan_en (scan_en),
            .load    (store_rvalid && load_active && load_kind == LOAD_FIELDS && load_returned == 3'(w)),
            .d       (fields_next[WIDTH-1:0]),
            .q       (fields_word[w][WIDTH-1:0])
        );

        if (WIDTH < 88) begin : g_unused
            assign fields_word[w][87:WIDTH] = '0;
        end
    end

    // hold the whitening matrix as 18-bit values in beat order
    logic [215:0] matrix_word [6];
    logic [17:0]  matrix_value [64];

    for (genvar w = 0; w < 6; w++) begin : g_matrix
        localparam int WIDTH = w == 5 ? 72 : 216;

        gated_register #(.WIDTH(WIDTH)) u_matrix (
            .clk     (clk),
            .scan_en (scan_en),
            .load    (store_rvalid && load_active && load_kind == LOAD_MATRIX && load_returned == 3'(w)),
            .d       (store_rdata[WIDTH-1:0]),
            .q       (matrix_word[w][WIDTH-1:0])
        );

        if (WIDTH < 216) begin : g_unused
            assign matrix_word[w][215:WIDTH] = '0;
        end
    end

    always_comb begin
        for (int n = 0; n < 64; n++) begin
            matrix_value[n] = matrix_word[n / 12][72 * ((n / 4) % 3) + 18 * (n % 4) +: 18];
        end
    end

    // index the covariance results by PRB (PRB 3 never occurs)
    logic [3:0] ready_prbs;

    assign ready_prbs = {1'b0, prb_ready};

    logic       prb_flags [4];
    logic [3:0] prb_exponents [4];
    logic [5:0] prb_shifts [4];

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            prb_flags[p] = prb_flag[p];
            prb_exponents[p] = prb_exponent[4 * p +: 4];
            prb_shifts[p] = prb_shift[6 * p +: 6];
        end
        prb_flags[3] = 1'b0;
        prb_exponents[3] = '0;
        prb_shifts[3] = '0;
    end

    // count the steps of a pass
    logic [2:0] row;
    logic [2:0] column;
    logic [4:0] lower;
    logic [2:0] power_step;
    logic       pass_end;
    logic       power_end;

    assign pass_end = row == 3'd7 && column == 3'd7;
    assign power_end = power_step == 3'd7;

    // round the weight of a step to 16 bits
    function automatic logic signed [15:0] round_weight(input logic signed [17:0] value);
        logic signed [18:0] rounded;
        rounded = (19'(value) + 19'sd2) >>> 2;
        if (rounded > 19'sd32767) begin
            round_weight = 16'sd32767;
        end else if (rounded < -19'sd32767) begin
            round_weight = -16'sd32767;
        end else begin
            round_weight = 16'(rounded);
        end
    endfunction

    logic [17:0] step_re;
    logic [17:0] step_im;

    // lower counts the strictly-lower entries already passed
    always_comb begin
        if (column == row) begin
            step_re = matrix_value[6'(row)];
            step_im = '0;
        end else begin
            step_re = matrix_value[6'd8 + {lower, 1'b0}];
            step_im = matrix_value[6'd9 + {lower, 1'b0}];
        end
    end

    // assemble the lanes of a group
    logic [5:0]           scan;
    logic [2:0]           group_size;
    logic [5:0]           lane_user [LANES];
    logic [1:0]           lane_format [LANES];
    logic                 lane_void [LANES];
    logic [10:0]          scan_fields;
    logic [703:0]         fields_all;
    logic [5:0]           assigned;
    logic [3:0]           drain_count;
    logic                 prb_flag_now;
    logic [3:0]           prb_exponent_now;
    logic [5:0]           prb_shift_now;
    logic                 group_full;

    // Scan positions 40 to 63 read zero, to keep the field read defined
    assign fields_all = {264'd0, fields_word[4], fields_word[3], fields_word[2], fields_word[1], fields_word[0]};
    assign scan_fields = fields_all[11 * scan +: 11];
    assign group_full = group_size == 3'(LANES) || scan == slot_count;

    // track the records being sent
    logic                 send_active;
    logic [LANE_BITS-1:0] send_lane;
    logic [2:0]           send_size;
    logic [5:0]           send_user [LANES];
    logic [1:0]           send_format [LANES];
    logic                 send_void [LANES];
    logic                 send_flag;
    logic [3:0]           send_exponent;
    logic [5:0]           accepted;
    logic                 capture_now;

    assign capture_now = state == DRAIN && drain_count == 4'(DRAIN_CYCLES) && !send_active;
    assign capture = capture_now;

    // sequence the slot
    always_comb begin
        load_start = 1'b0;
        load_start_kind = LOAD_LANES;
        load_start_total = group_size;
        load_start_vector = 4'd12;
        case (state)
            IDLE: begin
                if (start) begin
                    load_start = 1'b1;
                    load_start_kind = LOAD_FIELDS;
                    load_start_total = 3'((start_count + 6'd7) >> 3);
                end
            end
            SELECT_PRB: begin
                if (prb < slot_nprb && prb != 2'd3 && ready_prbs[prb]) begin
                    load_start = 1'b1;
                    load_start_kind = LOAD_MATRIX;
                    load_start_total = 3'd6;
                end
            end
            GROUP: begin
                load_start = group_full && group_size != 3'd0;
            end
            PASS: begin
                load_start = pass_end && vector_index == 4'd12;
                load_start_vector = 4'd0;
            end
            POWER: begin
                load_start = power_step == 3'd0 && vector_index != 4'd11;
                load_start_vector = vector_index + 4'd1;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            prb <= '0;
            scan <= '0;
            group_size <= '0;
            assigned <= '0;
            row <= '0;
            column <= '0;
            lower <= '0;
            power_step <= '0;
            vector_index <= '0;
            drain_count <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= FIELDS;
                        prb <= '0;
                        assigned <= '0;
                    end
                end
                FIELDS: begin
                    if (!load_active) begin
                        state <= SELECT_PRB;
                    end
                end
                SELECT_PRB: begin
                    if (!(prb < slot_nprb && prb != 2'd3)) begin
                        state <= FINISH;
                    end else if (ready_prbs[prb]) begin
                        state <= LOAD_WEIGHTS;
                    end
                end
                LOAD_WEIGHTS: begin
                    if (!load_active) begin
                        state <= GROUP;
                        scan <= '0;
                        group_size <= '0;
                        prb_flag_now <= prb_flags[prb];
                        prb_exponent_now <= prb_exponents[prb];
                        prb_shift_now <= prb_shifts[prb];
                    end
                end
                GROUP: begin
                    if (group_full) begin
                        if (group_size == 3'd0) begin
                            prb <= prb + 2'd1;
                            state <= SELECT_PRB;
                        end else begin
                            vector_index <= 4'd12;
                            state <= LOAD_VECTOR;
                        end
                    end else begin
                        if (scan_fields[1:0] == prb) begin
                            for (int lane = 0; lane < LANES; lane++) begin
                                if (group_size == 3'(lane)) begin
                                    lane_position[lane] <= scan;
                                    lane_estimates[lane] <= 9'(scan) * 9'd12;
                                    lane_user[lane] <= scan_fields[10:5];
                                    lane_format[lane] <= scan_fields[4:3];
                                    lane_void[lane] <= scan_fields[2];
                                end
                            end
                            group_size <= group_size + 3'd1;
                            assigned <= assigned + 6'd1;
                        end
                        scan <= scan + 6'd1;
                    end
                end
                LOAD_VECTOR: begin
                    if (!load_active) begin
                        state <= PASS;
                        row <= '0;
                        column <= '0;
                        lower <= '0;
                    end
                end
                PASS: begin
                    if (column == row) begin
                        column <= '0;
                        row <= row + 3'd1;
                    end else begin
                        column <= column + 3'd1;
                        lower <= lower + 5'd1;
                    end
                    if (pass_end) begin
                        if (vector_index == 4'd12) begin
                            vector_index <= 4'd0;
                            state <= LOAD_VECTOR;
                        end else begin
                            power_step <= '0;
                            state <= POWER;
                        end
                    end
                end
                POWER: begin
                    power_step <= power_step + 3'd1;
                    if (power_end) begin
                        if (vector_index == 4'd11) begin
                            state <= SYMBOL;
                        end else begin
                            vector_index <= vector_index + 4'd1;
                            state <= WAIT_VECTOR;
                        end
                    end
                end
                SYMBOL: begin
                    power_step <= power_step + 3'd1;
                    if (power_end) begin
                        drain_count <= '0;
                        state <= DRAIN;
                    end
                end
                WAIT_VECTOR: begin
                    if (!load_active) begin
                        state <= PASS;
                        row <= '0;
                        column <= '0;
                        lower <= '0;
                    end
                end
                DRAIN: begin
                    if (drain_count != 4'(DRAIN_CYCLES)) begin
                        drain_count <= drain_count + 4'd1;
                    end else if (!send_active) begin
                        group_size <= '0;
                        state <= GROUP;
                    end
                end
                FINISH: begin
                    if (!send_active && accepted == assigned) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Lane operations, in two stages: the matrix entry is selected in the
    // first and rounded in the second.
    logic        step_valid;
    logic [1:0]  step_mode;
    logic [2:0]  step_row;
    logic [2:0]  step_column;
    logic        step_row_first;
    logic        step_row_last;
    logic [17:0] step_weight_re;
    logic [17:0] step_weight_im;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            op_valid <= 1'b0;
            group_start <= 1'b0;
        end else begin
            step_valid <= state == PASS || state == POWER || state == SYMBOL;
            op_valid <= step_valid;
            group_start <= state == GROUP && group_full && group_size != 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (state == POWER || state == SYMBOL) begin
            step_mode <= state == SYMBOL ? MODE_SYMBOL : MODE_POWER;
            step_row <= power_step;
        end else begin
            step_mode <= vector_index == 4'd12 ? MODE_DATA : MODE_CHANNEL;
            step_row <= row;
        end
        step_column <= column;
        step_row_first <= column == 3'd0;
        step_row_last <= column == row;
        step_weight_re <= step_re;
        step_weight_im <= step_im;
    end

    always_ff @(posedge clk) begin
        op_mode <= step_mode;
        op_row <= step_row;
        op_column <= step_column;
        op_row_first <= step_row_first;
        op_row_last <= step_row_last;
        weight_re <= round_weight(step_weight_re);
        weight_im <= round_weight(step_weight_im);
        vector_shift <= 5'((prb_shift_now + 6'd5) >> 1);
        shift_odd <= !prb_shift_now[0];
    end

    // send the records of a group while the next one runs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            send_active <= 1'b0;
            send_lane <= '0;
        end else if (capture_now) begin
            send_active <= 1'b1;
            send_lane <= '0;
        end else if (send_active && record_ready) begin
            send_lane <= send_lane + 1'b1;
            if (3'(send_lane) + 3'd1 == send_size) begin
                send_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (capture_now) begin
            send_size <= group_size;
            send_user <= lane_user;
            send_format <= lane_format;
            send_void <= lane_void;
            send_flag <= prb_flag_now;
            send_exponent <= prb_exponent_now;
        end
    end

    // The send lane passes the group after its last record. It then selects
    // lane 0, to keep the idle record defined.
    logic [1:0]  record_format;
    logic [5:0]  record_user;
    logic        record_void;
    logic [43:0] record_result;

    always_comb begin
        record_format = send_format[0];
        record_user = send_user[0];
        record_void = send_void[0];
        record_result = lane_result[43:0];
        for (int lane = 1; lane < LANES; lane++) begin
            if (send_lane == LANE_BITS'(lane)) begin
                record_format = send_format[lane];
                record_user = send_user[lane];
                record_void = send_void[lane];
                record_result = lane_result[44 * lane +: 44];
            end
        end
    end

    assign record_valid = send_active;
    assign record_data = {send_exponent, send_flag, record_format, slot_ns, cfg_carrier,
                          record_user, record_void ? 44'd0 : record_result};

    always_ff @(posedge clk) begin
        if (!rst_n || (state == IDLE && start)) begin
            accepted <= '0;
        end else if (record_accepted) begin
            accepted <= accepted + 6'd1;
        end
    end

    // report the end of reads and of the slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reads_done <= 1'b0;
            done <= 1'b0;
        end else begin
            reads_done <= state == SELECT_PRB && !(prb < slot_nprb && prb != 2'd3);
            done <= state == FINISH && !send_active && accepted == assigned;
        end
    end

    always_ff @(posedge clk) begin
        if (state == FINISH) begin
            done_ns <= slot_ns;
        end
    end

    assign busy = state != IDLE;

endmodule
