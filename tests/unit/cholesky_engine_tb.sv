// Cholesky engine unit testbench

`timescale 1ns / 1ps

module cholesky_engine_tb;

    localparam int MAX_WORDS = 1 + 33 * 512;
    localparam int MAX_PIVOTS = 8192;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cov_valid = 1'b0;
    logic        cov_ready;
    logic [71:0] cov_data = '0;
    logic        whiten_valid;
    logic [71:0] whiten_data;
    logic        whiten_last;
    logic        whiten_clamped;
    logic        busy;

    logic [71:0] words [MAX_WORDS];
    logic [57:0] pivot_words [MAX_PIVOTS];
    string       cases_file;
    string       rsqrt_file;
    int          case_count;
    int          pivot_count;
    int          errors = 0;
    int          worst_latency = 0;
    int          gap_percent = 0;
    longint      cycle = 0;

    always #0.452 clk = ~clk;

    cholesky_engine dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .cov_valid      (cov_valid),
        .cov_ready      (cov_ready),
        .cov_data       (cov_data),
        .whiten_valid   (whiten_valid),
        .whiten_data    (whiten_data),
        .whiten_last    (whiten_last),
        .whiten_clamped (whiten_clamped),
        .busy           (busy)
    );

    // reciprocal root on its own, for the pivot sweep
    logic               sweep_start = 1'b0;
    logic signed [17:0] sweep_pivot = '0;
    logic               sweep_done;
    logic [16:0]        sweep_mantissa;
    logic [2:0]         sweep_exponent;
    logic [17:0]        sweep_r11;
    logic               sweep_clamped;

    rsqrt18 u_rsqrt_sweep (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (sweep_start),
        .pivot    (sweep_pivot),
        .done     (sweep_done),
        .mantissa (sweep_mantissa),
        .exponent (sweep_exponent),
        .r11      (sweep_r11),
        .clamped  (sweep_clamped)
    );

    // Start the watchdog once the case count is known, allowing about four
    // times the time a case takes.
    task automatic watchdog(input int cases);
        fork
            begin
                #(1000.0 * cases + 20000.0);
                $display("BENCH FAIL: watchdog expired");
                $fatal(1, "watchdog");
            end
        join_none
    endtask

    // send one covariance, gaps between beats on request
    task automatic send_case(input int base, output longint first_cycle);
        int beat;
        beat = 0;
        first_cycle = -1;
        while (beat < 16) begin
            @(negedge clk);
            cov_valid = ($urandom_range(99) >= gap_percent);
            cov_data = words[base + 1 + beat];
            #0.2;
            if (cov_valid && cov_ready) begin
                if (beat == 0) begin
                    first_cycle = cycle;
                end
                beat++;
            end
        end
        @(negedge clk);
        cov_valid = 1'b0;
    endtask

    // check one answer against the expected beats
    task automatic check_case(input int index, input int base, input longint first_cycle);
        int beat;
        int latency;
        beat = 0;
        while (beat < 16) begin
            @(negedge clk);
            if (whiten_valid) begin
                if (whiten_data !== words[base + 17 + beat]) begin
                    $display("case %0d beat %0d: got %018h, expected %018h", index, beat, whiten_data,
                             words[base + 17 + beat]);
                    errors++;
                end
                if (whiten_last !== (beat == 15)) begin
                    $display("case %0d beat %0d: whiten_last %b", index, beat, whiten_last);
                    errors++;
                end
                if ((beat == 15) && (whiten_clamped !== words[base][0])) begin
                    $display("case %0d: clamp flag %b, expected %b", index, whiten_clamped, words[base][0]);
                    errors++;
                end
                beat++;
            end
        end
        latency = int'(cycle - first_cycle + 1);
        if (latency > worst_latency) begin
            worst_latency = latency;
        end
        $display("case %0d done, %0d cycles from first covariance beat to last whitening beat", index, latency);
    endtask

    // feed one pivot a cycle and compare every root as it comes out
    task automatic sweep_pivots();
        int sent;
        int checked;
        int sweep_errors;
        sent = 0;
        checked = 0;
        sweep_errors = 0;
        while (checked < pivot_count) begin
            @(negedge clk);
            if (sweep_done) begin
                if ({sweep_mantissa, sweep_exponent, sweep_r11, 1'b0, sweep_clamped} !==
                    pivot_words[1 + checked][39:0]) begin
                    if (sweep_errors < 20) begin
                        $display("pivot %0d: mantissa %0d exponent %0d r11 %0d clamped %b, expected %0d %0d %0d %b",
                                 $signed(pivot_words[1 + checked][57:40]), sweep_mantissa, sweep_exponent,
                                 sweep_r11, sweep_clamped, pivot_words[1 + checked][39:23],
                                 pivot_words[1 + checked][22:20], pivot_words[1 + checked][19:2],
                                 pivot_words[1 + checked][0]);
                    end
                    sweep_errors++;
                end
                checked++;
            end
            sweep_start = sent < pivot_count;
            if (sent < pivot_count) begin
                sweep_pivot = pivot_words[1 + sent][57:40];
                sent++;
            end
        end
        @(negedge clk);
        sweep_start = 1'b0;
        errors += sweep_errors;
        $display("pivot sweep done, %0d pivots, %0d wrong", checked, sweep_errors);
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        longint first_cycle;
        if (!$value$plusargs("cases=%s", cases_file)) begin
            cases_file = "tests/cases/engine/engine_cases.hex";
        end
        if (!$value$plusargs("rsqrt=%s", rsqrt_file)) begin
            rsqrt_file = "tests/cases/engine/rsqrt_cases.hex";
        end
        void'($value$plusargs("gaps=%d", gap_percent));
        $readmemh(cases_file, words);
        $readmemh(rsqrt_file, pivot_words);
        case_count = int'(words[0]);
        pivot_count = int'(pivot_words[0]);
        $display("loaded %0d cases from %s and %0d pivots from %s", case_count, cases_file, pivot_count, rsqrt_file);
        if (case_count < 1 || case_count > 512 || pivot_count < 1 || pivot_count >= MAX_PIVOTS) begin
            $display("BENCH FAIL: case files missing or too long");
            $fatal(1, "case files");
        end
        watchdog(case_count + pivot_count / 200);

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        $display("sweeping the reciprocal root");
        sweep_pivots();

        for (int index = 0; index < case_count; index++) begin
            int base;
            base = 1 + 33 * index;
            fork
                send_case(base, first_cycle);
                begin
                    @(negedge clk);
                    while (busy !== 1'b1) @(negedge clk);
                end
            join
            check_case(index, base, first_cycle);
        end

        // reset in the middle of a factorization, then one more case
        $display("reset during a factorization");
        send_case(1, first_cycle);
        repeat (40) @(posedge clk);
        rst_n <= 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        if (busy !== 1'b0 || whiten_valid !== 1'b0) begin
            $display("engine not idle after reset");
            errors++;
        end
        send_case(1, first_cycle);
        check_case(0, 1, first_cycle);

        $display("FIGURE engine_latency %0d", worst_latency);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
