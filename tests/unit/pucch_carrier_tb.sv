// Carrier partition testbench

`timescale 1ns / 1ps

module pucch_carrier_tb;

    localparam int MAX_WORDS = 4096;
    localparam int MAX_SLOTS = 16;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         grid_valid = 1'b0;
    logic         grid_ready;
    logic [255:0] grid_data = '0;
    logic [14:0]  grid_tag = '0;
    logic         user_req;
    logic         user_valid = 1'b0;
    logic [31:0]  user_data = '0;
    logic         user_last = 1'b0;
    logic         cov_valid;
    logic [71:0]  cov_data;
    logic         cov_last;
    logic         cov_ready = 1'b0;
    logic         whiten_valid = 1'b0;
    logic [71:0]  whiten_data = '0;
    logic         whiten_last = 1'b0;
    logic         result_valid;
    logic [63:0]  result_data;
    logic         result_ready = 1'b0;
    logic         cfg_enable = 1'b0;
    logic [1:0]   cfg_carrier;
    logic [8:0]   cfg_cell_id;
    logic         cfg_group_hop;
    logic [1:0]   cfg_window;
    logic         stat_slot_end;
    logic [4:0]   stat_slot;
    logic         stat_list_fetched;
    logic         stat_done;
    logic [4:0]   stat_done_slot;
    logic         stat_dropped;
    logic         stat_skipped;
    logic         stat_overflow;
    logic         stat_flagged;
    logic         stat_busy;
    logic [15:0]  scan_out;

    always #0.452 clk = ~clk;

    pucch_carrier dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .grid_valid        (grid_valid),
        .grid_ready        (grid_ready),
        .grid_data         (grid_data),
        .grid_tag          (grid_tag),
        .user_req          (user_req),
        .user_valid        (user_valid),
        .user_data         (user_data),
        .user_last         (user_last),
        .cov_valid         (cov_valid),
        .cov_data          (cov_data),
        .cov_last          (cov_last),
        .cov_ready         (cov_ready),
        .whiten_valid      (whiten_valid),
        .whiten_data       (whiten_data),
        .whiten_last       (whiten_last),
        .result_valid      (result_valid),
        .result_data       (result_data),
        .result_ready      (result_ready),
        .cfg_enable        (cfg_enable),
        .cfg_carrier       (cfg_carrier),
        .cfg_cell_id       (cfg_cell_id),
        .cfg_group_hop     (cfg_group_hop),
        .cfg_window        (cfg_window),
        .stat_slot_end     (stat_slot_end),
        .stat_slot         (stat_slot),
        .stat_list_fetched (stat_list_fetched),
        .stat_done         (stat_done),
        .stat_done_slot    (stat_done_slot),
        .stat_dropped      (stat_dropped),
        .stat_skipped      (stat_skipped),
        .stat_overflow     (stat_overflow),
        .stat_flagged      (stat_flagged),
        .stat_busy         (stat_busy),
        .scan_en           (1'b0),
        .scan_in           (16'd0),
        .scan_out          (scan_out)
    );

    logic [287:0] words [MAX_WORDS];
    int           slot_count;
    int           slot_base [MAX_SLOTS];
    int           errors = 0;
    int           gap_percent = 0;
    int           stall_percent = 0;
    int           spacing = 0;
    int           reset_slot = -1;
    int           reset_phase = 0;
    bit           reset_seen = 1'b0;
    int           checking = 0;
    int           skipped_seen = 0;
    int           dropped_seen = 0;
    int           overflow_seen = 0;
    int           overflow_expected = 0;
    longint       cycle = 0;
    longint       last_element_cycle [MAX_SLOTS];
    int           lists_sent = 0;
    int           covariances_done = 0;
    int           slots_done = 0;
    int           flagged_seen = 0;
    int           flagged_expected = 0;

    always @(posedge clk) begin
        cycle++;
    end

    // watchdog
    initial begin
        #600000;
        $display("BENCH FAIL: watchdog expired");
        $fatal(1, "watchdog");
    end

    function automatic int field(int s, int low, int width);
        return int'((words[slot_base[s]] >> low) & ((1 << width) - 1));
    endfunction

    function automatic int elements_of(int s);
        return 84 * field(s, 5, 2);
    endfunction

    function automatic int list_base(int s);
        return slot_base[s] + 1 + elements_of(s);
    endfunction

    function automatic int covariance_base(int s);
        return list_base(s) + field(s, 7, 6);
    endfunction

    function automatic int record_base(int s);
        return covariance_base(s) + 32 * field(s, 13, 2);
    endfunction

    // A slot that a reset hits while it streams in never ends.
    function automatic bit early_empty(int s, logic [4:0] ns);
        for (int later = s + 1; later < slot_count; later++) begin
            if (field(later, 0, 5) == ns && field(later, 15, 6) == 0) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit never_ends(int s);
        return s == reset_slot && reset_phase == 0;
    endfunction

    // The lanes start on a PRB while the transform goes on with the next, so a
    // reset among the records of a slot can also cut its later covariances.
    function automatic bit dropped(int s);
        return s == reset_slot && reset_phase == 1 && reset_seen;
    endfunction

    // reset the partition alone for 30 cycles
    task automatic pulse_reset();
        $display("reset at cycle %0d", cycle);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (30) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        reset_seen = 1'b1;
    endtask

    // reset while the lanes of the chosen slot send its records
    initial begin
        wait (cfg_enable);
        if (reset_slot >= 0 && reset_phase == 1) begin
            while (!(checking == reset_slot && taken.size() > 0)) begin
                @(posedge clk);
            end
            pulse_reset();
        end
    end

    // Stream the grid, with gaps on request. With a spacing of 1 a slot starts
    // when the one before it is done, with 2 when the one before that is
    // done, and with 0 at once.
    initial begin
        wait (cfg_enable);
        for (int s = 0; s < slot_count; s++) begin
            if (spacing > 0) begin
                wait (slots_done >= s + 1 - spacing);
            end
            $display("streaming slot %0d", field(s, 0, 5));
            for (int e = 0; e < elements_of(s); e++) begin
                if (never_ends(s) && e == elements_of(s) / 2) begin
                    pulse_reset();
                end
                @(negedge clk);
                while ($urandom_range(99) < gap_percent) begin
                    grid_valid = 1'b0;
                    @(negedge clk);
                end
                grid_valid = 1'b1;
                grid_data = words[slot_base[s] + 1 + e][255:0];
                grid_tag = words[slot_base[s] + 1 + e][270:256];
                @(posedge clk);
                while (!grid_ready) begin
                    @(posedge clk);
                end
            end
            last_element_cycle[s] = cycle;
            @(negedge clk);
            grid_valid = 1'b0;
        end
    end

    // send the user lists in slot order
    initial begin
        int s;
        int beats;
        wait (cfg_enable);
        s = 0;
        forever begin
            if (never_ends(s)) begin
                s++;
            end
            @(posedge clk);
            if (user_req) begin
                beats = field(s, 7, 6);
                repeat ($urandom_range(2, 8)) @(posedge clk);
                for (int b = 0; b < beats; b++) begin
                    @(negedge clk);
                    user_valid = 1'b1;
                    user_data = words[list_base(s) + b][31:0];
                    user_last = b == beats - 1;
                end
                @(negedge clk);
                user_valid = 1'b0;
                user_last = 1'b0;
                lists_sent++;
                s++;
            end
        end
    end

    // Drive the covariance link as the top does: ready for beat 0, low in
    // the next cycle, then high for the fifteen beats that follow.
    initial begin
        int s;
        int c;
        int base;
        wait (cfg_enable);
        s = 0;
        c = 0;
        forever begin
            while (s < slot_count && (c == field(s, 13, 2) || never_ends(s) || dropped(s))) begin
                s++;
                c = 0;
            end
            @(posedge clk);
            if (cov_valid) begin
                base = covariance_base(s) + 32 * c;
                repeat ($urandom_range(0, 4)) @(posedge clk);
                @(negedge clk);
                cov_ready = 1'b1;
                @(posedge clk);
                if (rst_n && (cov_data !== words[base][71:0] || cov_last)) begin
                    $error("slot case %0d covariance %0d beat 0: got %h, expected %h", s, c, cov_data,
                           words[base][71:0]);
                    errors++;
                end
                @(negedge clk);
                cov_ready = 1'b0;
                @(negedge clk);
                cov_ready = 1'b1;
                for (int b = 1; b < 16 && rst_n; b++) begin
                    @(posedge clk);
                    if (rst_n && (!cov_valid || cov_data !== words[base + b][71:0] || cov_last !== (b == 15))) begin
                        $error("slot case %0d covariance %0d beat %0d: valid %b last %b data %h, expected %h",
                               s, c, b, cov_valid, cov_last, cov_data, words[base + b][71:0]);
                        errors++;
                    end
                end
                @(negedge clk);
                cov_ready = 1'b0;

                // answer after the engine's time
                repeat (180) @(posedge clk);
                for (int b = 0; b < 16; b++) begin
                    @(negedge clk);
                    whiten_valid = 1'b1;
                    whiten_data = words[base + 16 + b][71:0];
                    whiten_last = b == 15;
                end
                @(negedge clk);
                whiten_valid = 1'b0;
                whiten_last = 1'b0;
                covariances_done++;
                c++;
            end
        end
    end

    // Take results at random, but never in the cycle after a transfer.
    logic [63:0] taken [$];
    logic        transferred = 1'b0;

    always @(negedge clk) begin
        result_ready = !transferred && $urandom_range(99) >= stall_percent;
    end

    always @(posedge clk) begin
        transferred <= result_valid && result_ready;
        if (result_valid && result_ready) begin
            taken.push_back(result_data);
        end
        if (rst_n && stat_flagged) begin
            flagged_seen++;
        end
        if (rst_n && stat_skipped) begin
            skipped_seen++;
        end
        if (rst_n && stat_overflow) begin
            overflow_seen++;
        end
        if (rst_n && stat_dropped) begin
            dropped_seen++;
        end
    end

    // check that no control output is unknown once reset has acted
    always @(posedge clk) begin
        if (cfg_enable && $isunknown({grid_ready, user_req, cov_valid, cov_last, result_valid, stat_slot_end,
                                      stat_slot, stat_list_fetched, stat_done, stat_done_slot, stat_dropped,
                                      stat_skipped, stat_overflow, stat_flagged, stat_busy, scan_out})) begin
            $error("unknown control output at cycle %0d: ready %b req %b cov %b%b result %b stat %b %h %b %b %h %b %b %b %b",
                   cycle, grid_ready, user_req, cov_valid, cov_last, result_valid, stat_slot_end, stat_slot,
                   stat_list_fetched, stat_done, stat_done_slot, stat_skipped, stat_overflow, stat_flagged,
                   stat_busy);
            errors++;
        end
    end

    // check each slot when it is reported done
    initial begin
        int records;
        int s;
        bit found;
        bit done_early [32];
        wait (cfg_enable);
        for (s = 0; s < slot_count; s++) begin
            checking = s;
            if (s == reset_slot) begin
                if (reset_phase == 1) begin
                    wait (reset_seen);
                end
                $display("slot %0d dropped by the reset, %0d records taken before it", field(s, 0, 5),
                         taken.size());
                taken.delete();
                slots_done++;
                continue;
            end
            // An empty list is done at its fetch, which can come before the last record of
            // the slot ahead of it has left the result port.
            if (done_early[field(s, 0, 5)]) begin
                slots_done++;
                continue;
            end
            @(posedge clk);
            while (!stat_done || (stat_done_slot !== 5'(field(s, 0, 5)) && early_empty(s, stat_done_slot))) begin
                if (stat_done) begin
                    done_early[stat_done_slot] = 1'b1;
                    $display("slot %0d, with an empty list, done ahead of slot %0d", stat_done_slot, field(s, 0, 5));
                end
                @(posedge clk);
            end
            records = field(s, 15, 6);
            $display("slot %0d done %0d cycles after its last element, %0d records",
                     stat_done_slot, cycle - last_element_cycle[s], taken.size());
            if (stat_done_slot !== 5'(field(s, 0, 5))) begin
                $error("done for slot %0d, expected %0d", stat_done_slot, field(s, 0, 5));
                errors++;
            end
            if (taken.size() != records) begin
                $error("slot %0d: %0d records, expected %0d", field(s, 0, 5), taken.size(), records);
                errors++;
            end
            for (int r = 0; r < records; r++) begin
                found = 1'b0;
                foreach (taken[t]) begin
                    if (taken[t] === words[record_base(s) + r][63:0]) begin
                        found = 1'b1;
                    end
                end
                if (!found) begin
                    $error("slot %0d: record %h missing", field(s, 0, 5), words[record_base(s) + r][63:0]);
                    errors++;
                end
            end
            taken.delete();
            slots_done++;
        end
    end

    initial begin
        if (!$value$plusargs("gaps=%d", gap_percent)) begin
            gap_percent = 0;
        end
        if (!$value$plusargs("stalls=%d", stall_percent)) begin
            stall_percent = 0;
        end
        if (!$value$plusargs("spacing=%d", spacing)) begin
            spacing = 0;
        end
        if (!$value$plusargs("reset_slot=%d", reset_slot)) begin
            reset_slot = -1;
        end
        if (!$value$plusargs("reset_phase=%d", reset_phase)) begin
            reset_phase = 0;
        end
        $readmemh("tests/cases/carrier/carrier_cases.hex", words);
        cfg_cell_id = words[0][8:0];
        cfg_group_hop = words[0][9];
        cfg_window = words[0][11:10];
        cfg_carrier = words[0][13:12];
        slot_count = int'(words[0][21:14]);
        slot_base[0] = 1;
        for (int s = 0; s < slot_count; s++) begin
            if (!never_ends(s)) begin
                flagged_expected += field(s, 21, 3);
                overflow_expected += field(s, 24, 1);
            end
            if (s + 1 < slot_count) begin
                slot_base[s + 1] = record_base(s) + field(s, 15, 6);
            end
        end
        $display("%0d slots, %0d%% grid gaps, %0d%% result stalls, spacing %0d", slot_count, gap_percent,
                 stall_percent, spacing);

        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        cfg_enable = 1'b1;

        wait (slots_done == slot_count);
        repeat (10) @(posedge clk);
        if (stat_busy) begin
            $error("partition still busy");
            errors++;
        end
        if (reset_slot >= 0 && !reset_seen) begin
            $error("the reset was never applied");
            errors++;
        end
        if ((reset_slot >= 0 && reset_phase == 0) != (skipped_seen > 0)) begin
            $error("%0d skipped pulses", skipped_seen);
            errors++;
        end
        if (dropped_seen != 0) begin
            $error("%0d drop reports from a partition that stayed enabled", dropped_seen);
            errors++;
        end
        if (overflow_seen != overflow_expected) begin
            $error("%0d overflow pulses, expected %0d", overflow_seen, overflow_expected);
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
