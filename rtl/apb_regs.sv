// Register file

module apb_regs (
    input  logic        clk,
    input  logic        rst_n,

    // accesses from the bridge
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [11:0] reg_address,
    input  logic [31:0] reg_wdata,
    input  logic [3:0]  reg_strobe,
    output logic        reg_done,
    output logic [31:0] reg_rdata,
    output logic        reg_error,
    output logic        irq_level,

    // user table accesses, served by the scheduler
    output logic        table_request,
    output logic        table_write,
    output logic [7:0]  table_index,
    output logic [31:0] table_wdata,
    input  logic        table_done,
    input  logic [31:0] table_rdata,

    // carrier configuration
    output logic [3:0]  cfg_enable,
    output logic [8:0]  cfg_cell_id [4],
    output logic [3:0]  cfg_group_hop,
    output logic [1:0]  cfg_window [4],
    output logic [16:0] deadline,

    // events and figures
    input  logic [3:0]  stat_list_fetched,
    input  logic [3:0]  stat_overflow,
    input  logic [3:0]  stat_flagged,
    input  logic [3:0]  stat_skipped,
    input  logic [3:0]  stat_busy,
    input  logic [3:0]  deadline_missed,
    input  logic        pivot_clamped,
    input  logic        frame_pulse,
    input  logic [31:0] frame_count,
    input  logic [15:0] whiten_max,
    output logic        whiten_max_clear,
    input  logic        engine_busy,
    input  logic        stream_active
);

    localparam logic [16:0] DEADLINE_RESET = 17'd79800;

    localparam logic [9:0] CARRIER0 = 10'h000;
    localparam logic [9:0] CARRIER3 = 10'h003;
    localparam logic [9:0] DEADLINE_WORD = 10'h004;
    localparam logic [9:0] IRQ_STATUS_WORD = 10'h005;
    localparam logic [9:0] IRQ_ENABLE_WORD = 10'h006;
    localparam logic [9:0] FRAME_WORD = 10'h007;
    localparam logic [9:0] WHITEN_MAX_WORD = 10'h008;
    localparam logic [9:0] STATUS_WORD = 10'h009;

    logic [9:0]  word;
    logic        table_access;
    logic        table_pending;
    logic [31:0] carrier_word [4];
    logic [21:0] irq_status;
    logic [21:0] irq_enable;
    logic [21:0] irq_events;
    logic [21:0] irq_clear;
    logic [31:0] write_mask;

    assign word = reg_address[11:2];
    assign table_access = reg_address[11:10] == 2'b01;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_mask[8 * b +: 8] = {8{reg_strobe[b]}};
        end
    end

    // user table accesses wait for the scheduler; partial writes are refused
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_request <= 1'b0;
            table_pending <= 1'b0;
        end else begin
            table_request <= 1'b0;
            if (reg_request && table_access && !(reg_write && (reg_strobe != 4'hF))) begin
                table_request <= 1'b1;
                table_pending <= 1'b1;
            end
            if (table_done) begin
                table_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reg_request) begin
            table_write <= reg_write;
            table_index <= reg_address[9:2];
            table_wdata <= reg_wdata;
        end
    end

    // register writes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int c = 0; c < 4; c++) begin
                carrier_word[c] <= '0;
            end
            deadline <= DEADLINE_RESET;
            irq_enable <= '0;
        end else if (reg_request && reg_write && !table_access) begin
            for (int c = 0; c < 4; c++) begin
                if (word == CARRIER0 + 10'(c)) begin
                    carrier_word[c] <= (carrier_word[c] & ~write_mask) | (reg_wdata & write_mask & 32'h01FF_000F);
                end
            end
            if (word == DEADLINE_WORD) begin
                deadline <= 17'(({15'd0, deadline} & ~write_mask) | (reg_wdata & write_mask));
            end
            if (word == IRQ_ENABLE_WORD) begin
                irq_enable <= 22'(({10'd0, irq_enable} & ~write_mask) | (reg_wdata & write_mask));
            end
        end
    end

    assign irq_clear = (reg_request && reg_write && !table_access && (word == IRQ_STATUS_WORD)) ?
                       22'(reg_wdata & write_mask) : 22'd0;
    assign whiten_max_clear = reg_request && reg_write && !table_access && (word == WHITEN_MAX_WORD);

    // interrupt status, an event in the cycle of its clear stays set
    assign irq_events = {frame_pulse, pivot_clamped, stat_skipped, stat_flagged, stat_overflow,
                         deadline_missed, stat_list_fetched};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq_level <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq_level <= |(irq_status & irq_enable);
        end
    end

    // carrier configuration, applied while the carrier is disabled
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable <= '0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                cfg_enable[c] <= carrier_word[c][0];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
            if (!cfg_enable[c]) begin
                cfg_group_hop[c] <= carrier_word[c][1];
                cfg_window[c] <= carrier_word[c][3:2];
                cfg_cell_id[c] <= carrier_word[c][24:16];
            end
        end
    end

    // read data and completion
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_done <= 1'b0;
            reg_error <= 1'b0;
        end else begin
            reg_done <= 1'b0;
            if (reg_request && !table_access) begin
                reg_done <= 1'b1;
                reg_error <= word > STATUS_WORD;
            end else if (reg_request && reg_write && (reg_strobe != 4'hF)) begin
                reg_done <= 1'b1;
                reg_error <= 1'b1;
            end else if (table_pending && table_done) begin
                reg_done <= 1'b1;
                reg_error <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reg_request && !table_access) begin
            reg_rdata <= '0;
            case (word)
                CARRIER0, CARRIER0 + 10'd1, CARRIER0 + 10'd2, CARRIER3: reg_rdata <= carrier_word[word[1:0]];
                DEADLINE_WORD: reg_rdata <= {15'd0, deadline};
                IRQ_STATUS_WORD: reg_rdata <= {10'd0, irq_status};
                IRQ_ENABLE_WORD: reg_rdata <= {10'd0, irq_enable};
                FRAME_WORD: reg_rdata <= frame_count;
                WHITEN_MAX_WORD: reg_rdata <= {16'd0, whiten_max};
                STATUS_WORD: reg_rdata <= {26'd0, stream_active, engine_busy, stat_busy};
                default: reg_rdata <= '0;
            endcase
        end else if (table_pending && table_done) begin
            reg_rdata <= table_write ? 32'd0 : table_rdata;
        end
    end

endmodule
