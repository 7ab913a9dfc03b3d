// Covariance accumulator unit testbench

`timescale 1ns / 1ps

module covariance_accum_tb;

    localparam int MAX_WORDS = 4096;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         bin_valid = 1'b0;
    logic         bin_none = 1'b0;
    logic         bin_last = 1'b0;
    logic [1:0]   bin_prb = '0;
    logic [287:0] bin_data = '0;
    logic         bin_ready;
    logic         beat_valid;
    logic [71:0]  beat_data;
    logic         beat_last;
    logic         beat_ready = 1'b0;
    logic [1:0]   whiten_prb;
    logic         whiten_stored = 1'b0;
    logic [2:0]   prb_flag;
    logic [11:0]  prb_exponent;
    logic [17:0]  prb_shift;
    logic         flagged;
    logic         idle;

    logic [287:0] words [MAX_WORDS];
    int           case_count;
    int           case_base [64];
    int           errors = 0;
    int           gap_percent = 0;
    int           stall_percent = 0;
    int           flagged_seen = 0;
    int           flagged_expected = 0;
    bit           sending_done = 1'b0;

    always #0.452 clk = ~clk;

    covariance_accum dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .bin_valid     (bin_valid),
        .bin_none      (bin_none),
        .bin_last      (bin_last),
        .bin_prb       (bin_prb),
        .bin_data      (bin_data),
        .bin_ready     (bin_ready),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_last     (beat_last),
        .beat_ready    (beat_ready),
        .whiten_prb    (whiten_prb),
        .whiten_stored (whiten_stored),
        .prb_flag      (prb_flag),
        .prb_exponent  (prb_exponent),
        .prb_shift     (prb_shift),
        .flagged       (flagged),
        .idle          (idle)
    );

    // watchdog
    initial begin
        #400000;
        $display("BENCH FAIL: watchdog expired");
        $fatal(1, "watchdog");
    end

    function automatic int bins_of(int index);
        return int'(words[case_base[index]][7:0]);
    endfunction

    // send one transfer, with a gap before it on request
    task automatic transfer(input logic [287:0] data, input logic none, input logic last,
                            input logic [1:0] prb);
        while ($urandom_range(99) < gap_percent) begin
            @(negedge clk);
            bin_valid = 1'b0;
        end
        @(negedge clk);
        bin_valid = 1'b1;
        bin_none = none;
        bin_last = last;
        bin_prb = prb;
        bin_data = data;
        @(posedge clk);
        while (!bin_ready) begin
            @(posedge clk);
        end
    endtask

    // feed every PRB's bins
    initial begin
        int base;
        int count;
        logic closed_empty;
        wait (rst_n);
        for (int c = 0; c < case_count; c++) begin
            base = case_base[c];
            count = bins_of(c);
            closed_empty = words[base][10];
            $display("feeding PRB case %0d: %0d bins", c, count);
            for (int n = 0; n < count; n++) begin
                transfer(words[base + 1 + n], 1'b0, !closed_empty && n == count - 1, words[base][9:8]);
            end
            if (closed_empty) begin
                transfer('0, 1'b1, 1'b1, words[base][9:8]);
            end
        end
        @(negedge clk);
        bin_valid = 1'b0;
    end

    // take the covariance beats, with stalls on request
    always @(negedge clk) begin
        beat_ready = $urandom_range(99) >= stall_percent;
    end

    always @(posedge clk) begin
        if (rst_n && flagged) begin
            flagged_seen++;
        end
    end

    initial begin
        int base;
        int count;
        int beat;
        logic [1:0] prb;
        wait (rst_n);
        for (int c = 0; c < case_count; c++) begin
            base = case_base[c];
            count = bins_of(c);
            prb = words[base][9:8];
            beat = 0;
            while (beat < 16) begin
                @(posedge clk);
                if (beat_valid && beat_ready) begin
                    if (beat_data !== words[base + 1 + count + beat][71:0]) begin
                        $error("case %0d beat %0d: got %h, expected %h", c, beat, beat_data,
                               words[base + 1 + count + beat][71:0]);
                        errors++;
                    end
                    if (beat_last !== (beat == 15)) begin
                        $error("case %0d beat %0d: last is %b", c, beat, beat_last);
                        errors++;
                    end
                    if (beat == 0) begin
                        if (whiten_prb !== prb || prb_flag[prb] !== words[base][11]
                            || prb_exponent[4*prb +: 4] !== words[base][15:12]
                            || prb_shift[6*prb +: 6] !== words[base][21:16]) begin
                            $error("case %0d: PRB %0d flag %b exponent %0d shift %0d, expected PRB %0d flag %b exponent %0d shift %0d",
                                   c, whiten_prb, prb_flag[prb], prb_exponent[4*prb +: 4], prb_shift[6*prb +: 6],
                                   prb, words[base][11], words[base][15:12], words[base][21:16]);
                            errors++;
                        end
                    end
                    beat++;
                end
            end
            $display("covariance of case %0d checked", c);

            // answer the whitening some time later
            repeat ($urandom_range(300)) @(posedge clk);
            @(negedge clk);
            whiten_stored = 1'b1;
            @(negedge clk);
            whiten_stored = 1'b0;
        end
        sending_done = 1'b1;
    end

    initial begin
        if (!$value$plusargs("gaps=%d", gap_percent)) begin
            gap_percent = 0;
        end
        if (!$value$plusargs("stalls=%d", stall_percent)) begin
            stall_percent = 0;
        end
        $readmemh("tests/cases/covariance/covariance_cases.hex", words);
        case_count = int'(words[0]);
        case_base[0] = 1;
        for (int c = 0; c < case_count; c++) begin
            flagged_expected += int'(words[case_base[c]][11]);
            if (c + 1 < case_count) begin
                case_base[c + 1] = case_base[c] + 1 + bins_of(c) + 16;
            end
        end
        $display("%0d PRB cases, %0d%% gaps, %0d%% stalls", case_count, gap_percent, stall_percent);

        repeat (4) @(posedge clk);
        rst_n = 1'b1;

        wait (sending_done);
        repeat (4) @(posedge clk);
        if (!idle) begin
            $error("accumulator not idle after the last whitening");
            errors++;
        end
        if (flagged_seen != flagged_expected) begin
            $error("%0d flagged pulses, expected %0d", flagged_seen, flagged_expected);
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
