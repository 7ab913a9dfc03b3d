// Soft buffer deadline testbench

`timescale 1ns / 1ps

module soft_buffer_tb;

    localparam int DEADLINE = 100;
    localparam int STREAM_LATENCY = 10;
    localparam int READY_TIMEOUT = 50;
    localparam int NEAR_LEAD = 20;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [3:0]  result_valid = '0;
    logic [3:0]  result_ready;
    logic [63:0] result_data [4];
    logic [3:0]  cfg_enable = 4'b0011;
    logic [3:0]  stat_slot_end = '0;
    logic [4:0]  stat_slot [4];
    logic [3:0]  stat_done = '0;
    logic [4:0]  stat_done_slot [4];
    logic [3:0]  stat_dropped = '0;
    logic [3:0]  timer_start;
    logic [3:0]  timer_stop;
    logic [3:0]  timer_expired;
    logic [3:0]  timer_near;
    logic        soft_valid;
    logic        soft_last;
    logic [63:0] soft_data;
    logic [3:0]  deadline_missed;
    logic        stream_active;
    logic        frame_pulse;
    logic [31:0] frame_count;

    always #0.5 clk = ~clk;

    soft_buffer dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .result_valid    (result_valid),
        .result_ready    (result_ready),
        .result_data     (result_data),
        .cfg_enable      (cfg_enable),
        .stat_slot_end   (stat_slot_end),
        .stat_slot       (stat_slot),
        .stat_done       (stat_done),
        .stat_done_slot  (stat_done_slot),
        .stat_dropped    (stat_dropped),
        .timer_start     (timer_start),
        .timer_stop      (timer_stop),
        .timer_expired   (timer_expired),
        .timer_near      (timer_near),
        .soft_valid      (soft_valid),
        .soft_last       (soft_last),
        .soft_data       (soft_data),
        .deadline_missed (deadline_missed),
        .stream_active   (stream_active)
    );

    frame_timing #(.NEAR_LEAD(NEAR_LEAD)) u_timing (
        .clk           (clk),
        .rst_n         (rst_n),
        .frame_strobe  (1'b0),
        .deadline      (17'(DEADLINE)),
        .timer_start   (timer_start),
        .timer_stop    (timer_stop),
        .timer_expired (timer_expired),
        .timer_near    (timer_near),
        .frame_pulse   (frame_pulse),
        .frame_count   (frame_count)
    );

    int          errors = 0;
    int          cycle = 0;
    logic [63:0] streamed [$];
    int          lasts = 0;
    int          first_valid = -1;
    logic [3:0]  missed_seen = '0;
    logic        in_stream = 1'b0;
    int          stream_starts [$];
    logic [7:0]  last_address;

    // Reporting

    task automatic fail(input string message);
        errors++;
        $display("FAIL %s", message);
    endtask

    task automatic expect_value(input string what, input int got, input int expected);
        if (got != expected) begin
            fail($sformatf("%s: got %0d, expected %0d", what, got, expected));
        end else begin
            $display("ok   %s: %0d", what, got);
        end
    endtask

    // East edge monitor

    // Check the stream format as it goes: no gap, increasing addresses, soft_last on the last record.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > 500000) begin
            fail("watchdog");
            $display("BENCH FAIL");
            $finish;
        end
        missed_seen |= deadline_missed;
        if (rst_n && soft_valid) begin
            if (first_valid < 0) begin
                first_valid = cycle;
            end
            if (!in_stream) begin
                stream_starts.push_back(cycle);
            end
            if (in_stream && soft_data[51:44] <= last_address) begin
                fail($sformatf("stream address %0d after %0d", soft_data[51:44], last_address));
            end
            streamed.push_back(soft_data);
            last_address = soft_data[51:44];
            in_stream = !soft_last;
            if (soft_last) begin
                lasts++;
            end
        end else if (in_stream) begin
            fail("gap in a stream before soft_last");
            in_stream = 1'b0;
        end
        if (rst_n && soft_last && !soft_valid) begin
            fail("soft_last without soft_valid");
        end
    end

    // Stimulus

    task automatic tick(input int count = 1);
        repeat (count) @(negedge clk);
    endtask

    task automatic slot_end(input int carrier, input int ns);
        stat_slot_end[carrier] = 1'b1;
        stat_slot[carrier] = 5'(ns);
        tick();
        stat_slot_end[carrier] = 1'b0;
    endtask

    task automatic slot_done(input int carrier, input int ns);
        stat_done[carrier] = 1'b1;
        stat_done_slot[carrier] = 5'(ns);
        tick();
        stat_done[carrier] = 1'b0;
    endtask

    task automatic slot_dropped(input int carrier, input int ns);
        stat_dropped[carrier] = 1'b1;
        stat_done_slot[carrier] = 5'(ns);
        tick();
        stat_dropped[carrier] = 1'b0;
    endtask

    // Offer one record and hold it until the buffer takes it.
    task automatic offer(input int carrier, input int ns, input int user);
        offer_wait(carrier, ns, user, READY_TIMEOUT);
    endtask

    task automatic offer_wait(input int carrier, input int ns, input int user, input int timeout);
        int waited = 0;
        result_data[carrier] = (64'(ns) << 52) | (64'(carrier) << 50) | (64'(user) << 44) | 64'(cycle);
        result_valid[carrier] = 1'b1;
        tick();
        while (result_ready[carrier] !== 1'b1) begin
            waited++;
            if (waited > timeout) begin
                fail($sformatf("carrier %0d slot %0d user %0d not taken", carrier, ns, user));
                break;
            end
            tick();
        end
        tick();
        result_valid[carrier] = 1'b0;
    endtask

    task automatic clear_seen();
        streamed.delete();
        stream_starts.delete();
        lasts = 0;
        first_valid = -1;
        missed_seen = '0;
    endtask

    task automatic wait_idle();
        tick(3);
        while (stream_active || soft_valid) begin
            tick();
        end
        tick(5);
    endtask

    task automatic wait_stream();
        int waited = 0;
        while (first_valid < 0 && waited < 4 * DEADLINE) begin
            tick();
            waited++;
        end
        wait_idle();
    endtask

    // Check that the stream started within a few cycles after the deadline counted from a given cycle.
    task automatic expect_deadline_from(input string what, input int from);
        if (first_valid <= from + DEADLINE || first_valid > from + DEADLINE + STREAM_LATENCY) begin
            fail($sformatf("%s: stream %0d cycles after the count started, expected %0d to %0d", what,
                           first_valid - from, DEADLINE + 1, DEADLINE + STREAM_LATENCY));
        end else begin
            $display("ok   %s: stream %0d cycles after the count started", what, first_valid - from);
        end
    endtask

    // Runs

    initial begin
        int first_end;
        int second_end;
        int ns;
        for (int carrier = 0; carrier < 4; carrier++) begin
            result_data[carrier] = '0;
            stat_slot[carrier] = '0;
            stat_done_slot[carrier] = '0;
        end
        tick(3);
        rst_n = 1'b1;
        tick(3);

        // late carrier inside the deadline, done after the first count would have run out
        $display("-- carrier 1 ends 70 cycles late and finishes 160 cycles after carrier 0");
        clear_seen();
        slot_end(0, 6);
        first_end = cycle;
        offer(0, 6, 1);
        slot_done(0, 6);
        tick(first_end + 70 - cycle);
        slot_end(1, 6);
        offer(1, 6, 2);
        tick(first_end + 160 - cycle);
        slot_done(1, 6);
        wait_stream();
        expect_value("records of slot 6", streamed.size(), 2);
        if (streamed.size() == 2) begin
            expect_value("second record's carrier", int'(streamed[1][51:50]), 1);
        end
        expect_value("soft_last pulses", lasts, 1);
        expect_value("missed bits", missed_seen, 0);

        // late carrier that never finishes: the count runs from its slot end
        $display("-- carrier 1 ends 60 cycles late and never finishes");
        clear_seen();
        slot_end(0, 8);
        offer(0, 8, 3);
        slot_done(0, 8);
        tick(58);
        slot_end(1, 8);
        second_end = cycle;
        wait_stream();
        expect_deadline_from("deadline from the last slot end", second_end);
        expect_value("records of slot 8", streamed.size(), 1);
        expect_value("missed bits", missed_seen, 4'b0010);
        slot_done(1, 8);

        // late carrier beyond the deadline: streamed without it, once
        $display("-- carrier 1 ends 150 cycles late");
        clear_seen();
        slot_end(0, 10);
        first_end = cycle;
        offer(0, 10, 4);
        slot_done(0, 10);
        wait_stream();
        expect_deadline_from("deadline from the first slot end", first_end);
        expect_value("missed bits at the deadline", missed_seen, 4'b0010);
        missed_seen = '0;
        tick(first_end + 150 - cycle);
        slot_end(1, 10);
        offer(1, 10, 5);
        slot_done(1, 10);
        tick(3 * DEADLINE);
        expect_value("missed bits at the late slot end", missed_seen, 4'b0010);
        expect_value("records of slot 10", streamed.size(), 1);
        expect_value("soft_last pulses", lasts, 1);
        expect_value("stream active", stream_active, 0);

        // next slot of the parity
        $display("-- slot 12 after the late carrier");
        clear_seen();
        slot_end(1, 12);
        slot_end(0, 12);
        offer(1, 12, 6);
        offer(0, 12, 7);
        slot_done(0, 12);
        slot_done(1, 12);
        wait_stream();
        expect_value("records of slot 12", streamed.size(), 2);
        expect_value("missed bits", missed_seen, 0);

        // second slot end around the expiry of the first count
        $display("-- second slot end 95 to 110 cycles after the first");
        for (int offset = 95; offset <= 110; offset++) begin
            ns = 2 * (offset % 10);
            clear_seen();
            slot_end(0, ns);
            first_end = cycle;
            offer(0, ns, 8);
            slot_done(0, ns);
            tick(first_end + offset - cycle);
            slot_end(1, ns);
            second_end = cycle;
            tick(2 * DEADLINE);
            wait_idle();
            if (streamed.size() != 1 || lasts != 1 || missed_seen != 4'b0010) begin
                fail($sformatf("offset %0d: %0d records, %0d soft_last, missed %b", offset, streamed.size(), lasts,
                               missed_seen));
            end
            if (first_valid <= first_end + DEADLINE) begin
                fail($sformatf("offset %0d: stream %0d cycles after the first end", offset, first_valid - first_end));
            end
            if (offset < DEADLINE - 2 && first_valid <= second_end + DEADLINE) begin
                fail($sformatf("offset %0d: count not restarted, stream %0d cycles after the second end", offset,
                               first_valid - second_end));
            end
            $display("offset %0d: stream %0d cycles after the second end", offset, first_valid - second_end);
            slot_done(1, ns);
            tick(2 * DEADLINE);
        end

        // late slot end during the stream and while idle
        $display("-- carrier 1 ends slot 14 during its stream and after it");
        clear_seen();
        tick(2 * DEADLINE);
        slot_end(0, 14);
        offer(0, 14, 9);
        offer(0, 14, 10);
        slot_done(0, 14);
        while (soft_valid !== 1'b1) begin
            tick();
        end
        slot_end(1, 14);
        wait_idle();
        slot_done(1, 14);
        expect_value("missed bits, late during the stream", missed_seen, 4'b0010);
        missed_seen = '0;
        tick(20);
        slot_end(1, 14);
        offer(1, 14, 11);
        slot_done(1, 14);
        tick(50);
        expect_value("records of slot 14", streamed.size(), 2);
        expect_value("soft_last pulses", lasts, 1);
        expect_value("missed bits, late while idle", missed_seen, 4'b0010);

        // same slot number once the parity has been idle past the deadline
        $display("-- slot 14 again after the deadline");
        tick(2 * DEADLINE);
        clear_seen();
        slot_end(0, 14);
        offer(0, 14, 12);
        slot_done(0, 14);
        slot_end(1, 14);
        slot_done(1, 14);
        wait_stream();
        expect_value("records of the new slot 14", streamed.size(), 1);
        expect_value("missed bits", missed_seen, 0);

        // next slot's end around the start of a stream
        $display("-- slot 0 ends as slot 18 starts streaming");
        for (int offset = -5; offset <= 3; offset++) begin
            clear_seen();
            slot_end(0, 18);
            slot_end(1, 18);
            offer(0, 18, 13);
            slot_done(0, 18);
            slot_done(1, 18);
            tick(3 + offset);
            slot_end(0, 0);
            offer(0, 0, 14);
            slot_done(0, 0);
            slot_end(1, 0);
            slot_done(1, 0);
            wait_idle();
            tick(10);
            expect_value($sformatf("offset %0d, soft_last pulses", offset), lasts, 2);
            expect_value($sformatf("offset %0d, records", offset), streamed.size(), 2);
            if (streamed.size() == 2) begin
                expect_value("first record's slot", int'(streamed[0][56:52]), 18);
            end
            expect_value("missed bits", missed_seen, 0);
            tick(3 * DEADLINE);
            slot_end(0, 2);
            slot_end(1, 2);
            slot_done(0, 2);
            slot_done(1, 2);
            wait_idle();
            tick(3 * DEADLINE);
        end

        // records of a slot that streamed before the slot that the parity streamed last
        $display("-- carrier 0's records of slot 4 arrive after slot 6 has streamed");
        tick(3 * DEADLINE);
        clear_seen();
        slot_end(0, 4);
        tick(DEADLINE + 20);
        expect_value("missed bits of slot 4", missed_seen, 4'b0011);
        slot_end(0, 6);
        slot_end(1, 6);
        offer(0, 6, 15);
        offer(1, 6, 16);
        slot_done(0, 6);
        slot_done(1, 6);
        wait_stream();
        offer(0, 4, 17);
        slot_done(0, 4);
        tick(20);
        slot_end(0, 8);
        slot_end(1, 8);
        offer(0, 8, 18);
        offer(1, 8, 19);
        slot_done(0, 8);
        slot_done(1, 8);
        tick(50);
        expect_value("records of slots 6 and 8", streamed.size(), 4);
        expect_value("soft_last pulses", lasts, 2);
        expect_value("missed bits", missed_seen, 4'b0011);

        // a late slot end while another slot is open, its records after that slot's stream
        $display("-- carrier 1 ends slot 10 late while slot 12 is open");
        tick(3 * DEADLINE);
        clear_seen();
        cfg_enable = 4'b0001;
        slot_end(0, 10);
        offer(0, 10, 20);
        slot_done(0, 10);
        wait_stream();
        cfg_enable = 4'b0011;
        tick(DEADLINE + 20);
        slot_end(0, 12);
        offer(0, 12, 21);
        slot_done(0, 12);
        tick(20);
        slot_end(1, 10);
        tick(3);
        expect_value("missed bits of the late slot end", missed_seen, 4'b0010);
        tick(DEADLINE);
        wait_idle();
        expect_value("records of slots 10 and 12", streamed.size(), 2);
        offer(1, 10, 22);
        slot_done(1, 10);
        tick(20);
        clear_seen();
        slot_end(0, 14);
        slot_end(1, 14);
        offer(0, 14, 23);
        offer(1, 14, 24);
        slot_done(0, 14);
        slot_done(1, 14);
        tick(50);
        expect_value("records of slot 14", streamed.size(), 2);
        expect_value("missed bits of slot 14", missed_seen, 0);

        // a carrier that ends the open slot again after its stat_done
        $display("-- carrier 0 ends slot 16 again after finishing it");
        tick(3 * DEADLINE);
        clear_seen();
        slot_end(0, 16);
        offer(0, 16, 25);
        slot_done(0, 16);
        slot_end(0, 16);
        slot_end(1, 16);
        offer(1, 16, 26);
        slot_done(1, 16);
        wait_stream();
        slot_end(0, 18);
        slot_end(1, 18);
        offer(0, 18, 27);
        slot_done(0, 18);
        slot_done(1, 18);
        wait_stream();
        offer(0, 16, 28);
        slot_done(0, 16);
        tick(20);
        slot_end(0, 0);
        slot_end(1, 0);
        offer(0, 0, 29);
        offer(1, 0, 30);
        slot_done(0, 0);
        slot_done(1, 0);
        tick(50);
        expect_value("records of slots 16, 18 and 0", streamed.size(), 5);
        expect_value("soft_last pulses", lasts, 3);
        expect_value("missed bits", missed_seen, 0);

        // a remembered slot's count runs from its own last slot end
        $display("-- slot 4 remembered while slot 2 is open");
        tick(3 * DEADLINE);
        clear_seen();
        slot_end(0, 2);
        slot_end(1, 2);
        tick(5);
        slot_end(0, 4);
        slot_end(1, 4);
        second_end = cycle;
        tick(50);
        offer(0, 2, 31);
        slot_done(0, 2);
        slot_done(1, 2);
        wait_stream();
        expect_value("records of slot 2", streamed.size(), 1);
        clear_seen();
        offer(0, 4, 32);
        slot_done(0, 4);
        wait_stream();
        expect_deadline_from("remembered slot's deadline from its slot end", second_end);
        expect_value("records of slot 4", streamed.size(), 1);
        expect_value("missed bits of slot 4", missed_seen, 4'b0010);
        slot_done(1, 4);

        // a remembered slot whose records come after its count has run out
        $display("-- slot 8 remembered while slot 6 is open, its records after its deadline");
        tick(3 * DEADLINE);
        clear_seen();
        slot_end(0, 6);
        slot_end(1, 6);
        tick(5);
        slot_end(0, 8);
        slot_end(1, 8);
        offer(0, 6, 33);
        slot_done(0, 6);
        tick(55);
        slot_end(1, 6);
        wait_stream();
        tick(20);
        expect_value("records of slot 6", streamed.size(), 1);
        expect_value("missed bits of slots 6 and 8", missed_seen, 4'b0011);
        offer(0, 8, 34);
        slot_done(0, 8);
        slot_done(1, 8);
        tick(3 * DEADLINE);
        expect_value("records after slot 8's deadline", streamed.size(), 1);
        expect_value("stream active", stream_active, 0);
        slot_done(1, 6);
        slot_done(1, 6);

        // a late slot end twice: the records of both processings are dropped, also
        // after the parity has streamed another slot
        $display("-- carrier 1 ends slot 10 late twice, its second records after slot 12's stream");
        tick(3 * DEADLINE);
        clear_seen();
        cfg_enable = 4'b0001;
        slot_end(0, 10);
        offer(0, 10, 40);
        slot_done(0, 10);
        wait_stream();
        cfg_enable = 4'b0011;
        tick(20);
        slot_end(0, 12);
        offer(0, 12, 41);
        slot_done(0, 12);
        slot_end(1, 10);
        tick(5);
        slot_end(1, 10);
        tick(3);
        expect_value("missed bits of the late slot ends", missed_seen, 4'b0010);
        offer(1, 10, 42);
        slot_done(1, 10);
        wait_idle();
        tick(DEADLINE);
        wait_idle();
        expect_value("records of slots 10 and 12", streamed.size(), 2);
        expect_value("soft_last pulses", lasts, 2);
        offer(1, 10, 43);
        offer(1, 10, 44);
        slot_done(1, 10);
        tick(20);
        clear_seen();
        slot_end(0, 14);
        slot_end(1, 14);
        offer(0, 14, 45);
        offer(1, 14, 46);
        slot_done(0, 14);
        slot_done(1, 14);
        tick(50);
        expect_value("records of slot 14", streamed.size(), 2);
        expect_value("missed bits of slot 14", missed_seen, 0);

        // a carrier that ends the open slot twice before its first stat_done: the
        // second processing's records are dropped after another slot's stream
        $display("-- carrier 1 ends slot 16 twice before finishing it, its second records after slot 18");
        tick(3 * DEADLINE);
        clear_seen();
        slot_end(0, 16);
        slot_end(1, 16);
        tick(3);
        slot_end(1, 16);
        offer(0, 16, 47);
        offer(1, 16, 48);
        slot_done(0, 16);
        slot_done(1, 16);
        wait_stream();
        slot_end(0, 18);
        slot_end(1, 18);
        offer(0, 18, 49);
        slot_done(0, 18);
        slot_done(1, 18);
        tick(20);
        wait_idle();
        expect_value("records of slots 16 and 18", streamed.size(), 3);
        offer(1, 16, 50);
        slot_done(1, 16);
        tick(20);
        clear_seen();
        slot_end(0, 0);
        slot_end(1, 0);
        offer(0, 0, 51);
        offer(1, 0, 52);
        slot_done(0, 0);
        slot_done(1, 0);
        tick(50);
        expect_value("records of slot 0", streamed.size(), 2);
        expect_value("soft_last pulses", lasts, 1);
        expect_value("missed bits", missed_seen, 0);

        // A remembered slot near its deadline takes the parity from an open slot
        // whose count was restarted: the open slot streams first with what has
        // arrived, and the remembered slot by its own deadline with its records.
        $display("-- slot 4 remembered while slot 2 is held open past slot 4's deadline");
        tick(3 * DEADLINE);
        clear_seen();
        cfg_enable = 4'b0111;
        slot_end(0, 2);
        offer(0, 2, 53);
        slot_done(0, 2);
        slot_end(0, 4);
        second_end = cycle;
        fork
            begin
                offer_wait(0, 4, 54, 4 * DEADLINE);
                slot_done(0, 4);
            end
            begin
                tick(second_end + 50 - cycle);
                slot_end(1, 2);
                offer(1, 2, 55);
                slot_done(1, 2);
            end
        join
        tick(3 * DEADLINE);
        expect_value("streams of slots 2 and 4", stream_starts.size(), 2);
        expect_value("records of slots 2 and 4", streamed.size(), 3);
        if (streamed.size() == 3) begin
            expect_value("slot of the first stream", int'(streamed[0][56:52]), 2);
            expect_value("slot of the second stream", int'(streamed[2][56:52]), 4);
        end
        if (stream_starts.size() == 2) begin
            if (stream_starts[1] <= second_end || stream_starts[1] > second_end + DEADLINE + STREAM_LATENCY) begin
                fail($sformatf("remembered slot 4 streamed %0d cycles after its slot end, expected at most %0d",
                               stream_starts[1] - second_end, DEADLINE + STREAM_LATENCY));
            end else begin
                $display("ok   remembered slot 4 streamed %0d cycles after its slot end", stream_starts[1] - second_end);
            end
        end
        expect_value("missed bits of slots 2 and 4", missed_seen, 4'b0110);
        expect_value("stream active", stream_active, 0);
        cfg_enable = 4'b0011;

        // A late processing whose records and stat_done come while a new slot
        // of the same number is open: they answer the late slot end and are
        // dropped, and the new slot waits for its deadline.
        $display("-- carrier 1 ends slot 10 late, and its processing ends while a new slot 10 is open");
        tick(3 * DEADLINE);
        clear_seen();
        cfg_enable = 4'b0001;
        slot_end(0, 10);
        offer(0, 10, 56);
        slot_done(0, 10);
        wait_stream();
        cfg_enable = 4'b0011;
        tick(20);
        slot_end(1, 10);
        tick(3);
        expect_value("missed bits of the late slot end", missed_seen, 4'b0010);
        tick(DEADLINE + 10);
        clear_seen();
        slot_end(0, 10);
        second_end = cycle;
        offer(1, 10, 57);
        offer(1, 10, 58);
        slot_done(1, 10);
        offer(0, 10, 59);
        slot_done(0, 10);
        wait_stream();
        expect_deadline_from("new slot 10 at its deadline", second_end);
        expect_value("records of the new slot 10", streamed.size(), 1);
        if (streamed.size() == 1) begin
            expect_value("carrier of the new slot 10's record", int'(streamed[0][51:50]), 0);
        end
        expect_value("missed bits of the new slot 10", missed_seen, 4'b0010);

        // The same while the new slot is remembered behind another slot.
        $display("-- carrier 1 ends slot 12 late, and its processing ends while a new slot 12 is remembered");
        tick(3 * DEADLINE);
        clear_seen();
        cfg_enable = 4'b0001;
        slot_end(0, 12);
        offer(0, 12, 60);
        slot_done(0, 12);
        wait_stream();
        clear_seen();
        cfg_enable = 4'b0011;
        tick(20);
        slot_end(0, 14);
        offer(0, 14, 61);
        slot_done(0, 14);
        tick(5);
        slot_end(1, 12);
        tick(3);
        expect_value("missed bits of the late slot end", missed_seen, 4'b0010);
        wait_stream();
        expect_value("records of slot 14", streamed.size(), 1);
        clear_seen();
        slot_end(0, 16);
        offer(0, 16, 62);
        slot_done(0, 16);
        tick(5);
        slot_end(0, 12);
        second_end = cycle;
        fork
            begin
                offer_wait(1, 12, 63, 4 * DEADLINE);
                slot_done(1, 12);
            end
            begin
                offer_wait(0, 12, 1, 4 * DEADLINE);
                slot_done(0, 12);
            end
        join
        tick(3 * DEADLINE);
        expect_value("streams of slots 16 and 12", stream_starts.size(), 2);
        expect_value("records of slots 16 and 12", streamed.size(), 2);
        if (streamed.size() == 2) begin
            expect_value("slot of the second stream", int'(streamed[1][56:52]), 12);
            expect_value("carrier of the new slot 12's record", int'(streamed[1][51:50]), 0);
        end
        if (stream_starts.size() == 2) begin
            if (stream_starts[1] <= second_end + DEADLINE || stream_starts[1] > second_end + DEADLINE + STREAM_LATENCY) begin
                fail($sformatf("new slot 12 streamed %0d cycles after its slot end, expected %0d to %0d",
                               stream_starts[1] - second_end, DEADLINE + 1, DEADLINE + STREAM_LATENCY));
            end else begin
                $display("ok   new slot 12 streamed %0d cycles after its slot end", stream_starts[1] - second_end);
            end
        end
        expect_value("missed bits of slots 16 and 12", missed_seen, 4'b0010);

        // Disabling a carrier drops its queued slots, and the partition reports
        // each drop. Its next processing of the same slot number then counts.
        $display("-- carrier 1 is disabled while it owes slot 4, and ends slot 4 again once enabled");
        tick(3 * DEADLINE);
        clear_seen();
        slot_end(0, 2);
        slot_end(1, 2);
        slot_end(1, 4);
        offer(0, 2, 2);
        offer(1, 2, 3);
        slot_done(0, 2);
        slot_done(1, 2);
        cfg_enable = 4'b0001;
        tick(3);
        slot_dropped(1, 4);
        wait_stream();
        expect_value("records of slot 2", streamed.size(), 2);
        tick(3 * DEADLINE);
        cfg_enable = 4'b0011;
        tick(3 * DEADLINE);
        clear_seen();
        slot_end(0, 4);
        slot_end(1, 4);
        offer(0, 4, 4);
        offer(1, 4, 5);
        slot_done(0, 4);
        slot_done(1, 4);
        tick(50);
        expect_value("records of the new slot 4", streamed.size(), 2);
        expect_value("soft_last pulses", lasts, 1);
        expect_value("missed bits of the new slot 4", missed_seen, 0);

        // A carrier enabled again while it still runs slot 0: slot 1, which
        // the disable dropped, is forgotten at its drop report, so the next
        // slot 1 is matched to its own slot end.
        $display("-- carrier 1 is disabled with slot 1 queued behind slot 0, and enabled again while busy");
        tick(3 * DEADLINE);
        clear_seen();
        cfg_enable = 4'b0010;
        slot_end(1, 0);
        slot_end(1, 1);
        tick(20);
        cfg_enable = 4'b0000;
        tick(3);
        slot_dropped(1, 1);
        tick(5);
        cfg_enable = 4'b0010;
        offer(1, 0, 6);
        slot_done(1, 0);
        tick(3 * DEADLINE);
        expect_value("records of the dropped slots", streamed.size(), 0);
        clear_seen();
        slot_end(1, 1);
        offer(1, 1, 7);
        offer(1, 1, 8);
        slot_done(1, 1);
        tick(50);
        expect_value("records of the new slot 1", streamed.size(), 2);
        expect_value("missed bits of the new slot 1", missed_seen, 0);
        tick(3 * DEADLINE);
        clear_seen();
        slot_end(1, 0);
        offer(1, 0, 9);
        slot_done(1, 0);
        tick(50);
        expect_value("records of the new slot 0", streamed.size(), 1);
        expect_value("missed bits of the new slot 0", missed_seen, 0);

        // A drop report takes the newest slot end of its number. Here carrier 1
        // still runs a late slot end of slot 10 when its slot end of a new slot
        // 10 is dropped, so the late records stay out of the new slot.
        $display("-- carrier 1's new slot 10 is dropped while its late slot 10 still runs");
        tick(3 * DEADLINE);
        clear_seen();
        cfg_enable = 4'b0001;
        slot_end(0, 10);
        offer(0, 10, 10);
        slot_done(0, 10);
        wait_stream();
        cfg_enable = 4'b0011;
        tick(20);
        slot_end(1, 10);
        tick(DEADLINE + 10);
        clear_seen();
        slot_end(0, 10);
        second_end = cycle;
        slot_end(1, 10);
        cfg_enable = 4'b0001;
        tick(3);
        slot_dropped(1, 10);
        tick(5);
        cfg_enable = 4'b0011;
        offer(1, 10, 11);
        slot_done(1, 10);
        offer(0, 10, 12);
        slot_done(0, 10);
        wait_stream();
        expect_deadline_from("new slot 10 at its deadline", second_end);
        expect_value("records of the new slot 10", streamed.size(), 1);
        if (streamed.size() == 1) begin
            expect_value("carrier of the new slot 10's record", int'(streamed[0][51:50]), 0);
        end
        expect_value("missed bits of the new slot 10", missed_seen, 4'b0010);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
