// Carrier drop testbench

`timescale 1ns / 1ps

module carrier_drop_tb;

    localparam int SLOT_ELEMENTS = 84;
    localparam int FIRST_LIMIT = 8;
    localparam int READY_SLACK = 2;
    localparam int DROP_LIMIT = 12;
    localparam int IDLE_LIMIT = 2000;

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
    logic         result_valid;
    logic [63:0]  result_data;
    logic         cfg_enable = 1'b0;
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
    logic [19:0]  scan_out;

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
        .cov_ready         (1'b0),
        .whiten_valid      (1'b0),
        .whiten_data       (72'd0),
        .whiten_last       (1'b0),
        .result_valid      (result_valid),
        .result_data       (result_data),
        .result_ready      (1'b0),
        .cfg_enable        (cfg_enable),
        .cfg_carrier       (2'd0),
        .cfg_cell_id       (9'd57),
        .cfg_group_hop     (1'b0),
        .cfg_window        (2'd1),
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
        .scan_in           (20'd0),
        .scan_out          (scan_out)
    );

    int     errors = 0;
    longint cycle = 0;

    always @(posedge clk) begin
        cycle++;
    end

    task automatic fail(input string message);
        errors++;
        $display("FAIL cycle %0d: %s", cycle, message);
    endtask

    // watchdog
    initial begin
        #200000;
        $display("BENCH FAIL: watchdog expired");
        $fatal(1, "watchdog");
    end

    // Slot ends and their answers. A done pulse answers the oldest open slot end of its
    // number, a drop report the newest, and every slot end gets exactly one answer.
    int     open_ends [$];
    int     drops_seen [$];
    int     dones_seen [$];
    longint last_drop_cycle = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (stat_slot_end) begin
                open_ends.push_back(int'(stat_slot));
            end
            if (stat_done && stat_dropped) begin
                fail("stat_done and stat_dropped in one cycle");
            end
            if (stat_done || stat_dropped) begin
                int found;
                found = -1;
                for (int i = 0; i < open_ends.size(); i++) begin
                    if (open_ends[i] == int'(stat_done_slot) && (found < 0 || stat_dropped)) begin
                        found = i;
                    end
                end
                if (found < 0) begin
                    fail($sformatf("%s for slot %0d, which has no open slot end", stat_done ? "stat_done" : "stat_dropped",
                                   stat_done_slot));
                end else begin
                    open_ends.delete(found);
                end
                if (stat_dropped) begin
                    drops_seen.push_back(int'(stat_done_slot));
                    last_drop_cycle = cycle;
                end else begin
                    dones_seen.push_back(int'(stat_done_slot));
                end
            end
        end
    end

    // User lists: every list is empty, answered a few cycles after its request unless held
    logic hold_lists = 1'b0;
    int   requests_waiting = 0;

    always @(posedge clk) begin
        if (rst_n && user_req) begin
            requests_waiting++;
        end
    end

    initial begin
        forever begin
            @(negedge clk);
            if (requests_waiting > 0 && !hold_lists) begin
                repeat (3) @(negedge clk);
                user_valid = 1'b1;
                user_data = '0;
                user_last = 1'b1;
                @(negedge clk);
                user_valid = 1'b0;
                user_last = 1'b0;
                requests_waiting--;
            end
        end
    end

    // Grid feeder, symbol-major with one PRB. Drive at the falling edge, away from the gated
    // port clock. With its pair free, element 1 follows the first within 3 ns + 16 cycles.
    longint first_taken;
    longint last_taken;

    task automatic send_slot(input int ns, output logic ok);
        send_elements(ns, 0, SLOT_ELEMENTS, ok);
    endtask

    task automatic send_elements(input int ns, input int from, input int to, output logic ok);
        int     index = from;
        longint offered = cycle;
        ok = 1'b1;
        while (index < to) begin
            @(negedge clk);
            grid_valid = 1'b1;
            grid_tag = {index == SLOT_ELEMENTS - 1, 5'(ns), 3'(index / 12), 2'd0, 4'(index % 12)};
            grid_data = {8{16'(index), 16'(ns)}};
            if (grid_ready === 1'b1) begin
                if (index == 0) begin
                    first_taken = cycle + 1;
                end
                last_taken = cycle + 1;
                index++;
            end else if (index == from && cycle - offered > FIRST_LIMIT + 3 * ns + 16) begin
                fail($sformatf("slot %0d: element %0d not taken in %0d cycles", ns, index, FIRST_LIMIT + 3 * ns + 16));
                ok = 1'b0;
            end else if (index == 1 && cycle + 1 - first_taken > 3 * ns + 16 + READY_SLACK) begin
                fail($sformatf("slot %0d: element 1 not taken within %0d cycles of the first", ns,
                               3 * ns + 16 + READY_SLACK));
                ok = 1'b0;
            end
            if (!ok) begin
                break;
            end
        end
        @(negedge clk);
        grid_valid = 1'b0;
    endtask

    task automatic wait_idle(input string what);
        int waited = 0;
        repeat (8) @(negedge clk);
        while (stat_busy !== 1'b0 && waited < IDLE_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        if (stat_busy !== 1'b0) begin
            fail($sformatf("%s: stat_busy still 1 after %0d cycles", what, IDLE_LIMIT));
        end
        repeat (8) @(negedge clk);
    endtask

    task automatic expect_answers(input string what, input int dones, input int drops);
        if (dones_seen.size() != dones || drops_seen.size() != drops) begin
            fail($sformatf("%s: %0d done pulses and %0d drop reports, expected %0d and %0d", what, dones_seen.size(),
                           drops_seen.size(), dones, drops));
        end
        if (open_ends.size() != 0) begin
            fail($sformatf("%s: %0d slot ends without an answer", what, open_ends.size()));
        end
        dones_seen.delete();
        drops_seen.delete();
    endtask

    initial begin
        logic ok;
        longint disabled_at;

        // reset, then the documented reset values
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        repeat (6) @(negedge clk);
        $display("-- reset values");
        if (stat_slot !== 5'd0 || stat_done_slot !== 5'd0) begin
            fail($sformatf("stat_slot %0d and stat_done_slot %0d after reset, expected 0", stat_slot, stat_done_slot));
        end
        if (stat_busy !== 1'b0 || stat_dropped !== 1'b0 || stat_done !== 1'b0) begin
            fail("status outputs not at rest after reset");
        end

        // A disable with slot 13 queued behind slot 12 drops it and frees its pair
        $display("-- slot 13 queued behind slot 12 when the carrier is disabled");
        cfg_enable = 1'b1;
        repeat (4) @(negedge clk);
        hold_lists = 1'b1;
        send_slot(12, ok);
        send_slot(13, ok);
        repeat (30) @(negedge clk);
        cfg_enable = 1'b0;
        disabled_at = cycle;
        repeat (DROP_LIMIT) @(negedge clk);
        if (drops_seen.size() != 1 || (drops_seen.size() == 1 && drops_seen[0] != 13)) begin
            fail($sformatf("%0d drop reports within %0d cycles of the disable, expected one for slot 13",
                           drops_seen.size(), DROP_LIMIT));
        end else begin
            $display("-- cycle %0d: slot 13 reported dropped %0d cycles after the disable", last_drop_cycle,
                     last_drop_cycle - disabled_at);
        end
        if (stat_busy !== 1'b1) begin
            fail("slot 12 no longer busy although its list has not come");
        end
        hold_lists = 1'b0;
        wait_idle("slot 12 after the disable");
        expect_answers("slots 12 and 13", 1, 1);

        $display("-- slot 13 again once enabled");
        cfg_enable = 1'b1;
        repeat (4) @(negedge clk);
        send_slot(13, ok);
        wait_idle("slot 13 again");
        expect_answers("slot 13 again", 1, 0);
        send_slot(12, ok);
        wait_idle("slot 12 again");
        expect_answers("slot 12 again", 1, 0);

        // The disable reaches the partition around slot 13's last element: its slot end is
        // queued and processed, or dropped, and the pair is free either way.
        for (int offset = -3; offset <= 3; offset++) begin
            $display("-- disable %0d cycles from offering slot 13's last element", offset);
            cfg_enable = 1'b1;
            repeat (4) @(negedge clk);
            hold_lists = 1'b1;
            send_slot(12, ok);
            send_elements(13, 0, SLOT_ELEMENTS - 1, ok);
            repeat (6) @(negedge clk);
            if (offset < 0) begin
                cfg_enable = 1'b0;
                repeat (-offset) @(negedge clk);
                send_elements(13, SLOT_ELEMENTS - 1, SLOT_ELEMENTS, ok);
            end else begin
                fork
                    send_elements(13, SLOT_ELEMENTS - 1, SLOT_ELEMENTS, ok);
                    begin
                        repeat (offset) @(negedge clk);
                        cfg_enable = 1'b0;
                    end
                join
            end
            repeat (DROP_LIMIT) @(negedge clk);
            hold_lists = 1'b0;
            wait_idle("after the disable");
            if (drops_seen.size() > 1 || (drops_seen.size() == 1 && drops_seen[0] != 13)) begin
                fail($sformatf("offset %0d: drop reports %p, expected at most one for slot 13", offset, drops_seen));
            end
            $display("-- offset %0d: %0d done pulses, %0d drop reports", offset, dones_seen.size(), drops_seen.size());
            expect_answers("around the disable", 1, drops_seen.size());
            cfg_enable = 1'b1;
            repeat (4) @(negedge clk);
            send_slot(13, ok);
            wait_idle("slot 13 again");
            expect_answers("slot 13 again", 1, 0);
            cfg_enable = 1'b0;
            wait_idle("disabled");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("%0d errors", errors);
        end
        $finish;
    end

endmodule
