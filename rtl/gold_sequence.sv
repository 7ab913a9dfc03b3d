// Slot sequence generator

module gold_sequence (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [4:0]  ns,
    input  logic [8:0]  cell_id,
    input  logic        group_hop,
    output logic        busy,
    output logic [4:0]  group,
    output logic [27:0] shifts
);

    // Both shift registers are loaded as they stand after the 1600 discarded
    // bits. x1 then holds a constant, and x2 is linear in c_init, so each
    // column below is the x2 window for one c_init bit alone.
    localparam logic [30:0] X1_START = 31'h5e485840;
    localparam logic [30:0] X2_COLUMN [9] = '{
        31'h70889900, 31'h1199ab01, 31'h53bbcf03, 31'h57ff0707, 31'h2ffe0e0e,
        31'h5ffc1c1c, 31'h3ff83838, 31'h7ff07070, 31'h7fe0e0e1
    };

    typedef enum logic [2:0] {
        IDLE,
        DIVIDE,
        HOP,
        REDUCE,
        SHIFT_FIRST,
        SHIFT_SECOND
    } state_t;

    state_t      state;
    logic [2:0]  step;
    logic [5:0]  remaining;
    logic [8:0]  residue;
    logic [4:0]  quotient;
    logic [30:0] x1;
    logic [30:0] x2;
    logic [55:0] capture;

    function automatic logic [30:0] x2_start(input logic [8:0] c_init);
        logic [30:0] window;
        window = '0;
        for (int b = 0; b < 9; b++) begin
            if (c_init[b]) begin
                window = window ^ X2_COLUMN[b];
            end
        end
        return window;
    endfunction

    // x1(n+31) = x1(n+3) + x1(n)
    function automatic logic [30:0] advance_x1(input logic [30:0] window, input logic wide);
        logic [58:0] bits;
        bits[30:0] = window;
        for (int i = 0; i < 28; i++) begin
            bits[31 + i] = bits[i + 3] ^ bits[i];
        end
        return wide ? bits[58:28] : bits[38:8];
    endfunction

    // x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)
    function automatic logic [30:0] advance_x2(input logic [30:0] window, input logic wide);
        logic [58:0] bits;
        bits[30:0] = window;
        for (int i = 0; i < 28; i++) begin
            bits[31 + i] = bits[i + 3] ^ bits[i + 2] ^ bits[i + 1] ^ bits[i];
        end
        return wide ? bits[58:28] : bits[38:8];
    endfunction

    function automatic logic [3:0] modulo12(input logic [7:0] value);
        logic [3:0] digits;
        logic [1:0] third;
        digits = {2'b00, value[3:2]} + {2'b00, value[5:4]} + {2'b00, value[7:6]};
        case (digits)
            4'd0, 4'd3, 4'd6, 4'd9: third = 2'd0;
            4'd1, 4'd4, 4'd7: third = 2'd1;
            default: third = 2'd2;
        endcase
        return {third, value[1:0]};
    endfunction

    // restoring division by 30, one quotient bit a step
    logic [8:0] divisor;
    logic       fits;
    logic [8:0] residue_next;
    logic [4:0] quotient_next;

    assign divisor = 9'd480 >> step;
    assign fits = residue >= divisor;
    assign residue_next = fits ? residue - divisor : residue;

    always_comb begin
        quotient_next = quotient;
        quotient_next[3'd4 - step] = fits;
    end

    logic [30:0] sequence_bits;
    logic [8:0]  c_init;

    assign sequence_bits = x1 ^ x2;
    assign c_init = state == DIVIDE ? {4'b0000, quotient_next} : cell_id;

    // step 8 bits a cycle for the group, 28 for the shifts
    logic wide_step;
    assign wide_step = state != HOP;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (start) begin
            state <= DIVIDE;
        end else begin
            case (state)
                DIVIDE: if (step == 3'd4) state <= HOP;
                HOP: if (remaining == '0) state <= REDUCE;
                REDUCE: if (step == 3'd4) state <= SHIFT_FIRST;
                SHIFT_FIRST: if (remaining == '0) state <= SHIFT_SECOND;
                SHIFT_SECOND: state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end

    assign busy = state != IDLE;

    always_ff @(posedge clk) begin
        if (start) begin
            step <= '0;
            residue <= cell_id;
            quotient <= '0;
        end else begin
            case (state)
                DIVIDE: begin
                    step <= step + 3'd1;
                    residue <= residue_next;
                    quotient <= quotient_next;
                    if (step == 3'd4) begin
                        x1 <= X1_START;
                        x2 <= x2_start(c_init);
                        remaining <= {1'b0, ns};
                    end
                end
                HOP: begin
                    if (remaining != '0) begin
                        x1 <= advance_x1(x1, wide_step);
                        x2 <= advance_x2(x2, wide_step);
                        remaining <= remaining - 6'd1;
                    end else begin
                        step <= '0;
                        residue <= residue + (group_hop ? {1'b0, sequence_bits[7:0]} : 9'd0);
                    end
                end
                REDUCE: begin
                    step <= step + 3'd1;
                    residue <= residue_next;
                    if (step == 3'd4) begin
                        group <= residue_next[4:0];
                        x1 <= X1_START;
                        x2 <= x2_start(c_init);
                        remaining <= {ns, 1'b0};
                    end
                end
                SHIFT_FIRST: begin
                    x1 <= advance_x1(x1, wide_step);
                    x2 <= advance_x2(x2, wide_step);
                    if (remaining != '0) begin
                        remaining <= remaining - 6'd1;
                    end else begin
                        capture[27:0] <= sequence_bits[27:0];
                    end
                end
                SHIFT_SECOND: begin
                    capture[55:28] <= sequence_bits[27:0];
                end
                default: begin
                end
            endcase
        end
    end

    // reduce each byte of c to the shift of one symbol
    always_comb begin
        for (int l = 0; l < 7; l++) begin
            shifts[4 * l +: 4] = modulo12(capture[8 * l +: 8]);
        end
    end

endmodule
