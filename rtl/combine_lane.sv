// Whitening and combining lane

module combine_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // operation broadcast by the lane control
    input  logic               op_valid,
    input  logic [1:0]         op_mode,
    input  logic [2:0]         op_row,
    input  logic [2:0]         op_column,
    input  logic               op_row_first,
    input  logic               op_row_last,
    input  logic signed [15:0] weight_re,
    input  logic signed [15:0] weight_im,
    input  logic [4:0]         vector_shift,
    input  logic               shift_odd,

    input  logic               group_start,
    input  logic               vector_load,
    input  logic [255:0]       vector_data,
    input  logic               capture,

    output logic signed [15:0] symbol_re,
    output logic signed [15:0] symbol_im,
    output logic [11:0]        quality
);

    localparam logic [1:0] MODE_DATA = 2'd0;
    localparam logic [1:0] MODE_CHANNEL = 2'd1;
    localparam logic [1:0] MODE_POWER = 2'd2;
    localparam logic [1:0] MODE_SYMBOL = 2'd3;

    localparam int SYMBOL_SHIFT = 12;
    localparam int QUALITY_SHIFT = 14;

    // Saturate symmetrically to 16 bits. Every sum starts from half of the
    // last bit that its shift drops, so the shift rounds half up.
    function automatic logic [15:0] saturate16(input logic signed [38:0] value);
        if (value > 39'sd32767) begin
            saturate16 = 16'sd32767;
        end else if (value < -39'sd32767) begin
            saturate16 = -16'sd32767;
        end else begin
            saturate16 = 16'(value);
        end
    endfunction

    // Keep a copy of the group's shifts and rounding biases in each lane, to
    // avoid a broadcast from the lane control into every bit of the shifters.
    logic [4:0]         row_shift;
    logic [4:0]         row_shift_im;
    logic               row_shift_odd;
    logic [4:0]         symbol_shift;
    logic signed [35:0] row_bias;
    logic signed [38:0] symbol_bias;

    always_ff @(posedge clk) begin
        row_shift <= vector_shift;
        row_shift_im <= vector_shift;
        row_shift_odd <= shift_odd;
        row_bias <= 36'sd1 <<< (vector_shift - 5'd1);
        symbol_bias <= shift_odd ? 39'sd1 <<< SYMBOL_SHIFT : 39'sd1 <<< (SYMBOL_SHIFT - 1);
    end

    assign symbol_shift = row_shift_odd ? 5'(SYMBOL_SHIFT + 1) : 5'(SYMBOL_SHIFT);

    // hold the vector and the whitened data and channel
    logic [255:0] vector;
    logic [31:0]  data [8];
    logic [31:0]  channel [8];
    logic         row_done;
    logic [1:0]   row_mode;
    logic [2:0]   row_index;
    logic         shifted_done;
    logic [1:0]   shifted_mode;
    logic [2:0]   shifted_index;
    logic [31:0]  row_result;

    gated_register #(.WIDTH(256)) u_vector (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (vector_load),
        .d       (vector_data),
        .q       (vector)
    );

    for (genvar a = 0; a < 8; a++) begin : g_row
        gated_register #(.WIDTH(32)) u_data (
            .clk     (clk),
            .scan_en (scan_en),
            .load    (shifted_done && shifted_mode == MODE_DATA && shifted_index == 3'(a)),
            .d       (row_result),
            .q       (data[a])
        );

        gated_register #(.WIDTH(32)) u_channel (
            .clk     (clk),
            .scan_en (scan_en),
            .load    (shifted_done && shifted_mode == MODE_CHANNEL && shifted_index == 3'(a)),
            .d       (row_result),
            .q       (channel[a])
        );
    end

    // Sum the whitened channel over the subcarriers, so that the soft symbol
    // takes one product per antenna instead of one per subcarrier. The sums
    // are exact, which keeps the symbol equal to the sum of the products.
    // The row is summed a cycle after it is stored, to keep the saturation
    // and the sum in separate stages.
    logic [39:0] channel_sum [8];
    logic [39:0] channel_sum_next;
    logic        sum_valid;
    logic [2:0]  sum_index;
    logic [31:0] sum_value;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= shifted_done && shifted_mode == MODE_CHANNEL;
        end
    end

    always_ff @(posedge clk) begin
        sum_index <= shifted_index;
        sum_value <= row_result;
    end

    assign channel_sum_next = {channel_sum[sum_index][39:20] + 20'($signed(sum_value[31:16])),
                               channel_sum[sum_index][19:0] + 20'($signed(sum_value[15:0]))};

    for (genvar a = 0; a < 8; a++) begin : g_sum
        gated_register #(.WIDTH(40)) u_channel_sum (
            .clk     (clk),
            .scan_en (scan_en),
            .load    (group_start || (sum_valid && sum_index == 3'(a))),
            .d       (group_start ? 40'd0 : channel_sum_next),
            .q       (channel_sum[a])
        );
    end

    // select operands
    logic               l0_valid;
    logic [1:0]         l0_mode;
    logic [2:0]         l0_row;
    logic               l0_row_first;
    logic               l0_row_last;
    logic               l0_conjugate;
    logic signed [19:0] l0_x_re;
    logic signed [19:0] l0_x_im;
    logic signed [15:0] l0_y_re;
    logic signed [15:0] l0_y_im;

    always_ff @(posedge clk) begin
        l0_conjugate <= op_mode[1];
        case (op_mode)
            MODE_POWER: begin
                l0_x_re <= 20'($signed(channel[op_row][15:0]));
                l0_x_im <= 20'($signed(channel[op_row][31:16]));
            end
            MODE_SYMBOL: begin
                l0_x_re <= channel_sum[op_row][19:0];
                l0_x_im <= channel_sum[op_row][39:20];
            end
            default: begin
                l0_x_re <= 20'(weight_re);
                l0_x_im <= 20'(weight_im);
            end
        endcase
        case (op_mode)
            MODE_POWER: begin
                l0_y_re <= channel[op_row][15:0];
                l0_y_im <= channel[op_row][31:16];
            end
            MODE_SYMBOL: begin
                l0_y_re <= data[op_row][15:0];
                l0_y_im <= data[op_row][31:16];
            end
            default: begin
                l0_y_re <= vector[32 * op_column +: 16];
                l0_y_im <= vector[32 * op_column + 16 +: 16];
            end
        endcase
        l0_mode <= op_mode;
        l0_row <= op_row;
        l0_row_first <= op_row_first;
        l0_row_last <= op_row_last;
    end

    // multiply, in three stages
    logic signed [36:0] product_re;
    logic signed [36:0] product_im;

    cmul16 u_multiply (
        .clk       (clk),
        .conjugate (l0_conjugate),
        .x_re      (l0_x_re),
        .x_im      (l0_x_im),
        .y_re      (l0_y_re),
        .y_im      (l0_y_im),
        .p_re      (product_re),
        .p_im      (product_im)
    );

    logic       l1_valid;
    logic [1:0] l1_mode;
    logic [2:0] l1_row;
    logic       l1_row_first;
    logic       l1_row_last;
    logic       l2_valid;
    logic [1:0] l2_mode;
    logic [2:0] l2_row;
    logic       l2_row_first;
    logic       l2_row_last;
    logic       l3_valid;
    logic [1:0] l3_mode;
    logic [2:0] l3_row;
    logic       l3_row_first;
    logic       l3_row_last;

    always_ff @(posedge clk) begin
        l1_mode <= l0_mode;
        l1_row <= l0_row;
        l1_row_first <= l0_row_first;
        l1_row_last <= l0_row_last;
        l2_mode <= l1_mode;
        l2_row <= l1_row;
        l2_row_first <= l1_row_first;
        l2_row_last <= l1_row_last;
        l3_mode <= l2_mode;
        l3_row <= l2_row;
        l3_row_first <= l2_row_first;
        l3_row_last <= l2_row_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l0_valid <= 1'b0;
            l1_valid <= 1'b0;
            l2_valid <= 1'b0;
            l3_valid <= 1'b0;
            row_done <= 1'b0;
            shifted_done <= 1'b0;
        end else begin
            l0_valid <= op_valid;
            l1_valid <= l0_valid;
            l2_valid <= l1_valid;
            l3_valid <= l2_valid;
            row_done <= l3_valid && !l3_mode[1] && l3_row_last;
            shifted_done <= row_done;
        end
    end

    // sum the rows of W x
    logic signed [35:0] row_re;
    logic signed [35:0] row_im;

    always_ff @(posedge clk) begin
        if (l3_valid && !l3_mode[1]) begin
            if (l3_row_first) begin
                row_re <= row_bias + 36'(product_re);
                row_im <= row_bias + 36'(product_im);
            end else begin
                row_re <= row_re + 36'(product_re);
                row_im <= row_im + 36'(product_im);
            end
        end
        row_mode <= l3_mode;
        row_index <= l3_row;
    end

    // shift, then saturate in the next cycle
    logic signed [35:0] shifted_re;
    logic signed [35:0] shifted_im;

    always_ff @(posedge clk) begin
        shifted_re <= row_re >>> row_shift;
        shifted_im <= row_im >>> row_shift_im;
        shifted_mode <= row_mode;
        shifted_index <= row_index;
    end

    assign row_result = {saturate16(39'(shifted_im)), saturate16(39'(shifted_re))};

    // sum the quality and the soft symbol of the user
    logic [37:0]        power_sum;
    logic signed [38:0] symbol_sum_re;
    logic signed [38:0] symbol_sum_im;
    logic               power_step;
    logic               symbol_step;

    assign power_step = l3_valid && l3_mode == MODE_POWER;
    assign symbol_step = l3_valid && l3_mode == MODE_SYMBOL;

    gated_register #(.WIDTH(38)) u_power_sum (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (group_start || power_step),
        .d       (group_start ? 38'd0 : power_sum + 38'(product_re)),
        .q       (power_sum)
    );

    gated_register #(.WIDTH(78)) u_symbol_sum (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (group_start || symbol_step),
        .d       (group_start ? {symbol_bias, symbol_bias}
                              : {symbol_sum_im + 39'(product_im), symbol_sum_re + 39'(product_re)}),
        .q       ({symbol_sum_im, symbol_sum_re})
    );

    // capture the record fields of the user
    logic [11:0] quality_next;
    logic [23:0] quality_wide;

    assign quality_wide = row_shift_odd ? 24'(power_sum[37:QUALITY_SHIFT+1]) : power_sum[37:QUALITY_SHIFT];
    assign quality_next = quality_wide > 24'd4095 ? 12'd4095 : quality_wide[11:0];

    gated_register #(.WIDTH(44)) u_result (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (capture),
        .d       ({quality_next,
                   saturate16(symbol_sum_im >>> symbol_shift),
                   saturate16(symbol_sum_re >>> symbol_shift)}),
        .q       ({quality, symbol_im, symbol_re})
    );

endmodule
