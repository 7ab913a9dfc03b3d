// Grid ingest

module grid_ingest (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         grid_valid,
    output logic         grid_ready,
    input  logic [255:0] grid_data,
    input  logic [14:0]  grid_tag,

    input  logic         cfg_enable,
    input  logic [8:0]   cfg_cell_id,
    input  logic         cfg_group_hop,

    output logic         slot_end,
    output logic [4:0]   slot_end_ns,
    output logic         slot_end_pair,
    output logic         skipped,

    input  logic [1:0]   pair_release,
    output logic [4:0]   pair_ns0,
    output logic [1:0]   pair_nprb0,
    output logic [27:0]  pair_ncs0,
    output logic [4:0]   pair_ns1,
    output logic [1:0]   pair_nprb1,
    output logic [27:0]  pair_ncs1,

    input  logic         rd_ce,
    input  logic         rd_pair,
    input  logic [7:0]   rd_addr,
    output logic [255:0] rd_data
);

    // port registers
    // The data and tag registers load only while grid_ready is high, so an
    // element taken in the cycle after ready falls stays in them until it is
    // used. Their D pins come straight from the ports.
    logic         port_clk;
    logic [255:0] in_data;
    logic [14:0]  in_tag;
    logic         valid_q;
    logic         ready_q;
    logic         ready_copy;

    clock_gate u_port_gate (
        .clk     (clk),
        .en      (ready_copy),
        .test_en (scan_en),
        .gclk    (port_clk)
    );

    always_ff @(posedge port_clk) begin
        in_data <= grid_data;
        in_tag <= grid_tag;
    end

    always_ff @(posedge clk) begin
        valid_q <= grid_valid;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ready_copy;
        end
    end

    // element fields
    logic       in_last;
    logic [4:0] in_ns;
    logic [2:0] in_symbol;
    logic [1:0] in_prb;
    logic [3:0] in_subcarrier;
    logic       in_first;

    assign in_last = in_tag[14];
    assign in_ns = in_tag[13:9];
    assign in_symbol = in_tag[8:6];
    assign in_prb = in_tag[5:4];
    assign in_subcarrier = in_tag[3:0];
    assign in_first = in_symbol == 3'd0 && in_prb == 2'd0 && in_subcarrier == 4'd0;

    // pending element
    logic pending;
    logic held;
    logic consume;

    assign pending = ready_q ? valid_q : held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held <= 1'b0;
        end else begin
            held <= pending && !consume;
        end
    end

    // slot sequence
    logic        generator_start;
    logic        generator_busy;
    logic [4:0]  generator_group;
    logic [27:0] generator_shifts;
    logic [23:0] rom_row;
    logic [4:0]  slot_ns;

    gold_sequence u_sequence (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (generator_start),
        .ns        (slot_ns),
        .cell_id   (cfg_cell_id),
        .group_hop (cfg_group_hop),
        .busy      (generator_busy),
        .group     (generator_group),
        .shifts    (generator_shifts)
    );

    base_sequence_rom u_rom (
        .group (generator_group),
        .row   (rom_row)
    );

    // control
    typedef enum logic [1:0] {
        DISABLED,
        SEEK,
        GENERATE,
        RUN
    } state_t;

    state_t     state;
    logic       first_last;
    logic [1:0] pair_busy;
    logic       dropped;
    logic       restart;
    logic       go;
    logic       accept;
    logic       write;
    logic       write_last;
    logic       drop;
    logic       ready_next;

    // A first element inside a running slot abandons that slot and starts
    // the generator again, exactly as a first element does while seeking.
    assign restart = cfg_enable && state == RUN && pending && in_first;
    assign generator_start = (state == SEEK && cfg_enable && pending && in_first) || restart;
    assign go = state == GENERATE && !generator_busy && !pair_busy[slot_ns[0]];
    assign accept = state == RUN && pending && !in_first;
    assign write = accept || go;
    assign write_last = go ? first_last : in_last;
    assign drop = pending && (state == DISABLED || (state == SEEK && !in_first));
    assign consume = accept || drop || generator_start;

    // Ready is a register, so it must already be low in every cycle whose
    // element could not be used at once. Outside a running slot that is
    // every second cycle, because the next element may be a slot's first.
    // The port flop drives nothing else, so its copy serves the logic.
    always_comb begin
        ready_next = 1'b0;
        if (!cfg_enable) begin
            ready_next = 1'b1;
        end else begin
            case (state)
                RUN: ready_next = !(accept && in_last) && !restart;
                SEEK: ready_next = !ready_copy && !(pending && in_first);
                GENERATE: ready_next = go && !first_last;
                DISABLED: ready_next = 1'b0;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= SEEK;
            grid_ready <= 1'b0;
            ready_copy <= 1'b0;
            pair_busy <= '0;
            dropped <= 1'b0;
            skipped <= 1'b0;
        end else begin
            grid_ready <= ready_next;
            ready_copy <= ready_next;
            skipped <= (state == SEEK && cfg_enable && drop && !dropped) || restart;
            dropped <= state == SEEK && (dropped || drop);

            if (!cfg_enable) begin
                state <= DISABLED;
            end else begin
                case (state)
                    DISABLED: state <= SEEK;
                    SEEK: if (generator_start) state <= GENERATE;
                    GENERATE: if (go) state <= first_last ? SEEK : RUN;
                    RUN: begin
                        if (restart) begin
                            state <= GENERATE;
                        end else if (accept && in_last) begin
                            state <= SEEK;
                        end
                    end
                endcase
            end

            for (int p = 0; p < 2; p++) begin
                if (pair_release[p]) begin
                    pair_busy[p] <= 1'b0;
                end
            end
            if (write && write_last) begin
                pair_busy[slot_ns[0]] <= 1'b1;
            end
        end
    end

    // slot information beside each pair
    logic [23:0] slot_row;

    always_ff @(posedge clk) begin
        if (generator_start) begin
            slot_ns <= in_ns;
            first_last <= in_last;
        end
        if (state == GENERATE) begin
            slot_row <= rom_row;
        end
        if (go) begin
            if (slot_ns[0]) begin
                pair_ns1 <= slot_ns;
                pair_ncs1 <= generator_shifts;
            end else begin
                pair_ns0 <= slot_ns;
                pair_ncs0 <= generator_shifts;
            end
        end
        if (write && write_last) begin
            if (slot_ns[0]) begin
                pair_nprb1 <= (go ? 2'd0 : in_prb) + 2'd1;
            end else begin
                pair_nprb0 <= (go ? 2'd0 : in_prb) + 2'd1;
            end
        end
    end

    // write stage registers
    logic         wr_en;
    logic         wr_pair;
    logic [7:0]   wr_addr;
    logic [255:0] wr_data;
    logic         wr_last;
    logic [4:0]   wr_ns;

    // base sequence removal
    logic [255:0] source;
    logic [3:0]   source_subcarrier;
    logic [31:0]  row_codes;
    logic [1:0]   phase;
    logic         real_negative;
    logic         imag_negative;
    logic [255:0] product;

    // The first element of a slot waits in the write register while the
    // generator runs, so that the port register can take the element behind
    // it. It is always subcarrier 0. The select is a flop, one per antenna,
    // to keep the decode of go off the arithmetic.
    logic [7:0] parked;

    always_ff @(posedge clk) begin
        if (generator_start) begin
            parked <= '1;
        end else if (go) begin
            parked <= '0;
        end
    end

    for (genvar a = 0; a < 8; a++) begin : g_source
        assign source[32 * a +: 32] = parked[a] ? wr_data[32 * a +: 32] : in_data[32 * a +: 32];
    end

    assign source_subcarrier = parked[0] ? 4'd0 : in_subcarrier;

    // subcarriers 12 to 15 do not exist; they read phase 1 to keep the index in range
    assign row_codes = {slot_row, 8'b10101010};
    assign phase = row_codes[31 - 2 * source_subcarrier -: 2];
    assign real_negative = phase[1] == phase[0];
    assign imag_negative = !phase[1];

    always_comb begin
        for (int a = 0; a < 8; a++) begin
            logic signed [17:0] in_real;
            logic signed [17:0] in_imag;
            logic signed [17:0] real_sum;
            logic signed [17:0] imag_sum;
            logic signed [16:0] real_half;
            logic signed [16:0] imag_half;
            in_real = 18'(signed'(source[32 * a +: 16]));
            in_imag = 18'(signed'(source[32 * a + 16 +: 16]));
            real_sum = (real_negative ? -in_real : in_real) + (imag_negative ? -in_imag : in_imag);
            imag_sum = (real_negative ? -in_imag : in_imag) - (imag_negative ? -in_real : in_real);
            real_half = real_sum[17:1];
            imag_half = imag_sum[17:1];
            product[32 * a +: 16] = real_half > 17'sd32767 ? 16'h7fff : real_half[15:0];
            product[32 * a + 16 +: 16] = imag_half > 17'sd32767 ? 16'h7fff : imag_half[15:0];
        end
    end

    // write stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            wr_last <= 1'b0;
        end else begin
            wr_en <= write;
            wr_last <= write && write_last;
        end
    end

    // keep the raw first element until go
    always_ff @(posedge clk) begin
        if (accept || generator_start) begin
            wr_addr <= {6'd0, in_prb} * 8'd84 + {5'd0, in_symbol} * 8'd12 + {4'd0, in_subcarrier};
        end
        if (write || generator_start) begin
            wr_data <= generator_start ? in_data : product;
        end
        if (write) begin
            wr_pair <= slot_ns[0];
            wr_ns <= slot_ns;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_end <= 1'b0;
        end else begin
            slot_end <= wr_en && wr_last;
        end
    end

    always_ff @(posedge clk) begin
        if (wr_en && wr_last) begin
            slot_end_ns <= wr_ns;
            slot_end_pair <= wr_pair;
        end
    end

    // grid store, two macros a pair
    logic [1:0] pair_read;
    logic [1:0] pair_write;
    logic       rd_pair_d1;
    logic       rd_pair_d2;
    logic [255:0] pair_rdata [2];

    assign pair_write = {wr_en && wr_pair, wr_en && !wr_pair};
    assign pair_read = {rd_ce && rd_pair, rd_ce && !rd_pair};

    for (genvar p = 0; p < 2; p++) begin : g_pair
        for (genvar h = 0; h < 2; h++) begin : g_half
            sram_256x128 u_sram (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (pair_write[p] | pair_read[p]),
                .we      (pair_write[p]),
                .addr    (pair_write[p] ? wr_addr : rd_addr),
                .wdata   (wr_data[128 * h +: 128]),
                .rdata   (pair_rdata[p][128 * h +: 128])
            );
        end
    end

    always_ff @(posedge clk) begin
        rd_pair_d1 <= rd_pair;
        rd_pair_d2 <= rd_pair_d1;
    end

    assign rd_data = rd_pair_d2 ? pair_rdata[1] : pair_rdata[0];

endmodule
