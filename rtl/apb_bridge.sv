// APB slave and clock-domain bridge

module apb_bridge (
    // APB side
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        clk_reset_seen,
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq,

    // clk side
    input  logic        clk,
    input  logic        rst_n,
    output logic        reg_request,
    output logic        reg_write,
    output logic [11:0] reg_address,
    output logic [31:0] reg_wdata,
    output logic [3:0]  reg_strobe,
    input  logic        reg_done,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error,
    input  logic        irq_level
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT_FREE,
        WAIT_ACK
    } apb_state_t;

    apb_state_t  state;
    logic        request;
    logic        acknowledge;
    logic        acknowledge_pclk;
    logic        request_clk;
    logic        irq_pclk;

    // held access, stable while the request is high
    logic        held_write;
    logic [11:0] held_address;
    logic [31:0] held_wdata;
    logic [3:0]  held_strobe;

    // answer from the clk side, stable while the acknowledge is high
    logic [31:0] answer_rdata;
    logic        answer_error;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_pclk)
    );

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_irq_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (irq_level),
        .q     (irq_pclk)
    );

    // APB slave. An access starts in its setup phase, or in its access phase
    // when the slave left reset after the setup phase. The cycle with pready
    // high ends an access, so no new one starts in it.
    logic start;

    assign start = (state == IDLE) && psel && !pready;

    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            irq <= 1'b0;
        end else begin
            irq <= irq_pclk;
            pready <= 1'b0;
            pslverr <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        if (clk_reset_seen) begin
                            pready <= 1'b1;
                            pslverr <= 1'b1;
                        end else if (acknowledge_pclk) begin
                            state <= WAIT_FREE;
                        end else begin
                            request <= 1'b1;
                            state <= WAIT_ACK;
                        end
                    end
                end
                WAIT_FREE: begin
                    if (clk_reset_seen) begin
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                        state <= IDLE;
                    end else if (!acknowledge_pclk) begin
                        request <= 1'b1;
                        state <= WAIT_ACK;
                    end
                end
                WAIT_ACK: begin
                    if (clk_reset_seen) begin
                        request <= 1'b0;
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                        state <= IDLE;
                    end else if (acknowledge_pclk) begin
                        request <= 1'b0;
                        pready <= 1'b1;
                        pslverr <= answer_error;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read data of an access that ends with an error is zero
    always_ff @(posedge pclk) begin
        if (start) begin
            held_write <= pwrite;
            held_address <= paddr;
            held_wdata <= pwdata;
            held_strobe <= pstrb;
        end
        if ((state == WAIT_ACK) && acknowledge_pclk && !clk_reset_seen) begin
            prdata <= answer_error ? 32'd0 : answer_rdata;
        end else if (clk_reset_seen) begin
            prdata <= '0;
        end
    end

    // clk side of the handshake
    logic armed;
    logic busy;
    logic withdrawn;

    // Keep the request synchronizer out of the clk reset. Cleared, it would
    // read low in the first cycle after a reset and arm the bridge for a
    // request that was raised before the reset and is still pending.
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_clk)
    );

    // A request is taken only after the clk side has seen the request low
    // since its own reset. One already high is answered with an error and
    // not performed, because it may have been issued before the reset.
    // A request withdrawn by an APB reset while it is performed gets no
    // acknowledge, so that the next request cannot take its answer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
            busy <= 1'b0;
            withdrawn <= 1'b0;
            acknowledge <= 1'b0;
            reg_request <= 1'b0;
            answer_error <= 1'b0;
        end else begin
            reg_request <= 1'b0;
            if (!request_clk) begin
                armed <= 1'b1;
                acknowledge <= 1'b0;
            end else if (!acknowledge && !busy) begin
                if (armed) begin
                    reg_request <= 1'b1;
                    busy <= 1'b1;
                end else begin
                    answer_error <= 1'b1;
                    acknowledge <= 1'b1;
                end
            end
            if (busy && !request_clk) begin
                withdrawn <= 1'b1;
            end
            if (busy && reg_done) begin
                busy <= 1'b0;
                withdrawn <= 1'b0;
                answer_error <= reg_error;
                acknowledge <= request_clk && !withdrawn;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (busy && reg_done) begin
            answer_rdata <= reg_rdata;
        end
    end

    assign reg_write = held_write;
    assign reg_address = held_address;
    assign reg_wdata = held_wdata;
    assign reg_strobe = held_strobe;

endmodule
