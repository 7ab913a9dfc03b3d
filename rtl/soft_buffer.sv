// Soft-symbol buffers and east-edge stream

module soft_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // result ports
    input  logic [3:0]  result_valid,
    output logic [3:0]  result_ready,
    input  logic [63:0] result_data [4],

    // slot events
    input  logic [3:0]  cfg_enable,
    input  logic [3:0]  stat_slot_end,
    input  logic [4:0]  stat_slot [4],
    input  logic [3:0]  stat_done,
    input  logic [4:0]  stat_done_slot [4],
    input  logic [3:0]  stat_dropped,

    // deadline timers, {role, parity}
    output logic [3:0]  timer_start,
    output logic [3:0]  timer_stop,
    input  logic [3:0]  timer_expired,
    input  logic [3:0]  timer_near,

    // east edge
    output logic        soft_valid,
    output logic        soft_last,
    output logic [63:0] soft_data,

    output logic [3:0]  deadline_missed,
    output logic        stream_active
);

    // slot state of each parity
    logic [1:0]  open;
    logic [1:0]  streaming;
    logic [4:0]  slot_ns [2];
    logic [3:0]  done [2];
    logic [1:0]  closed_valid;
    logic [4:0]  closed_ns [2];
    logic [1:0]  late_window;
    logic [1:0]  pending;
    logic [4:0]  pending_ns [2];
    logic [3:0]  pending_done [2];
    logic [1:0]  expired;
    logic [1:0]  pending_expired;

    // Each parity has two timers, and its swapped bit selects the one that
    // counts the open slot. The other counts the remembered slot or the late
    // window after a stream. They change roles when a remembered slot opens,
    // so that its count runs on.
    logic [1:0]  swapped;

    // written flags, one a record address and parity
    logic [255:0] written [2];

    // Processings owed. Each carrier's slot ends are kept in order, oldest
    // first, until its stat_done or stat_dropped for them. Each holds its slot
    // number and what the slot end was answered with: the slot open on its
    // parity, the slot remembered there, or nothing (a late slot end, or a slot
    // whose stream has started). A partition has at most four slot ends
    // outstanding, and its records and done pulses come in the order of its
    // slot ends, so each record and done pulse belongs to the oldest entry of
    // its slot number. A disable drops the newest slot ends, so a drop report
    // takes the newest entry of its slot number. When a fifth entry comes, the
    // oldest is forgotten.
    localparam logic [1:0] OWED_NONE = 2'd0;
    localparam logic [1:0] OWED_OPEN = 2'd1;
    localparam logic [1:0] OWED_REMEMBERED = 2'd2;

    logic [3:0]  owed_valid [4];
    logic [4:0]  owed_ns [16];
    logic [1:0]  owed_state [16];

    // Record classification. A record is written while the slot that its
    // processing answers is open on its parity, and waits at its port while
    // that slot is remembered there. Any other record is taken and dropped.
    logic [3:0]  accept;
    logic [3:0]  discard;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            logic       parity;
            logic [4:0] ns;
            logic [1:0] state;
            logic       hold;
            ns = result_data[p][56:52];
            parity = ns[0];
            state = OWED_NONE;
            for (int i = 3; i >= 0; i--) begin
                if (owed_valid[p][i] && (owed_ns[4 * p + i] == ns)) begin
                    state = owed_state[4 * p + i];
                end
            end
            accept[p] = (state == OWED_OPEN) && open[parity] && (slot_ns[parity] == ns);
            hold = (state == OWED_REMEMBERED) && pending[parity] && (pending_ns[parity] == ns);
            discard[p] = !accept[p] && !hold;
        end
    end

    // Result ports: one record a cycle, round robin. A port is never ready in
    // two cycles running, so a partition that registers result_ready learns
    // of each transfer before it has to present the next record.
    logic [1:0]  pointer;
    logic [1:0]  chosen;
    logic        chosen_found;
    logic [3:0]  take;

    always_comb begin
        chosen = pointer;
        chosen_found = 1'b0;
        for (int offset = 4; offset >= 1; offset--) begin
            if (result_valid[2'(pointer + 2'(offset))] && !result_ready[2'(pointer + 2'(offset))] &&
                (accept[2'(pointer + 2'(offset))] || discard[2'(pointer + 2'(offset))])) begin
                chosen = 2'(pointer + 2'(offset));
                chosen_found = 1'b1;
            end
        end
    end

    assign take = result_valid & result_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_ready <= '0;
            pointer <= 2'd3;
        end else begin
            result_ready <= '0;
            if (chosen_found) begin
                result_ready[chosen] <= 1'b1;
                pointer <= chosen;
            end
        end
    end

    // write stage
    logic        write_valid;
    logic        write_parity;
    logic [7:0]  write_address;
    logic [63:0] write_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= 1'b0;
            for (int p = 0; p < 4; p++) begin
                if (take[p] && accept[p]) begin
                    write_valid <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (take[p]) begin
                write_parity <= result_data[p][52];
                write_address <= {2'(p), result_data[p][49:44]};
                write_data <= result_data[p];
            end
        end
    end

    // A record granted in the last cycle keeps its parity from starting a
    // stream while it can be taken. The grant is registered, so the partition
    // ports stay off the path into the slot state.
    logic [1:0] taking;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taking <= '0;
        end else begin
            taking <= '0;
            if (chosen_found && accept[chosen]) begin
                taking[result_data[chosen][52]] <= 1'b1;
            end
        end
    end

    // stream selection
    logic       stream_parity;
    logic       start_stream;
    logic       start_parity;
    logic [1:0] ready_to_stream;
    logic       stream_any;
    logic       stream_issue;

    always_comb begin
        for (int parity = 0; parity < 2; parity++) begin
            ready_to_stream[parity] = open[parity] &&
                                      (((done[parity] | ~cfg_enable) == 4'hF) || expired[parity]) &&
                                      !(write_valid && (write_parity == 1'(parity))) &&
                                      !taking[parity];
        end
        start_stream = (streaming == 2'b00) && (ready_to_stream != 2'b00);
        start_parity = !ready_to_stream[0];
    end

    // Lowest written address of each parity. The lowest set bit is isolated
    // with an add instead of a priority chain, to keep the loop through the
    // clear inside one cycle. Both parities are searched so that the stream's
    // parity selects only the results.
    logic [255:0] lowest_bit [2];
    logic [255:0] remaining_bits [2];
    logic [7:0]   lowest_address [2];
    logic [1:0]   written_any;

    always_comb begin
        for (int parity = 0; parity < 2; parity++) begin
            written_any[parity] = |written[parity];
            lowest_bit[parity] = written[parity] & (~written[parity] + 256'd1);
            remaining_bits[parity] = written[parity] & (written[parity] - 256'd1);
            lowest_address[parity] = '0;
            for (int address = 0; address < 256; address++) begin
                if (lowest_bit[parity][address]) begin
                    lowest_address[parity] = lowest_address[parity] | 8'(address);
                end
            end
        end
        stream_any = written_any[stream_parity];
    end

    assign stream_issue = streaming[stream_parity] && stream_any;

    // parity state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open <= '0;
            streaming <= '0;
            closed_valid <= '0;
            late_window <= '0;
            pending <= '0;
            expired <= '0;
            pending_expired <= '0;
            swapped <= '0;
            stream_parity <= 1'b0;
            timer_start <= '0;
            timer_stop <= '0;
            deadline_missed <= '0;
            for (int c = 0; c < 4; c++) begin
                owed_valid[c] <= '0;
            end
            for (int parity = 0; parity < 2; parity++) begin
                done[parity] <= '0;
                pending_done[parity] <= '0;
                written[parity] <= '0;
            end
        end else begin
            logic [1:0] open_next;
            logic [4:0] slot_next [2];
            logic [3:0] done_next [2];
            logic [1:0] pending_next;
            logic [4:0] pending_ns_next [2];
            logic [3:0] pending_done_next [2];
            logic [1:0] start_next;
            logic [1:0] pending_start;
            logic [1:0] opened;
            logic [1:0] swapped_next;
            logic [3:0] timer_start_next;
            logic [3:0] timer_stop_next;
            logic [3:0] missed_next;
            logic [1:0] open_expiry;
            logic [1:0] other_expiry;
            logic [1:0] forced;
            logic [1:0] verdict [4];
            logic [3:0] done_found;
            logic [1:0] done_index [4];

            open_next = open;
            pending_next = pending;
            start_next = '0;
            pending_start = '0;
            opened = '0;
            swapped_next = swapped;
            timer_start_next = '0;
            timer_stop_next = '0;
            missed_next = '0;
            for (int parity = 0; parity < 2; parity++) begin
                slot_next[parity] = slot_ns[parity];
                done_next[parity] = done[parity];
                pending_ns_next[parity] = pending_ns[parity];
                pending_done_next[parity] = pending_done[parity];
                open_expiry[parity] = timer_expired[{swapped[parity], 1'(parity)}] &&
                                      !timer_start[{swapped[parity], 1'(parity)}];
                other_expiry[parity] = timer_expired[{!swapped[parity], 1'(parity)}] &&
                                       !timer_start[{!swapped[parity], 1'(parity)}];
                // A remembered slot whose count is near its end takes the
                // parity: the open slot's count expires at once.
                forced[parity] = pending[parity] && open[parity] &&
                                 timer_near[{!swapped[parity], 1'(parity)}] &&
                                 !timer_start[{!swapped[parity], 1'(parity)}];
            end

            // start a stream, report the carriers that missed the deadline
            if (start_stream) begin
                open_next[start_parity] = 1'b0;
                streaming[start_parity] <= 1'b1;
                stream_parity <= start_parity;
                timer_stop_next[{swapped[start_parity], start_parity}] = 1'b1;
                expired[start_parity] <= 1'b0;
                if (expired[start_parity]) begin
                    missed_next = cfg_enable & ~done[start_parity];
                end
            end

            // End of a stream. The streamed slot's timer measures the late window,
            // and a remembered slot opens with its count running on.
            if ((streaming != 2'b00) && !stream_any) begin
                streaming[stream_parity] <= 1'b0;
                closed_valid[stream_parity] <= 1'b1;
                closed_ns[stream_parity] <= slot_ns[stream_parity];
                late_window[stream_parity] <= 1'b1;
                timer_start_next[{swapped[stream_parity], stream_parity}] = 1'b1;
                if (pending[stream_parity]) begin
                    open_next[stream_parity] = 1'b1;
                    slot_next[stream_parity] = pending_ns[stream_parity];
                    done_next[stream_parity] = pending_done[stream_parity];
                    pending_next[stream_parity] = 1'b0;
                    opened[stream_parity] = 1'b1;
                    swapped_next[stream_parity] = !swapped[stream_parity];
                end
            end

            // Slot ends. A carrier ending the open slot restarts its count, so that
            // the deadline runs from the slot's last end seen. An end for the slot
            // that the parity streams or has streamed is late: the carrier alone is
            // reported, and the parity stays shut for that slot.
            for (int c = 0; c < 4; c++) begin
                verdict[c] = OWED_NONE;
                if (stat_slot_end[c]) begin
                    logic parity;
                    logic sending;
                    logic ending;
                    logic busy;
                    logic shut;
                    parity = stat_slot[c][0];
                    sending = streaming[parity] || (start_stream && (start_parity == parity));
                    ending = streaming[parity] && !stream_any;
                    busy = open_next[parity] || start_next[parity] || (sending && !ending);
                    shut = sending && (slot_ns[parity] == stat_slot[c]);
                    if (shut) begin
                        missed_next[c] = 1'b1;
                    end else if ((open_next[parity] || start_next[parity]) && (slot_next[parity] == stat_slot[c])) begin
                        start_next[parity] = 1'b1;
                        verdict[c] = OWED_OPEN;
                    end else if (closed_valid[parity] && (closed_ns[parity] == stat_slot[c]) &&
                                 (late_window[parity] || busy)) begin
                        missed_next[c] = 1'b1;
                    end else if (!busy) begin
                        open_next[parity] = 1'b1;
                        slot_next[parity] = stat_slot[c];
                        done_next[parity] = '0;
                        start_next[parity] = 1'b1;
                        verdict[c] = OWED_OPEN;
                    end else begin
                        if (!pending_next[parity] || (pending_ns_next[parity] != stat_slot[c])) begin
                            pending_done_next[parity] = '0;
                        end
                        pending_next[parity] = 1'b1;
                        pending_ns_next[parity] = stat_slot[c];
                        pending_start[parity] = 1'b1;
                        verdict[c] = OWED_REMEMBERED;
                    end
                end
            end

            // Carriers done. A done pulse belongs to the oldest entry of its slot
            // number, and counts only while the slot that the entry's slot end
            // was answered with is open or remembered. A dropped slot end leaves
            // its entry and counts nothing.
            for (int c = 0; c < 4; c++) begin
                done_found[c] = 1'b0;
                done_index[c] = '0;
                for (int i = 0; i < 4; i++) begin
                    if (stat_dropped[c] && owed_valid[c][i] && (owed_ns[4 * c + i] == stat_done_slot[c])) begin
                        done_found[c] = 1'b1;
                        done_index[c] = 2'(i);
                    end
                end
                if (stat_done[c]) begin
                    logic       parity;
                    logic [1:0] state;
                    parity = stat_done_slot[c][0];
                    state = OWED_NONE;
                    for (int i = 3; i >= 0; i--) begin
                        if (owed_valid[c][i] && (owed_ns[4 * c + i] == stat_done_slot[c])) begin
                            state = owed_state[4 * c + i];
                            done_found[c] = 1'b1;
                            done_index[c] = 2'(i);
                        end
                    end
                    if ((state == OWED_REMEMBERED) && opened[parity]) begin
                        state = OWED_OPEN;
                    end
                    if ((state == OWED_OPEN) && open_next[parity] && (slot_next[parity] == stat_done_slot[c])) begin
                        done_next[parity][c] = 1'b1;
                    end else if ((state == OWED_REMEMBERED) && pending_next[parity] &&
                                 (pending_ns_next[parity] == stat_done_slot[c])) begin
                        pending_done_next[parity][c] = 1'b1;
                    end
                end
            end

            // Entries: a stream's start leaves its slot's entries with nothing,
            // and a remembered slot's entries follow it when it opens. Then the
            // done pulse's entry leaves, and the slot end's enters.
            for (int c = 0; c < 4; c++) begin
                logic [3:0] valid_next;
                logic [4:0] ns_next [4];
                logic [1:0] state_next [4];
                logic       entry_parity;
                logic [1:0] position;
                for (int i = 0; i < 4; i++) begin
                    valid_next[i] = owed_valid[c][i];
                    ns_next[i] = owed_ns[4 * c + i];
                    state_next[i] = owed_state[4 * c + i];
                    entry_parity = ns_next[i][0];
                    if ((state_next[i] == OWED_OPEN) && start_stream && (start_parity == entry_parity)) begin
                        state_next[i] = OWED_NONE;
                    end
                    if ((state_next[i] == OWED_REMEMBERED) && opened[entry_parity]) begin
                        state_next[i] = OWED_OPEN;
                    end
                end
                if (done_found[c]) begin
                    for (int i = 0; i < 3; i++) begin
                        if (i >= int'(done_index[c])) begin
                            ns_next[i] = ns_next[i + 1];
                            state_next[i] = state_next[i + 1];
                        end
                    end
                    valid_next = {1'b0, valid_next[3:1]};
                end
                if (stat_slot_end[c]) begin
                    if (valid_next[3]) begin
                        for (int i = 0; i < 3; i++) begin
                            ns_next[i] = ns_next[i + 1];
                            state_next[i] = state_next[i + 1];
                        end
                        valid_next = 4'b0111;
                    end
                    position = 2'd3;
                    for (int i = 3; i >= 0; i--) begin
                        if (!valid_next[i]) begin
                            position = 2'(i);
                        end
                    end
                    for (int i = 0; i < 4; i++) begin
                        if (i == int'(position)) begin
                            ns_next[i] = stat_slot[c];
                            state_next[i] = verdict[c];
                        end
                    end
                    valid_next = {valid_next[2:0], 1'b1};
                end
                owed_valid[c] <= valid_next;
                for (int i = 0; i < 4; i++) begin
                    owed_ns[4 * c + i] <= ns_next[i];
                    owed_state[4 * c + i] <= state_next[i];
                end
            end

            // restart the open and remembered slots' counts
            for (int parity = 0; parity < 2; parity++) begin
                if (start_next[parity]) begin
                    timer_start_next[{swapped_next[parity], 1'(parity)}] = 1'b1;
                end
                if (pending_start[parity]) begin
                    timer_start_next[{!swapped_next[parity], 1'(parity)}] = 1'b1;
                end
            end

            open <= open_next;
            pending <= pending_next;
            swapped <= swapped_next;
            timer_start <= timer_start_next;
            timer_stop <= timer_stop_next;
            deadline_missed <= missed_next;

            // An expiry that meets a restart of the same timer is stale and is
            // ignored. A remembered slot near its deadline expires the open slot. Once a stream has ended, the open slot's timer measures the
            // window in which a slot end for the streamed slot still counts as late.
            // A remembered slot whose count has run out opens expired.
            for (int parity = 0; parity < 2; parity++) begin
                slot_ns[parity] <= slot_next[parity];
                done[parity] <= done_next[parity];
                pending_ns[parity] <= pending_ns_next[parity];
                pending_done[parity] <= pending_done_next[parity];
                if (open_expiry[parity]) begin
                    if (open[parity]) begin
                        expired[parity] <= 1'b1;
                    end else if (!streaming[parity]) begin
                        late_window[parity] <= 1'b0;
                    end
                end
                if (other_expiry[parity] && pending[parity]) begin
                    pending_expired[parity] <= 1'b1;
                end
                if (opened[parity]) begin
                    expired[parity] <= pending_expired[parity] || (other_expiry[parity] && pending[parity]);
                    pending_expired[parity] <= 1'b0;
                end
                if (pending_start[parity]) begin
                    pending_expired[parity] <= 1'b0;
                end
                if (start_next[parity]) begin
                    expired[parity] <= 1'b0;
                end
                if (forced[parity]) begin
                    expired[parity] <= 1'b1;
                end
            end

            // written flags: set by a record, cleared as the stream reads it
            for (int parity = 0; parity < 2; parity++) begin
                if (write_valid && (write_parity == 1'(parity))) begin
                    written[parity][write_address] <= 1'b1;
                end
                if (stream_issue && (stream_parity == 1'(parity))) begin
                    written[parity] <= remaining_bits[parity];
                end
            end
        end
    end

    // two buffers, written by record and read by the stream
    logic [63:0] buffer_rdata [2];

    for (genvar parity = 0; parity < 2; parity++) begin : g_buffer
        logic       write_here;
        logic       read_here;
        logic [7:0] address;

        assign write_here = write_valid && (write_parity == 1'(parity));
        assign read_here = stream_issue && (stream_parity == 1'(parity));
        assign address = write_here ? write_address : lowest_address[parity];

        sram_256x64 u_buffer (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (write_here || read_here),
            .we      (write_here),
            .addr    (address),
            .wdata   (write_data),
            .rdata   (buffer_rdata[parity])
        );
    end

    // Output stage, three cycles behind the read. A record is the last when
    // no read follows it in the next cycle, because reads are back to back.
    logic [1:0]  read_valid;
    logic        read_last;
    logic [1:0]  read_parity;
    logic        soft_valid_n;
    logic        soft_last_n;
    logic [63:0] soft_data_n;

    // Hold the east-edge outputs inverted. The library's flops have an
    // inverting output only, which then drives each port with no gate after it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= '0;
            read_last <= 1'b0;
            soft_valid_n <= 1'b1;
            soft_last_n <= 1'b1;
        end else begin
            read_valid <= {read_valid[0], stream_issue};
            read_last <= read_valid[0] && !stream_issue;
            soft_valid_n <= !read_valid[1];
            soft_last_n <= !read_last;
        end
    end

    always_ff @(posedge clk) begin
        read_parity <= {read_parity[0], stream_parity};
        soft_data_n <= ~buffer_rdata[read_parity[1]];
    end

    assign soft_valid = !soft_valid_n;
    assign soft_last = !soft_last_n;
    assign soft_data = ~soft_data_n;

    assign stream_active = streaming != 2'b00;

endmodule
