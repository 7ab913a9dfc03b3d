// Slot sequencing

module carrier_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       enable,

    // slots from ingest
    input  logic       slot_end,
    input  logic [4:0] slot_end_ns,
    input  logic       slot_end_pair,
    input  logic [4:0] pair_ns0,
    input  logic [1:0] pair_nprb0,
    input  logic [4:0] pair_ns1,
    input  logic [1:0] pair_nprb1,

    // user list
    output logic       list_request,
    input  logic       list_end,
    input  logic [5:0] list_count,

    // transform and covariance
    output logic       xform_start,
    output logic       xform_start_pair,
    output logic [5:0] xform_count,
    input  logic       xform_done,
    input  logic       prb_done,
    input  logic [1:0] prb_done_index,
    input  logic [1:0] whiten_prb,
    input  logic       whiten_stored,

    // lanes
    output logic       lanes_start,
    output logic [4:0] lanes_ns,
    output logic [5:0] lanes_count,
    output logic [1:0] lanes_nprb,
    output logic [2:0] lanes_prb_ready,
    input  logic       lanes_busy,
    input  logic       lanes_reads_done,
    input  logic       lanes_done,
    input  logic [4:0] lanes_done_ns,

    output logic       done,
    output logic       dropped,
    output logic [4:0] done_ns,
    output logic [1:0] drop_release,
    output logic       busy
);

    typedef enum logic [1:0] {
        FRONT_IDLE,
        FRONT_LIST,
        FRONT_TRANSFORM,
        FRONT_EMPTY
    } state_t;

    state_t state;

    // Ended slots wait here. Two can be waiting: a third would need the
    // pair of the first, which ingest keeps closed until its transform ran.
    logic [5:0] queue [2];
    logic [1:0] queue_count;
    logic       queue_write;
    logic       queue_read;
    logic       push;
    logic       pop;
    logic       lanes_reading;

    assign push = slot_end && queue_count != 2'd2;
    assign pop = state == FRONT_IDLE && queue_count != 2'd0 && !lanes_reading;

    always_ff @(posedge clk) begin
        if (!rst_n || !enable) begin
            queue_count <= '0;
            queue_write <= 1'b0;
            queue_read <= 1'b0;
        end else begin
            if (push) begin
                queue_write <= !queue_write;
            end
            if (pop) begin
                queue_read <= !queue_read;
            end
            if (push && !pop) begin
                queue_count <= queue_count + 2'd1;
            end else if (pop && !push) begin
                queue_count <= queue_count - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue[queue_write] <= {slot_end_pair, slot_end_ns};
        end
    end

    // Slots dropped by a disable: the queued ones but one that pops in the
    // same cycle, and a slot end that comes while the carrier is disabled (its
    // last element can be written as the disable arrives). Each frees its pair
    // at once and is reported as dropped. They hold different pairs, so one
    // report waits for each pair, with the pair's slot number from ingest. A
    // report leaves within four cycles of the release, and ingest takes a new
    // slot into the pair only after its sequence generator has run, which is
    // longer.
    logic [1:0] drop_pending;
    logic       drop_send;
    logic       drop_pair;
    logic       empty_done;
    logic       done_waiting;

    assign drop_send = drop_pending != 2'b00 && !lanes_done && !empty_done && !done_waiting;
    assign drop_pair = !drop_pending[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_release <= '0;
            drop_pending <= '0;
            dropped <= 1'b0;
        end else begin
            drop_release <= '0;
            dropped <= drop_send;
            if (drop_send) begin
                drop_pending[drop_pair] <= 1'b0;
            end
            if (!enable && queue_count != 2'd0 && !pop) begin
                drop_release[queue[queue_read][5]] <= 1'b1;
                drop_pending[queue[queue_read][5]] <= 1'b1;
            end
            if (!enable && queue_count == 2'd2) begin
                drop_release[queue[!queue_read][5]] <= 1'b1;
                drop_pending[queue[!queue_read][5]] <= 1'b1;
            end
            if (!enable && slot_end) begin
                drop_release[slot_end_pair] <= 1'b1;
                drop_pending[slot_end_pair] <= 1'b1;
            end
        end
    end

    // run the list, transform and covariances of one slot
    logic [4:0] slot_ns;
    logic       slot_pair;
    logic [1:0] slot_nprb;
    logic [5:0] slot_count;
    logic       transform_seen;
    logic       lanes_started;

    always_ff @(posedge clk) begin
        if (pop) begin
            slot_ns <= queue[queue_read][4:0];
            slot_pair <= queue[queue_read][5];
            slot_nprb <= queue[queue_read][5] ? pair_nprb1 : pair_nprb0;
        end
        if (state == FRONT_LIST && list_end) begin
            slot_count <= list_count;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= FRONT_IDLE;
            transform_seen <= 1'b0;
            lanes_started <= 1'b0;
            lanes_reading <= 1'b0;
            list_request <= 1'b0;
            xform_start <= 1'b0;
            lanes_start <= 1'b0;
            empty_done <= 1'b0;
        end else begin
            list_request <= pop;
            xform_start <= 1'b0;
            lanes_start <= 1'b0;
            empty_done <= 1'b0;
            if (lanes_reads_done) begin
                lanes_reading <= 1'b0;
            end
            case (state)
                FRONT_IDLE: begin
                    if (pop) begin
                        state <= FRONT_LIST;
                    end
                end
                FRONT_LIST: begin
                    if (list_end) begin
                        xform_start <= 1'b1;
                        transform_seen <= 1'b0;
                        lanes_started <= 1'b0;
                        if (list_count == 6'd0) begin
                            empty_done <= 1'b1;
                            state <= FRONT_EMPTY;
                        end else begin
                            state <= FRONT_TRANSFORM;
                        end
                    end
                end
                // The lanes start as soon as the previous slot has left them,
                // and then wait for each PRB. The front end is free again once
                // the transform is done and the lanes have the slot.
                FRONT_TRANSFORM: begin
                    if (xform_done) begin
                        transform_seen <= 1'b1;
                    end
                    if (!lanes_started && !lanes_busy) begin
                        lanes_start <= 1'b1;
                        lanes_started <= 1'b1;
                        lanes_reading <= 1'b1;
                    end
                    if ((transform_seen || xform_done) && (lanes_started || !lanes_busy)) begin
                        state <= FRONT_IDLE;
                    end
                end
                default: begin
                    if (xform_done) begin
                        state <= FRONT_IDLE;
                    end
                end
            endcase
        end
    end

    // A PRB is ready for the lanes once the transform has written every word
    // of its users and its whitening matrix is stored.
    logic [2:0] prb_written;
    logic [2:0] prb_whitened;

    always_ff @(posedge clk) begin
        if (!rst_n || pop) begin
            prb_written <= '0;
            prb_whitened <= '0;
        end else begin
            if (prb_done && prb_done_index != 2'd3) begin
                prb_written[prb_done_index] <= 1'b1;
            end
            if (whiten_stored && whiten_prb != 2'd3) begin
                prb_whitened[whiten_prb] <= 1'b1;
            end
        end
    end

    assign lanes_prb_ready = prb_written & prb_whitened;

    assign xform_start_pair = slot_pair;
    assign xform_count = slot_count;
    assign lanes_ns = slot_ns;
    assign lanes_count = slot_count;
    assign lanes_nprb = slot_nprb;

    // Pass on the done pulses. An empty list that meets a finished slot waits
    // one cycle, and drop reports wait for both.
    logic [4:0] done_waiting_ns;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            done_waiting <= 1'b0;
        end else begin
            done <= lanes_done || empty_done || done_waiting;
            done_waiting <= lanes_done && (empty_done || done_waiting);
        end
    end

    always_ff @(posedge clk) begin
        if (lanes_done) begin
            done_ns <= lanes_done_ns;
        end else if (done_waiting) begin
            done_ns <= done_waiting_ns;
        end else if (drop_send) begin
            done_ns <= drop_pair ? pair_ns1 : pair_ns0;
        end else begin
            done_ns <= slot_ns;
        end
        if (empty_done) begin
            done_waiting_ns <= slot_ns;
        end
    end

    assign busy = queue_count != 2'd0 || state != FRONT_IDLE || lanes_busy || lanes_reading || done_waiting ||
                  drop_pending != 2'b00;

endmodule
