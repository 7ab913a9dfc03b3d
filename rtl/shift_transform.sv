// Cyclic-shift transform

module shift_transform (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   cfg_window,

    input  logic         start,
    input  logic         start_pair,
    input  logic [5:0]   list_count,
    output logic         done,
    output logic         prb_done,
    output logic [1:0]   prb_done_index,
    output logic [1:0]   pair_release,

    input  logic [4:0]   pair_ns0,
    input  logic [1:0]   pair_nprb0,
    input  logic [27:0]  pair_ncs0,
    input  logic [4:0]   pair_ns1,
    input  logic [1:0]   pair_nprb1,
    input  logic [27:0]  pair_ncs1,

    output logic         rd_ce,
    output logic         rd_pair,
    output logic [7:0]   rd_addr,
    input  logic [255:0] rd_data,

    output logic         est_req,
    output logic         est_we,
    output logic [8:0]   est_addr,
    output logic [255:0] est_wdata,
    input  logic         est_gnt,
    input  logic         est_rvalid,
    input  logic [255:0] est_rdata,

    output logic         bin_valid,
    output logic         bin_none,
    output logic         bin_last,
    output logic [1:0]   bin_prb,
    output logic [287:0] bin_data,
    input  logic         bin_ready
);

    localparam logic [8:0] DATA_BASE = 9'd432;
    localparam logic [8:0] LIST_BASE = 9'd488;

    typedef enum logic [2:0] {
        IDLE,
        LIST,
        COMPUTE,
        COMPUTE_DRAIN,
        SEND,
        USERS,
        USERS_DRAIN,
        CLEAR
    } phase_t;

    phase_t phase;

    // slot
    logic [5:0]  count;
    logic [1:0]  nprb;
    logic [27:0] ncs;
    logic [1:0]  window;
    logic        slot_pair;

    assign rd_pair = slot_pair;
    assign window = cfg_window == 2'd0 ? 2'd1 : cfg_window;

    // position in the slot
    logic [1:0] prb;
    logic [2:0] set_index;
    logic       data_set;
    logic [1:0] set_cover;
    logic       last_set;
    logic       last_prb;

    assign data_set = set_index >= 3'd3;
    assign set_cover = data_set ? 2'(set_index - 3'd3) : set_index[1:0];
    assign last_set = set_index == 3'd6;
    assign last_prb = prb == nprb - 2'd1;
    assign bin_prb = prb;

    // user list: PRB, shift, cover and data rotation of the slot parity
    logic [8:0] entries [36];
    logic [8:0] entry_table [64];
    logic [5:0] position;
    logic [8:0] entry;
    logic [1:0] entry_prb;
    logic [3:0] entry_shift;
    logic [1:0] entry_cover;
    logic       entry_rotated;
    logic       entry_placed;
    logic       entry_match;

    // Positions 36 to 63 read as an entry placed in no bin. The list never
    // reaches them, but the read must be defined for every position.
    for (genvar n = 0; n < 64; n++) begin : g_entry
        if (n < 36) begin : g_list
            assign entry_table[n] = entries[n];
        end else begin : g_past
            assign entry_table[n] = '1;
        end
    end

    assign entry = entry_table[position];
    assign entry_prb = entry[1:0];
    assign entry_shift = entry[5:2];
    assign entry_cover = entry[7:6];
    assign entry_rotated = entry[8];
    assign entry_placed = entry_prb < nprb && entry_shift < 4'd12 && entry_cover != 2'd3;
    assign entry_match = entry_placed && entry_prb == prb && entry_cover == set_cover && !last_set;

    // pipeline stages ahead of the multiply-accumulate
    logic       valid1;
    logic       valid2;
    logic       valid3;
    logic [3:0] exponent1;
    logic [3:0] exponent2;
    logic       group_start1;
    logic       group_start2;
    logic       group_start3;
    logic       group_end1;
    logic       group_end2;
    logic       group_end3;
    logic       bin_first1;
    logic       bin_first2;
    logic       bin_first3;
    logic       bin_last1;
    logic       bin_last2;
    logic       bin_last3;
    logic [3:0] index1;
    logic [3:0] index2;
    logic [8:0] tag1;
    logic [8:0] tag2;
    logic [8:0] tag3;
    logic       mac_busy;
    logic       result_valid;
    logic [8:0] result_tag;
    logic       pipe_empty;

    assign pipe_empty = !(valid1 || valid2 || valid3 || mac_busy);

    // pipeline hold
    logic estimate_mode;
    logic freeze;
    logic advance;

    // A finished estimate waits in the accumulators, and the pipeline stands
    // still, while the request register holds a write that is not granted
    logic request_free;

    assign request_free = !est_req || est_gnt;
    assign freeze = estimate_mode && result_valid && !request_free;
    assign advance = !freeze;

    // issue stage
    logic       issue;
    logic [3:0] issue_exponent;
    logic       issue_group_start;
    logic       issue_group_end;
    logic       issue_bin_first;
    logic       issue_bin_last;
    logic [3:0] issue_index;
    logic [8:0] issue_tag;

    // Each bin sweeps the symbols of the set, and each symbol its
    // subcarriers in three groups k = g, g+3, g+6, g+9. The twiddle
    // exponents of one group differ by multiples of three.
    logic [3:0] bin_count;
    logic [1:0] symbol_count;
    logic [1:0] group_index;
    logic [1:0] member;
    logic [3:0] subcarrier;
    logic [3:0] exponent;
    logic [3:0] group_exponent;
    logic [2:0] symbol;
    logic [1:0] last_symbol;
    logic [3:0] symbol_shift;
    logic [3:0] step;
    logic [4:0] step_sum;
    logic [3:0] triple_step;
    logic [4:0] member_sum;
    logic [4:0] group_sum;
    logic [1:0] pace;

    assign last_symbol = data_set ? 2'd3 : 2'd2;

    always_comb begin
        if (!data_set) begin
            symbol = 3'd2 + {1'b0, symbol_count};
        end else begin
            case (symbol_count)
                2'd0: symbol = 3'd0;
                2'd1: symbol = 3'd1;
                2'd2: symbol = 3'd5;
                default: symbol = 3'd6;
            endcase
        end
    end

    assign symbol_shift = ncs[4 * symbol +: 4];
    assign step_sum = {1'b0, bin_count} + {1'b0, symbol_shift};
    assign step = step_sum >= 5'd12 ? 4'(step_sum - 5'd12) : step_sum[3:0];
    assign triple_step = {step[1:0], 1'b0} + {2'b00, step[1:0]};
    assign member_sum = {1'b0, exponent} + {1'b0, triple_step};
    assign group_sum = {1'b0, group_exponent} + {1'b0, step};
    assign subcarrier = {2'b00, group_index} + {member, 1'b0} + {2'b00, member};

    // cover exponent of the next symbol of the set
    function automatic logic [3:0] cover_exponent(
        input logic       data,
        input logic [1:0] oc,
        input logic [1:0] i
    );
        logic [3:0] product;
        logic       minus;
        if (!data) begin
            product = {2'b00, oc} * {2'b00, i};
            case (product)
                4'd1, 4'd4: return 4'd4;
                4'd2: return 4'd8;
                default: return 4'd0;
            endcase
        end
        case (oc)
            2'd1: minus = i[0];
            2'd2: minus = i == 2'd1 || i == 2'd2;
            2'd3: minus = i[1];
            default: minus = 1'b0;
        endcase
        return minus ? 4'd6 : 4'd0;
    endfunction

    // user sweep counters
    logic [3:0] user_subcarrier;
    logic [4:0] user_bin_sum;
    logic [1:0] user_delay;
    logic [3:0] delay_product;
    logic       user_last_term;
    logic [8:0] position_base;

    always_comb begin
        case (user_delay)
            2'd0: delay_product = 4'd0;
            2'd1: delay_product = user_subcarrier;
            default: delay_product = user_subcarrier >= 4'd6 ? 4'(2 * user_subcarrier - 12) : 4'(2 * user_subcarrier);
        endcase
    end

    assign user_bin_sum = {1'b0, entry_shift} + {3'b000, user_delay};
    assign user_last_term = data_set || (user_subcarrier == 4'd11 && user_delay == window - 2'd1);
    assign position_base = {3'b000, position} * 9'd12;

    // issue decisions
    always_comb begin
        issue = 1'b0;
        issue_exponent = '0;
        issue_group_start = 1'b1;
        issue_group_end = 1'b1;
        issue_bin_first = 1'b0;
        issue_bin_last = 1'b0;
        issue_index = '0;
        issue_tag = '0;
        case (phase)
            COMPUTE: begin
                issue = 1'b1;
                issue_exponent = exponent;
                issue_group_start = member == 2'd0;
                issue_group_end = member == 2'd3;
                issue_bin_first = symbol_count == 2'd0 && group_index == 2'd0;
                issue_bin_last = symbol_count == last_symbol && group_index == 2'd2;
                issue_tag = {5'd0, bin_count};
            end
            USERS: begin
                issue = entry_match && position < count && advance && pace == 2'd0;
                // Data sent with S(ns) = j is turned back by T[3] = -j.
                if (data_set) begin
                    issue_exponent = entry_rotated ? 4'd3 : 4'd0;
                end else begin
                    issue_exponent = delay_product == 4'd0 ? 4'd0 : 4'd12 - delay_product;
                end
                issue_bin_first = user_delay == 2'd0;
                issue_bin_last = data_set || user_delay == window - 2'd1;
                issue_index = user_bin_sum >= 5'd12 ? 4'(user_bin_sum - 5'd12) : user_bin_sum[3:0];
                issue_tag = data_set ? DATA_BASE + {3'b000, position} : position_base + {5'b00000, user_subcarrier};
            end
            default: begin
            end
        endcase
    end

    // register the grid read; its data meets the term in stage 3
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_ce <= 1'b0;
        end else begin
            rd_ce <= phase == COMPUTE;
        end
    end

    always_ff @(posedge clk) begin
        rd_addr <= {6'd0, prb} * 8'd84 + {5'd0, symbol} * 8'd12 + {4'd0, subcarrier};
    end

    // datapath
    logic [287:0] set_read;
    logic [287:0] x_value;
    logic         x_load;
    logic         x_clk;
    logic [3:0]   read_index;
    logic [287:0] bin_value;
    logic [255:0] estimate_value;
    logic [3:0]   send_count;
    logic         send_step;
    logic         send_bin;

    bin_set u_set (
        .clk         (clk),
        .scan_en     (scan_en),
        .write_en    (!estimate_mode && result_valid),
        .write_index (result_tag[3:0]),
        .write_data  (bin_value),
        .read_index  (read_index),
        .read_data   (set_read)
    );

    assign read_index = phase == SEND ? send_count : index2;

    // This register feeds both the estimate terms and the bin stream
    clock_gate u_x_gate (
        .clk     (clk),
        .en      (x_load),
        .test_en (scan_en),
        .gclk    (x_clk)
    );

    always_ff @(posedge x_clk) begin
        x_value <= set_read;
    end

    assign x_load = (estimate_mode && valid2 && advance) || (send_step && send_bin);
    assign bin_data = x_value;
    assign bin_none = 1'b0;

    twiddle_mac u_mac (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .advance        (advance),
        .estimate_mode  (estimate_mode),
        .term_valid     (valid3),
        .grid_word      (rd_data),
        .bin_word       (x_value),
        .exponent_ahead (exponent2),
        .group_start    (group_start3),
        .group_end      (group_end3),
        .bin_first      (bin_first3),
        .bin_last       (bin_last3),
        .tag            (tag3),
        .busy           (mac_busy),
        .result_valid   (result_valid),
        .result_tag     (result_tag),
        .bin_value      (bin_value),
        .estimate_value (estimate_value)
    );

    // bin stream
    logic        used [3][12];
    logic [15:0] cover_used;
    logic        bin_unused;

    // bins taken in the set's cover (cover 3 and bins 12 to 15 hold none)
    always_comb begin
        cover_used = '0;
        for (int c = 0; c < 3; c++) begin
            for (int n = 0; n < 12; n++) begin
                if (set_cover == 2'(c)) begin
                    cover_used[n] = used[c][n];
                end
            end
        end
    end

    assign bin_unused = !cover_used[send_count];
    assign send_step = phase == SEND && send_count < 4'd12 && (!bin_valid || bin_ready);
    assign send_bin = bin_unused;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
        end else if (send_step) begin
            bin_valid <= send_bin;
        end else if (bin_ready) begin
            bin_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (send_step && send_bin) begin
            bin_last <= last_set && send_count == 4'd11;
        end
    end

    // window of a user in a cover row
    function automatic logic [11:0] window_mask(input logic [3:0] shift, input logic [1:0] width);
        logic [23:0] spread;
        spread = {21'd0, width == 2'd3, width >= 2'd2, 1'b1} << shift;
        return spread[11:0] | spread[23:12];
    endfunction

    // pipeline registers
    // Estimate terms are issued one every four cycles, because the
    // multiplier spends four cycles on each group.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            pace <= '0;
        end else if (advance) begin
            valid1 <= issue;
            valid2 <= valid1;
            valid3 <= valid2;
            if (issue || pace != 2'd0) begin
                pace <= pace + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            exponent1 <= issue_exponent;
            group_start1 <= issue_group_start;
            group_end1 <= issue_group_end;
            bin_first1 <= issue_bin_first;
            bin_last1 <= issue_bin_last;
            index1 <= issue_index;
            tag1 <= issue_tag;
            exponent2 <= exponent1;
            group_start2 <= group_start1;
            group_end2 <= group_end1;
            bin_first2 <= bin_first1;
            bin_last2 <= bin_last1;
            index2 <= index1;
            tag2 <= tag1;
            group_start3 <= group_start2;
            group_end3 <= group_end2;
            bin_first3 <= bin_first2;
            bin_last3 <= bin_last2;
            tag3 <= tag2;
        end
    end

    // estimate store requests: list reads, estimate and data words, cleared words
    logic [2:0] list_words;
    logic [2:0] list_issued;
    logic [2:0] list_received;
    logic       list_request;
    logic       result_request;
    logic       clear_request;
    logic       request_load;
    logic [8:0] request_addr;
    logic [3:0] clear_count;
    logic [8:0] clear_address;
    logic       clear_active;

    assign list_words = count[5:3] + {2'b00, count[2:0] != 3'd0};
    assign list_request = phase == LIST && list_issued < list_words;
    assign result_request = estimate_mode && result_valid;
    assign clear_request = clear_active;
    assign request_load = (list_request || result_request || clear_request) && request_free;

    always_comb begin
        case (phase)
            LIST: request_addr = LIST_BASE + {6'd0, list_issued};
            CLEAR: request_addr = clear_address;
            default: request_addr = result_tag;
        endcase
    end

    // request register
    // Every port to the store comes from a flop. The request is loaded when
    // the register is empty or granted in the same cycle, so back-to-back
    // requests still go out one a cycle.
    logic wdata_load;
    logic wdata_clk;

    assign wdata_load = request_load && !list_request;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            est_req <= 1'b0;
            est_we <= 1'b0;
        end else if (request_free) begin
            est_req <= list_request || result_request || clear_request;
            est_we <= !list_request;
        end
    end

    always_ff @(posedge clk) begin
        if (request_load) begin
            est_addr <= request_addr;
        end
    end

    clock_gate u_wdata_gate (
        .clk     (clk),
        .en      (wdata_load),
        .test_en (scan_en),
        .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        est_wdata <= clear_request ? '0 : estimate_value;
    end

    // list capture
    always_ff @(posedge clk) begin
        if (phase == LIST && est_rvalid) begin
            for (int i = 0; i < 8; i++) begin
                logic [31:0] word;
                word = est_rdata[32 * i +: 32];
                if (8 * list_received + i < 36) begin
                    if (slot_pair) begin
                        entries[8 * list_received + i] <= {word[26], word[18:17], word[16:13], word[12:11]};
                    end else begin
                        entries[8 * list_received + i] <= {word[25], word[10:9], word[8:5], word[4:3]};
                    end
                end
            end
        end
    end

    // phase sequencing
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            done <= 1'b0;
            prb_done <= 1'b0;
            pair_release <= '0;
            estimate_mode <= 1'b0;
            clear_active <= 1'b0;
        end else begin
            done <= 1'b0;
            prb_done <= 1'b0;
            pair_release <= '0;
            case (phase)
                IDLE: begin
                    if (start) begin
                        count <= list_count;
                        slot_pair <= start_pair;
                        nprb <= start_pair ? pair_nprb1 : pair_nprb0;
                        ncs <= start_pair ? pair_ncs1 : pair_ncs0;
                        list_issued <= '0;
                        list_received <= '0;
                        prb <= '0;
                        set_index <= '0;
                        if (list_count == '0) begin
                            done <= 1'b1;
                            pair_release[start_pair] <= 1'b1;
                        end else begin
                            phase <= LIST;
                        end
                    end
                end

                LIST: begin
                    if (list_request && request_free) begin
                        list_issued <= list_issued + 3'd1;
                    end
                    if (est_rvalid) begin
                        list_received <= list_received + 3'd1;
                        if (list_received + 3'd1 == list_words) begin
                            phase <= COMPUTE;
                            bin_count <= '0;
                            symbol_count <= '0;
                            group_index <= '0;
                            member <= '0;
                            exponent <= '0;
                            group_exponent <= '0;
                            position <= '0;
                            for (int c = 0; c < 3; c++) begin
                                for (int n = 0; n < 12; n++) begin
                                    used[c][n] <= 1'b0;
                                end
                            end
                        end
                    end
                end

                COMPUTE: begin
                    if (member != 2'd3) begin
                        member <= member + 2'd1;
                        exponent <= member_sum >= 5'd12 ? 4'(member_sum - 5'd12) : member_sum[3:0];
                    end else begin
                        member <= '0;
                        if (group_index != 2'd2) begin
                            group_index <= group_index + 2'd1;
                            exponent <= group_sum >= 5'd12 ? 4'(group_sum - 5'd12) : group_sum[3:0];
                            group_exponent <= group_sum >= 5'd12 ? 4'(group_sum - 5'd12) : group_sum[3:0];
                        end else begin
                            group_index <= '0;
                            if (symbol_count != last_symbol) begin
                                symbol_count <= symbol_count + 2'd1;
                                exponent <= cover_exponent(data_set, set_cover, symbol_count + 2'd1);
                                group_exponent <= cover_exponent(data_set, set_cover, symbol_count + 2'd1);
                            end else begin
                                symbol_count <= '0;
                                exponent <= '0;
                                group_exponent <= '0;
                                if (bin_count == 4'd11) begin
                                    phase <= COMPUTE_DRAIN;
                                end else begin
                                    bin_count <= bin_count + 4'd1;
                                end
                            end
                        end
                    end

                    // mark the bins that the users of this PRB occupy
                    if (set_index == 3'd0 && position < count) begin
                        position <= position + 6'd1;
                        if (entry_placed && entry_prb == prb) begin
                            for (int c = 0; c < 3; c++) begin
                                if (entry_cover == 2'(c)) begin
                                    for (int n = 0; n < 12; n++) begin
                                        if (window_mask(entry_shift, window)[n]) begin
                                            used[c][n] <= 1'b1;
                                        end
                                    end
                                end
                            end
                        end
                    end
                end

                COMPUTE_DRAIN: begin
                    if (pipe_empty && (set_index != 3'd0 || position >= count)) begin
                        phase <= SEND;
                        send_count <= '0;
                        if (last_set && last_prb) begin
                            pair_release[slot_pair] <= 1'b1;
                        end
                    end
                end

                SEND: begin
                    if (send_step) begin
                        send_count <= send_count + 4'd1;
                    end
                    // The last set of a PRB also waits for the grant of the
                    // PRB's last word, so that prb_done covers every word.
                    if (send_count == 4'd12 && (!bin_valid || bin_ready) && (!last_set || request_free)) begin
                        phase <= USERS;
                        estimate_mode <= 1'b1;
                        position <= '0;
                        user_subcarrier <= '0;
                        user_delay <= '0;
                        if (last_set) begin
                            prb_done <= 1'b1;
                            prb_done_index <= prb;
                        end
                    end
                end

                USERS: begin
                    if (position >= count) begin
                        phase <= USERS_DRAIN;
                    end else if (!entry_match) begin
                        position <= position + 6'd1;
                    end else if (issue) begin
                        if (user_last_term) begin
                            position <= position + 6'd1;
                            user_subcarrier <= '0;
                            user_delay <= '0;
                        end else if (user_delay == window - 2'd1) begin
                            user_delay <= '0;
                            user_subcarrier <= user_subcarrier + 4'd1;
                        end else begin
                            user_delay <= user_delay + 2'd1;
                        end
                    end
                end

                USERS_DRAIN: begin
                    if (pipe_empty) begin
                        estimate_mode <= 1'b0;
                        position <= '0;
                        bin_count <= '0;
                        symbol_count <= '0;
                        group_index <= '0;
                        member <= '0;
                        exponent <= '0;
                        group_exponent <= '0;
                        if (!last_set) begin
                            set_index <= set_index + 3'd1;
                            phase <= COMPUTE;
                        end else if (!last_prb) begin
                            set_index <= '0;
                            prb <= prb + 2'd1;
                            phase <= COMPUTE;
                            for (int c = 0; c < 3; c++) begin
                                for (int n = 0; n < 12; n++) begin
                                    used[c][n] <= 1'b0;
                                end
                            end
                        end else begin
                            phase <= CLEAR;
                        end
                    end
                end

                CLEAR: begin
                    if (!clear_active) begin
                        if (position >= count) begin
                            if (request_free) begin
                                phase <= IDLE;
                                done <= 1'b1;
                            end
                        end else if (entry_placed) begin
                            position <= position + 6'd1;
                        end else begin
                            clear_active <= 1'b1;
                            clear_count <= '0;
                            clear_address <= position_base;
                        end
                    end else if (request_free) begin
                        clear_count <= clear_count + 4'd1;
                        clear_address <= clear_count == 4'd11 ? DATA_BASE + {3'b000, position} : clear_address + 9'd1;
                        if (clear_count == 4'd12) begin
                            clear_active <= 1'b0;
                            position <= position + 6'd1;
                        end
                    end
                end
            endcase
        end
    end

endmodule
