// User table and list fetches

module user_sched (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // register accesses to the table
    input  logic        table_request,
    input  logic        table_write,
    input  logic [7:0]  table_index,
    input  logic [31:0] table_wdata,
    output logic        table_done,
    output logic [31:0] table_rdata,

    // list requests and list beats, one carrier at a time
    input  logic [3:0]  user_req,
    output logic [3:0]  user_valid,
    output logic [31:0] user_data,
    output logic [3:0]  user_last
);

    localparam logic [5:0] MAX_USERS = 6'd36;

    typedef enum logic [2:0] {
        IDLE,
        TABLE_ACCESS,
        COUNT,
        HEADER,
        SEND
    } state_t;

    state_t      state;
    logic [3:0]  pending;
    logic        table_pending;
    logic [1:0]  carrier;
    logic [1:0]  pointer;
    logic [6:0]  issue;
    logic [6:0]  valid_count;
    logic [5:0]  sent;
    logic [5:0]  list_count;
    logic [1:0]  read_valid;
    logic [5:0]  read_user [2];
    logic        memory_ce;
    logic        memory_we;
    logic [7:0]  memory_address;
    logic [31:0] memory_rdata;
    logic [1:0]  next_carrier;
    logic        next_found;

    sram_256x32 u_table (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (memory_ce),
        .we      (memory_we),
        .addr    (memory_address),
        .wdata   (table_wdata),
        .rdata   (memory_rdata)
    );

    // round robin: the first pending carrier after the last one served
    always_comb begin
        next_carrier = pointer;
        next_found = 1'b0;
        for (int offset = 4; offset >= 1; offset--) begin
            if (pending[2'(pointer + 2'(offset))]) begin
                next_carrier = 2'(pointer + 2'(offset));
                next_found = 1'b1;
            end
        end
    end

    // table port
    always_comb begin
        memory_ce = 1'b0;
        memory_we = 1'b0;
        memory_address = {carrier, issue[5:0]};
        if ((state == IDLE) && table_pending) begin
            memory_ce = 1'b1;
            memory_we = table_write;
            memory_address = table_index;
        end else if (((state == COUNT) || (state == SEND)) && !issue[6]) begin
            memory_ce = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            pending <= '0;
            table_pending <= 1'b0;
            table_done <= 1'b0;
            pointer <= 2'd3;
            read_valid <= '0;
            user_valid <= '0;
            user_last <= '0;
        end else begin
            table_done <= 1'b0;
            user_valid <= '0;
            user_last <= '0;
            pending <= pending | user_req;
            if (table_request) begin
                table_pending <= 1'b1;
            end
            read_valid <= {read_valid[0], memory_ce && !memory_we && (state != IDLE)};

            case (state)
                // a register access goes first, a list fetch is never interrupted
                IDLE: begin
                    issue <= '0;
                    valid_count <= '0;
                    sent <= '0;
                    if (table_pending) begin
                        table_pending <= 1'b0;
                        state <= TABLE_ACCESS;
                    end else if (next_found) begin
                        carrier <= next_carrier;
                        pointer <= next_carrier;
                        pending[next_carrier] <= user_req[next_carrier];
                        state <= COUNT;
                    end
                end
                TABLE_ACCESS: begin
                    issue <= issue + 7'd1;
                    if (table_write || (issue == 7'd1)) begin
                        table_done <= 1'b1;
                        state <= IDLE;
                    end
                end

                // first pass: count the valid entries
                COUNT: begin
                    if (!issue[6]) begin
                        issue <= issue + 7'd1;
                    end
                    if (read_valid[1] && memory_rdata[0]) begin
                        valid_count <= valid_count + 7'd1;
                    end
                    if (issue[6] && (read_valid == 2'b00)) begin
                        state <= HEADER;
                    end
                end

                // header beat, then a second pass that sends the entries
                HEADER: begin
                    user_valid[carrier] <= 1'b1;
                    user_data <= {25'd0, valid_count > 7'(MAX_USERS), list_count};
                    user_last[carrier] <= valid_count == 7'd0;
                    issue <= '0;
                    if (valid_count == 7'd0) begin
                        state <= IDLE;
                    end else begin
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (!issue[6]) begin
                        issue <= issue + 7'd1;
                    end
                    if (read_valid[1] && memory_rdata[0] && (sent != list_count)) begin
                        user_valid[carrier] <= 1'b1;
                        user_data <= {5'd0, memory_rdata[20:19], read_user[1], memory_rdata[18:0]};
                        user_last[carrier] <= (sent + 6'd1) == list_count;
                        sent <= sent + 6'd1;
                    end
                    if (issue[6] && (read_valid == 2'b00)) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign list_count = (valid_count > 7'(MAX_USERS)) ? MAX_USERS : valid_count[5:0];

    always_ff @(posedge clk) begin
        read_user[0] <= issue[5:0];
        read_user[1] <= read_user[0];
        if ((state == TABLE_ACCESS) && !table_write && (issue == 7'd1)) begin
            table_rdata <= memory_rdata;
        end
    end

endmodule
