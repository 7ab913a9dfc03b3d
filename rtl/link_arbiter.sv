// Covariance link arbiter

module link_arbiter (
    input  logic        clk,
    input  logic        rst_n,

    // partition links
    input  logic [3:0]  cov_valid,
    output logic [3:0]  cov_ready,
    input  logic [71:0] cov_data [4],
    input  logic [3:0]  cov_last,
    output logic [3:0]  whiten_valid,
    output logic [71:0] whiten_data,
    output logic [3:0]  whiten_last,

    // engine
    output logic        engine_valid,
    output logic [71:0] engine_data,
    input  logic        engine_ready,
    input  logic        engine_busy,
    input  logic        result_valid,
    input  logic [71:0] result_data,
    input  logic        result_last,

    // largest round trip, partition port to partition port
    input  logic        round_trip_clear,
    output logic [15:0] round_trip_max
);

    typedef enum logic [1:0] {
        IDLE,
        RECEIVE,
        ANSWER
    } state_t;

    state_t      state;
    logic [1:0]  owner;
    logic [1:0]  pointer;
    logic [4:0]  beats;
    logic [1:0]  next_owner;
    logic        next_found;
    logic        take;
    logic        counting;
    logic [15:0] elapsed;

    // round robin: the first requesting partition after the last one served
    always_comb begin
        next_owner = pointer;
        next_found = 1'b0;
        for (int offset = 4; offset >= 1; offset--) begin
            if (cov_valid[2'(pointer + 2'(offset))]) begin
                next_owner = 2'(pointer + 2'(offset));
                next_found = 1'b1;
            end
        end
    end

    assign take = (state == RECEIVE) && cov_valid[owner] && cov_ready[owner];

    // cov_ready is a flop. It is dropped for one cycle after beat 0 is taken,
    // because a partition that registers cov_ready still shows beat 0 in that
    // cycle. Beats 1 to 15 are then taken on consecutive edges.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            pointer <= 2'd3;
            owner <= '0;
            cov_ready <= '0;
            beats <= '0;
        end else begin
            case (state)
                IDLE: begin
                    beats <= '0;
                    if (next_found && engine_ready && !engine_busy) begin
                        owner <= next_owner;
                        pointer <= next_owner;
                        cov_ready[next_owner] <= 1'b1;
                        state <= RECEIVE;
                    end
                end
                RECEIVE: begin
                    if (take) begin
                        beats <= beats + 5'd1;
                        if ((beats == 5'd0) || (beats == 5'd15)) begin
                            cov_ready <= '0;
                        end
                        if (beats == 5'd15) begin
                            state <= ANSWER;
                        end
                    end else if (beats != 5'd0) begin
                        cov_ready[owner] <= 1'b1;
                    end
                end
                ANSWER: begin
                    if (whiten_last != 4'd0) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // one register stage each way
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            engine_valid <= 1'b0;
            whiten_valid <= '0;
            whiten_last <= '0;
        end else begin
            engine_valid <= take;
            whiten_valid <= '0;
            whiten_last <= '0;
            whiten_valid[owner] <= result_valid;
            whiten_last[owner] <= result_valid && result_last;
        end
    end

    always_ff @(posedge clk) begin
        engine_data <= cov_data[owner];
        whiten_data <= result_data;
    end

    // Count from the first beat taken at the partition port to the cycle in
    // which the last whitening beat stands at the port.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            counting <= 1'b0;
            elapsed <= '0;
            round_trip_max <= '0;
        end else begin
            if (take && (beats == 5'd0)) begin
                counting <= 1'b1;
                elapsed <= 16'd2;
            end else if (counting) begin
                elapsed <= elapsed + 16'd1;
            end
            if (counting && (whiten_last != 4'd0)) begin
                counting <= 1'b0;
            end
            if (round_trip_clear) begin
                round_trip_max <= '0;
            end else if (counting && (whiten_last != 4'd0) && (elapsed > round_trip_max)) begin
                round_trip_max <= elapsed;
            end
        end
    end

endmodule
