// Cholesky and whitening engine

module cholesky_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cov_valid,
    output logic        cov_ready,
    input  logic [71:0] cov_data,

    output logic        whiten_valid,
    output logic [71:0] whiten_data,
    output logic        whiten_last,
    output logic        whiten_clamped,
    output logic        busy
);

    // Rows 0, 3, 4, 7 belong to lane 0 and rows 1, 2, 5, 6 to lane 1, which
    // balances the operations of the two lanes. Slot (i, k) below the
    // diagonal holds R, then L, then the inverse being built. The diagonal
    // slot holds the real pivot only.
    function automatic int lane_row(input int lane, input int pos);
        case ({lane[0], pos[1:0]})
            3'b000: return 0;
            3'b001: return 3;
            3'b010: return 4;
            3'b011: return 7;
            3'b100: return 1;
            3'b101: return 2;
            3'b110: return 5;
            default: return 6;
        endcase
    endfunction

    function automatic int lane_of(input int row);
        return ((row % 4) == 1 || (row % 4) == 2) ? 1 : 0;
    endfunction

    function automatic int pos_of(input int row);
        return row / 2;
    endfunction

    // row and column of lower entry t, in beat order (1,0), (2,0), (2,1), ...
    function automatic int entry_row(input int t);
        int row;
        row = 1;
        while (((row + 1) * row) / 2 <= t) begin
            row++;
        end
        return row;
    endfunction

    function automatic int entry_col(input int t);
        return t - (entry_row(t) * (entry_row(t) - 1)) / 2;
    endfunction

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        FACTOR,
        SEND
    } state_t;

    state_t     state;
    logic [3:0] beat;
    logic [2:0] step;
    logic       phase2;
    logic       released;
    logic       finishing;
    logic       clamped_any;

    logic       load_fire;
    logic       release_now;
    logic       pipe_empty;
    logic [1:0] lane_busy;
    logic [1:0] lane_issue;
    logic       phase_end;
    logic [4:0] lane_valid0;
    logic [4:0] lane_valid1;

    assign cov_ready = (state == IDLE) || (state == LOAD);
    assign load_fire = cov_valid && cov_ready;
    assign busy = state != IDLE;

    // split the input beat into four values
    logic signed [17:0] beat_value [4];

    always_comb begin
        for (int f = 0; f < 4; f++) begin
            beat_value[f] = cov_data[18 * f +: 18];
        end
    end

    // reciprocal square root of the current pivot
    logic               rsqrt_start;
    logic [2:0]         rsqrt_row;
    logic signed [17:0] pivot_value;
    logic               rsqrt_done;
    logic [16:0]        root_mantissa;
    logic [2:0]         root_exponent;
    logic [17:0]        root_r11;
    logic               root_clamped;
    logic               root_ready;
    logic [4:0]         release_delay;

    rsqrt18 u_rsqrt (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (rsqrt_start),
        .pivot    (pivot_value),
        .done     (rsqrt_done),
        .mantissa (root_mantissa),
        .exponent (root_exponent),
        .r11      (root_r11),
        .clamped  (root_clamped)
    );

    // Start the pivot's root six cycles after phase 2 is released, when the
    // first operation of the pivot row's lane has written the pivot.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_delay <= '0;
            rsqrt_start <= 1'b0;
            rsqrt_row <= '0;
        end else begin
            release_delay <= {release_delay[3:0], release_now && phase2};
            rsqrt_start <= (load_fire && (beat == 4'd0)) || release_delay[4];
            if (release_now && phase2) begin
                rsqrt_row <= step + 3'd1;
            end else if (load_fire && (beat == 4'd0)) begin
                rsqrt_row <= 3'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            root_ready <= 1'b0;
        end else if (rsqrt_done) begin
            root_ready <= 1'b1;
        end else if (release_now && !phase2) begin
            root_ready <= 1'b0;
        end
    end

    // sequencer
    assign pipe_empty = (lane_valid0 == '0) && (lane_valid1 == '0);
    assign release_now = (state == FACTOR) && !released && !finishing && pipe_empty && (phase2 || root_ready);
    assign phase_end = (state == FACTOR) && released && (lane_busy == 2'b00);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            beat <= '0;
            step <= '0;
            phase2 <= 1'b0;
            released <= 1'b0;
            finishing <= 1'b0;
            clamped_any <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    beat <= '0;
                    if (load_fire) begin
                        state <= LOAD;
                        beat <= 4'd1;
                        clamped_any <= 1'b0;
                    end
                end
                LOAD: begin
                    if (load_fire) begin
                        beat <= beat + 4'd1;
                        if (beat == 4'd15) begin
                            state <= FACTOR;
                            step <= '0;
                            phase2 <= 1'b0;
                            released <= 1'b0;
                            finishing <= 1'b0;
                        end
                    end
                end
                FACTOR: begin
                    if (release_now) begin
                        released <= 1'b1;
                        if (!phase2) begin
                            clamped_any <= clamped_any || root_clamped;
                        end
                    end
                    if (phase_end) begin
                        released <= 1'b0;
                        if (!phase2 && (step == 3'd7)) begin
                            finishing <= 1'b1;
                        end else if (!phase2) begin
                            phase2 <= 1'b1;
                        end else begin
                            phase2 <= 1'b0;
                            step <= step + 3'd1;
                        end
                    end
                    if (finishing && pipe_empty) begin
                        state <= SEND;
                        beat <= '0;
                    end
                end
                SEND: begin
                    beat <= beat + 4'd1;
                    if (beat == 4'd15) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // whitening diagonal
    logic [17:0] diagonal_out [8];

    always_ff @(posedge clk) begin
        if (release_now && !phase2) begin
            diagonal_out[step] <= root_r11;
        end
    end

    // Lane issue counters. The counters of the next phase are loaded when a
    // phase ends, so the first operation issues in the cycle of the release.
    logic [1:0] lane_pos [2];
    logic [2:0] lane_col [2];
    logic       lane_xmode [2];
    logic       load_counters;
    logic       next_phase2;
    logic [2:0] next_step;

    assign load_counters = (load_fire && (beat == 4'd15)) || phase_end;

    always_comb begin
        if (load_fire && (beat == 4'd15)) begin
            next_phase2 = 1'b0;
            next_step = 3'd0;
        end else if (!phase2) begin
            next_phase2 = 1'b1;
            next_step = step;
        end else begin
            next_phase2 = 1'b0;
            next_step = step + 3'd1;
        end
    end

    // lane operation decode
    logic [1:0] op_pos [2];
    logic [2:0] op_col [2];
    logic [2:0] op_target [2];
    logic       op_diagonal [2];
    logic       op_first [2];
    logic       op_row_end [2];
    logic [2:0] op_row [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            op_pos[lane] = lane_pos[lane];
            op_row[lane] = 3'(lane_row(lane, int'(lane_pos[lane])));
            op_diagonal[lane] = 1'b0;
            op_first[lane] = 1'b0;
            if (!phase2) begin
                if (op_row[lane] > step) begin
                    op_col[lane] = step;
                    op_target[lane] = op_row[lane];
                    op_row_end[lane] = 1'b1;
                end else begin
                    op_col[lane] = lane_col[lane];
                    op_target[lane] = lane_col[lane];
                    op_row_end[lane] = lane_col[lane] == (step - 3'd1);
                end
            end else begin
                op_col[lane] = lane_col[lane];
                op_target[lane] = op_row[lane];
                op_diagonal[lane] = !lane_xmode[lane] && (lane_col[lane] == op_row[lane]);
                op_first[lane] = lane_xmode[lane] && (lane_col[lane] == step);
                op_row_end[lane] = lane_xmode[lane] && (lane_col[lane] == step);
            end
        end
    end

    // first position of a phase in each lane
    logic [1:0] start_pos [2];
    logic       start_found [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            start_pos[lane] = '0;
            start_found[lane] = 1'b0;
            for (int pos = 3; pos >= 0; pos--) begin
                if ((lane_row(lane, pos) > 32'(next_step)) ||
                    (!next_phase2 && (lane_row(lane, pos) == 32'(next_step)) && (next_step != 3'd0))) begin
                    start_pos[lane] = 2'(pos);
                    start_found[lane] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_busy <= '0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                if (load_counters) begin
                    lane_busy[lane] <= start_found[lane];
                end else if (lane_issue[lane] && op_row_end[lane] && (lane_pos[lane] == 2'd3)) begin
                    lane_busy[lane] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (load_counters) begin
                lane_pos[lane] <= start_pos[lane];
                lane_xmode[lane] <= 1'b0;
                if (next_phase2) begin
                    lane_col[lane] <= next_step + 3'd1;
                end else begin
                    lane_col[lane] <= '0;
                end
            end else if (lane_issue[lane]) begin
                if (op_row_end[lane]) begin
                    lane_pos[lane] <= lane_pos[lane] + 2'd1;
                    lane_xmode[lane] <= 1'b0;
                    lane_col[lane] <= step + 3'd1;
                end else if (phase2 && !lane_xmode[lane] && (lane_col[lane] == op_row[lane])) begin
                    lane_xmode[lane] <= 1'b1;
                    lane_col[lane] <= '0;
                end else begin
                    lane_col[lane] <= lane_col[lane] + 3'd1;
                end
            end
        end
    end

    assign lane_issue[0] = (released || release_now) && lane_busy[0];
    assign lane_issue[1] = (released || release_now) && lane_busy[1];

    // matrix storage
    // Every slot and pivot entry is a register of its own in the generate
    // blocks below, and these arrays only gather them. Written in place, each
    // element under its own gated clock, an array is read by some synthesis
    // front ends as one memory with many write clocks, which they cannot map
    // to flip-flops.
    logic signed [17:0] slot_re [2][4][8];
    logic signed [17:0] slot_im [2][4][8];
    logic signed [17:0] pivot_re [8];
    logic signed [17:0] pivot_im [8];

    // load addressing
    logic load_slot [2][4][8];
    logic signed [17:0] load_re [2][4][8];
    logic signed [17:0] load_im [2][4][8];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int pos = 0; pos < 4; pos++) begin
                for (int col = 0; col < 8; col++) begin
                    load_slot[lane][pos][col] = 1'b0;
                    load_re[lane][pos][col] = beat_value[0];
                    load_im[lane][pos][col] = beat_value[1];
                end
            end
        end
        for (int row = 0; row < 8; row++) begin
            load_slot[lane_of(row)][pos_of(row)][row] = load_fire && (beat == 4'(row / 4));
            load_re[lane_of(row)][pos_of(row)][row] = beat_value[row % 4];
        end
        for (int t = 0; t < 28; t++) begin
            load_slot[lane_of(entry_row(t))][pos_of(entry_row(t))][entry_col(t)] =
                load_fire && (beat == 4'(2 + t / 2));
            load_re[lane_of(entry_row(t))][pos_of(entry_row(t))][entry_col(t)] = beat_value[2 * (t % 2)];
            load_im[lane_of(entry_row(t))][pos_of(entry_row(t))][entry_col(t)] = beat_value[2 * (t % 2) + 1];
        end
    end

    // operand fetch
    logic signed [17:0] read_re [2];
    logic signed [17:0] read_im [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            read_re[lane] = '0;
            read_im[lane] = '0;
            for (int pos = 0; pos < 4; pos++) begin
                for (int col = 0; col < 8; col++) begin
                    if ((col <= lane_row(lane, pos)) && (op_pos[lane] == 2'(pos)) && (op_col[lane] == 3'(col))) begin
                        read_re[lane] = slot_re[lane][pos][col];
                        if (col < lane_row(lane, pos)) begin
                            read_im[lane] = slot_im[lane][pos][col];
                        end
                    end
                end
            end
        end
    end

    logic signed [17:0] operand_a_re [2];
    logic signed [17:0] operand_a_im [2];
    logic signed [17:0] operand_b_re [2];
    logic signed [17:0] operand_b_im [2];
    logic signed [17:0] operand_c_re [2];
    logic signed [17:0] operand_c_im [2];
    logic               operand_conj [2];
    logic signed [17:0] row_pivot_re [2][4];
    logic signed [17:0] row_pivot_im [2][4];
    logic               operand_scale [2];
    logic [4:0]         operand_shift [2];

    logic [1:0]         dest_pos [2][5];
    logic [2:0]         dest_col [2][5];
    logic               dest_diagonal [2][5];
    logic               dest_pivot [2][5];
    logic [2:0]         dest_target [2][5];

    // Operand a is always the pivot row entry of the lane's own row, so it
    // needs a 4-way choice only.
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int pos = 0; pos < 4; pos++) begin
                row_pivot_re[lane][pos] = pivot_re[lane_row(lane, pos)];
                row_pivot_im[lane][pos] = pivot_im[lane_row(lane, pos)];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (!phase2) begin
                operand_a_re[lane] <= read_re[lane];
                operand_a_im[lane] <= read_im[lane];
                operand_b_re[lane] <= $signed({1'b0, root_mantissa});
                operand_b_im[lane] <= '0;
                operand_c_re[lane] <= '0;
                operand_c_im[lane] <= '0;
                operand_conj[lane] <= 1'b0;
                operand_scale[lane] <= 1'b1;
                operand_shift[lane] <= 5'd16 - 5'(root_exponent);
            end else begin
                operand_a_re[lane] <= row_pivot_re[lane][op_pos[lane]];
                operand_a_im[lane] <= row_pivot_im[lane][op_pos[lane]];
                operand_b_re[lane] <= pivot_re[op_col[lane]];
                operand_b_im[lane] <= pivot_im[op_col[lane]];
                operand_c_re[lane] <= op_first[lane] ? 18'sd0 : read_re[lane];
                operand_c_im[lane] <= op_first[lane] ? 18'sd0 : read_im[lane];
                operand_conj[lane] <= !lane_xmode[lane];
                operand_scale[lane] <= 1'b0;
                operand_shift[lane] <= 5'd17;
            end
            dest_pos[lane][0] <= op_pos[lane];
            dest_col[lane][0] <= op_col[lane];
            dest_diagonal[lane][0] <= op_diagonal[lane];
            dest_pivot[lane][0] <= !phase2;
            dest_target[lane][0] <= op_target[lane];
            for (int stage = 1; stage < 5; stage++) begin
                dest_pos[lane][stage] <= dest_pos[lane][stage - 1];
                dest_col[lane][stage] <= dest_col[lane][stage - 1];
                dest_diagonal[lane][stage] <= dest_diagonal[lane][stage - 1];
                dest_pivot[lane][stage] <= dest_pivot[lane][stage - 1];
                dest_target[lane][stage] <= dest_target[lane][stage - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid0 <= '0;
            lane_valid1 <= '0;
        end else begin
            lane_valid0 <= {lane_valid0[3:0], lane_issue[0]};
            lane_valid1 <= {lane_valid1[3:0], lane_issue[1]};
        end
    end

    // multiply-subtract lanes
    logic signed [17:0] result_re [2];
    logic signed [17:0] result_im [2];
    logic               result_write [2];

    assign result_write[0] = lane_valid0[4];
    assign result_write[1] = lane_valid1[4];

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        complex_msub u_msub (
            .clk       (clk),
            .a_re      (operand_a_re[lane]),
            .a_im      (operand_a_im[lane]),
            .b_re      (operand_b_re[lane]),
            .b_im      (operand_b_im[lane]),
            .conj_b    (operand_conj[lane]),
            .c_re      (operand_c_re[lane]),
            .c_im      (operand_c_im[lane]),
            .scale     (operand_scale[lane]),
            .shift     (operand_shift[lane]),
            .result_re (result_re[lane]),
            .result_im (result_im[lane])
        );
    end

    // slot registers, each complex slot behind its own clock gate
    for (genvar lane = 0; lane < 2; lane++) begin : g_store
        for (genvar pos = 0; pos < 4; pos++) begin : g_row
            for (genvar col = 0; col < 8; col++) begin : g_col
                if (col < lane_row(lane, pos)) begin : g_entry
                    logic               write;
                    logic               slot_clk;
                    logic signed [17:0] value_re;
                    logic signed [17:0] value_im;

                    assign write = result_write[lane] && (dest_pos[lane][4] == 2'(pos)) && (dest_col[lane][4] == 3'(col));

                    clock_gate u_gate (
                        .clk     (clk),
                        .en      (write || load_slot[lane][pos][col]),
                        .test_en (scan_en),
                        .gclk    (slot_clk)
                    );

                    always_ff @(posedge slot_clk) begin
                        if (write) begin
                            value_re <= result_re[lane];
                            value_im <= result_im[lane];
                        end else begin
                            value_re <= load_re[lane][pos][col];
                            value_im <= load_im[lane][pos][col];
                        end
                    end

                    assign slot_re[lane][pos][col] = value_re;
                    assign slot_im[lane][pos][col] = value_im;
                end else if (col == lane_row(lane, pos)) begin : g_pivot
                    logic               write;
                    logic signed [17:0] value_re;

                    assign write = result_write[lane] && (dest_pos[lane][4] == 2'(pos)) && dest_diagonal[lane][4];

                    always_ff @(posedge clk) begin
                        if (write) begin
                            value_re <= result_re[lane];
                        end else if (load_slot[lane][pos][col]) begin
                            value_re <= load_re[lane][pos][col];
                        end
                    end

                    assign slot_re[lane][pos][col] = value_re;
                end
            end
        end
    end

    // pivot row buffer: L column below the pivot, inverse row left of it
    for (genvar index = 0; index < 8; index++) begin : g_pivot_row
        logic               write0;
        logic               write1;
        logic               write_root;
        logic               pivot_clk;
        logic signed [17:0] value_re;
        logic signed [17:0] value_im;

        assign write0 = result_write[0] && dest_pivot[0][4] && (dest_target[0][4] == 3'(index));
        assign write1 = result_write[1] && dest_pivot[1][4] && (dest_target[1][4] == 3'(index));
        assign write_root = release_now && !phase2 && (step == 3'(index));

        clock_gate u_gate (
            .clk     (clk),
            .en      (write0 || write1 || write_root),
            .test_en (scan_en),
            .gclk    (pivot_clk)
        );

        always_ff @(posedge pivot_clk) begin
            if (write0) begin
                value_re <= result_re[0];
                value_im <= result_im[0];
            end else if (write1) begin
                value_re <= result_re[1];
                value_im <= result_im[1];
            end else begin
                value_re <= $signed(root_r11);
                value_im <= '0;
            end
        end

        assign pivot_re[index] = value_re;
        assign pivot_im[index] = value_im;
    end

    always_comb begin
        pivot_value = '0;
        for (int row = 0; row < 8; row++) begin
            if (rsqrt_row == 3'(row)) begin
                pivot_value = slot_re[lane_of(row)][pos_of(row)][row];
            end
        end
    end

    // output beats
    logic [71:0] send_word;

    always_comb begin
        send_word = '0;
        if (beat < 4'd2) begin
            for (int f = 0; f < 4; f++) begin
                send_word[18 * f +: 18] = diagonal_out[4 * beat[0] + f];
            end
        end else begin
            for (int t = 0; t < 28; t++) begin
                if (beat == 4'(2 + t / 2)) begin
                    send_word[36 * (t % 2) +: 18] = slot_re[lane_of(entry_row(t))][pos_of(entry_row(t))][entry_col(t)];
                    send_word[36 * (t % 2) + 18 +: 18] = slot_im[lane_of(entry_row(t))][pos_of(entry_row(t))][entry_col(t)];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            whiten_valid <= 1'b0;
            whiten_last <= 1'b0;
            whiten_clamped <= 1'b0;
        end else begin
            whiten_valid <= state == SEND;
            whiten_last <= (state == SEND) && (beat == 4'd15);
            whiten_clamped <= (state == SEND) && (beat == 4'd15) && clamped_any;
        end
    end

    always_ff @(posedge clk) begin
        whiten_data <= send_word;
    end

endmodule
