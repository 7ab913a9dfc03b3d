// Carrier disable testbench

`timescale 1ns / 1ps

module carrier_disable_tb;

    // register map
    localparam logic [11:0] CARRIER_CFG = 12'h000;
    localparam logic [11:0] DEADLINE    = 12'h010;
    localparam logic [11:0] IRQ_STATUS  = 12'h014;
    localparam logic [11:0] STATUS      = 12'h024;
    localparam logic [11:0] USER_TABLE  = 12'h400;

    // IRQ_STATUS deadline-missed group
    localparam int MISSED = 4;

    // slots and users
    localparam int SLOT_ELEMENTS = 84;
    localparam int USERS         = 36;
    localparam int CELL_ID       = 57;
    localparam int WINDOW        = 1;

    // A slot of 36 users takes about 17,500 cycles from its last element to its stream, and one queued
    // behind another twice that, so DEADLINE is lowered only to 40,000 to keep every slot within it.
    localparam int DEADLINE_CYCLES = 40000;

    // timing
    localparam real CLK_PERIOD      = 0.9042;
    localparam real PCLK_PERIOD     = 10.0;
    localparam int  LATE_MARGIN     = 200;
    localparam int  FIRST_LIMIT     = 8;
    localparam int  STUCK_WATCH     = 2000;
    localparam int  BUSY_LIMIT      = 40000;
    localparam int  APB_LIMIT       = 100;
    localparam int  SETUP_LEAD      = 5;

    // Allow 2 cycles over the documented gap after a first element before calling the pair held, so that
    // a register stage added at the port does not read as the fault.
    localparam int READY_SLACK = 2;

    // A slot streams at the latest DEADLINE + 3 cycles after its last slot end, and a full stream with
    // its start moved by late records ends about 200 cycles later, so wait twice that.
    localparam int STREAM_LIMIT = DEADLINE_CYCLES + 400;

    // Sweep the last element from 6 cycles ahead of the disable to 4 after it. The write goes out only once
    // the last element is held, so with the measured latency of 8 cycles, -6 is the earliest that can be placed.
    localparam int SWEEP_FIRST     = -6;
    localparam int SWEEP_LAST      = 4;
    localparam int LATENCY_SAMPLES = 3;

    // clocks
    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial begin
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    // Start pclk off the clk grid, as an unrelated source would be.
    initial begin
        #3.3;
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // device under test
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic         grid_valid [4];
    logic         grid_ready [4];
    logic [255:0] grid_data [4];
    logic [14:0]  grid_tag [4];
    logic         soft_valid;
    logic         soft_last;
    logic [63:0]  soft_data;
    logic [11:0]  paddr = '0;
    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [31:0]  pwdata = '0;
    logic [3:0]   pstrb = '0;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;
    logic         irq;
    logic [91:0]  scan_out;

    pucch_rx dut (
        .clk          (clk),
        .pclk         (pclk),
        .rst_n        (rst_n),
        .presetn      (presetn),
        .grid0_valid  (grid_valid[0]),
        .grid0_ready  (grid_ready[0]),
        .grid0_data   (grid_data[0]),
        .grid0_tag    (grid_tag[0]),
        .grid1_valid  (grid_valid[1]),
        .grid1_ready  (grid_ready[1]),
        .grid1_data   (grid_data[1]),
        .grid1_tag    (grid_tag[1]),
        .grid2_valid  (grid_valid[2]),
        .grid2_ready  (grid_ready[2]),
        .grid2_data   (grid_data[2]),
        .grid2_tag    (grid_tag[2]),
        .grid3_valid  (grid_valid[3]),
        .grid3_ready  (grid_ready[3]),
        .grid3_data   (grid_data[3]),
        .grid3_tag    (grid_tag[3]),
        .soft_valid   (soft_valid),
        .soft_last    (soft_last),
        .soft_data    (soft_data),
        .paddr        (paddr),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .pwdata       (pwdata),
        .pstrb        (pstrb),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .irq          (irq),
        .frame_strobe (1'b0),
        .scan_en      (1'b0),
        .scan_in      (92'd0),
        .scan_out     (scan_out)
    );

    // run state
    string  case_name = "";
    string  first_failure = "";
    string  phase = "";
    int     failures = 0;
    logic   stop_at_failure = 1'b1;
    longint cycle = 0;
    longint watchdog_limit = 100000;
    logic   running = 1'b0;

    // Reporting

    // End the case at the first failed check, unless stop_at_failure lets a sweep go on.
    task automatic note_failure(input string message);
        failures++;
        $display("FAIL: cycle %0d: %s%s", cycle, phase, message);
        if (failures == 1) begin
            first_failure = $sformatf("cycle %0d: %s%s", cycle, phase, message);
        end
        if (stop_at_failure) begin
            finish_case();
        end
    endtask

    // Print the verdict ahead of $error, since Verilator stops at the first one.
    task automatic finish_case();
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %s", first_failure);
            $error("%s", first_failure);
        end
        $finish;
    endtask

    task automatic fail_now(input string message);
        stop_at_failure = 1'b1;
        note_failure(message);
    endtask

    // Watchdog

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == watchdog_limit) begin
            fail_now($sformatf("watchdog: case %s still running after %0d cycles", case_name, cycle));
        end
    end

    // APB master

    longint apb_setup_cycle = 0;
    int     apb_setups = 0;

    // Drive at the falling edge of pclk and let the slave sample at the rising edge. The access starts
    // no earlier than the pclk cycle whose setup edge falls at or after cycle `earliest`.
    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                input longint earliest, output logic [31:0] rdata, output longint answer_cycle);
        int waited = 0;

        // setup phase
        do begin
            @(negedge pclk);
        end while (cycle + SETUP_LEAD < earliest);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = wdata;
        pstrb = 4'hf;
        @(posedge pclk);
        apb_setup_cycle = cycle;
        apb_setups++;

        // access phase until pready
        @(negedge pclk);
        penable = 1'b1;
        while (pready !== 1'b1) begin
            waited++;
            if (waited > APB_LIMIT) begin
                fail_now($sformatf("APB %s of %03h got no pready", write ? "write" : "read", address));
            end
            @(negedge pclk);
        end
        rdata = prdata;
        if (pslverr !== 1'b0) begin
            fail_now($sformatf("APB %s of %03h ended with pslverr %b", write ? "write" : "read", address, pslverr));
        end
        @(posedge pclk);
        answer_cycle = cycle;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] rdata;
        longint answer;
        apb_transfer(1'b1, address, value, 0, rdata, answer);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        longint answer;
        apb_transfer(1'b0, address, '0, 0, value, answer);
    endtask

    // Write a carrier's enable near a given cycle and report when the write was taken and answered.
    task automatic write_enable_near(input int carrier, input logic enable, input longint target,
                                     input longint reference, input string reference_name,
                                     output longint setup_cycle);
        logic [31:0] rdata;
        longint answer;
        apb_transfer(1'b1, CARRIER_CFG + 12'(carrier * 4), carrier_word(enable), target, rdata, answer);
        setup_cycle = apb_setup_cycle;
        $display("-- cycle %0d: CARRIER_CFG %0d enable %0d, setup at cycle %0d (%0d after %s), answered at %0d",
                 cycle, carrier, enable, setup_cycle, setup_cycle - reference, reference_name, answer);
    endtask

    // Table and configuration

    function automatic logic [31:0] carrier_word(input logic enable);
        return (32'(CELL_ID) << 16) | (32'(WINDOW) << 2) | 32'(enable);
    endfunction

    // Fill the PRB's 36 bins, one shift and cover each, in both parities.
    function automatic logic [31:0] user_word(input int user);
        int shift = user % 12;
        int orthogonal_cover = user / 12;
        logic [31:0] word = '0;
        word[0] = 1'b1;
        word[2:1] = 2'(user % 3);
        word[8:5] = 4'(shift);
        word[10:9] = 2'(orthogonal_cover);
        word[16:13] = 4'((shift + 6) % 12);
        word[18:17] = 2'(orthogonal_cover);
        word[19] = 1'(user % 2);
        word[20] = 1'(shift % 2);
        return word;
    endfunction

    // Write every word of the carrier, because the table is not reset.
    task automatic load_table(input int carrier);
        for (int user = 0; user < 64; user++) begin
            write_register(USER_TABLE + 12'((carrier * 64 + user) * 4), user < USERS ? user_word(user) : 32'd0);
        end
        $display("-- cycle %0d: table of carrier %0d loaded, %0d users in PRB 0", cycle, carrier, USERS);
    endtask

    task automatic configure(input int carrier);
        write_register(DEADLINE, 32'(DEADLINE_CYCLES));
        write_register(CARRIER_CFG + 12'(carrier * 4), carrier_word(1'b1));
        $display("-- cycle %0d: DEADLINE %0d, carrier %0d enabled", cycle, DEADLINE_CYCLES, carrier);
    endtask

    task automatic apply_reset();
        running = 1'b0;
        for (int carrier = 0; carrier < 4; carrier++) begin
            grid_valid[carrier] = 1'b0;
            grid_data[carrier] = '0;
            grid_tag[carrier] = '0;
        end
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
        running = 1'b1;
    endtask

    // Grid feeder

    // symbol-major order with one PRB: element index = l * 12 + k
    function automatic logic [14:0] element_tag(input int ns, input int index);
        return {index == SLOT_ELEMENTS - 1, 5'(ns), 3'(index / 12), 2'd0, 4'(index % 12)};
    endfunction

    function automatic logic [255:0] element_data(input int carrier, input int ns, input int index);
        logic [31:0] state = 32'h2545_f491 ^ (32'(carrier) << 28) ^ (32'(ns) << 20) ^ 32'(index + 1);
        logic [255:0] data;
        for (int antenna = 0; antenna < 8; antenna++) begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            data[32 * antenna +: 16] = {{4{state[11]}}, state[11:0]};
            data[32 * antenna + 16 +: 16] = {{4{state[27]}}, state[27:16]};
        end
        return data;
    endfunction

    // Edge that took each element of the last slot. The last element goes out once the cycle reaches
    // release_cycle, and waits while release_cycle is negative.
    longint taken [SLOT_ELEMENTS];
    longint release_cycle = 0;
    logic   holding_last = 1'b0;

    // Drive and sample at the falling edge of clk, away from the gated port clock. After the first
    // element, element i must be taken within 3 ns + 16 + (i - 1) cycles plus the slack.
    task automatic send_slot(input int carrier, input int ns, input logic follow, output logic ok);
        int index = 0;
        int gap = 3 * ns + 16;
        longint offered = cycle;
        ok = 1'b1;

        while (index < SLOT_ELEMENTS) begin
            logic drive;
            @(negedge clk);
            drive = !(index == SLOT_ELEMENTS - 1 && (release_cycle < 0 || cycle + 1 < release_cycle));
            holding_last = index == SLOT_ELEMENTS - 1 && !drive;
            grid_valid[carrier] = drive;
            grid_tag[carrier] = element_tag(ns, index);
            grid_data[carrier] = element_data(carrier, ns, index);

            if (drive && grid_ready[carrier] === 1'b1) begin
                taken[index] = cycle + 1;
                index++;
            end else if (index == 0 && cycle + 1 - offered > FIRST_LIMIT) begin
                note_failure($sformatf("grid%0d_ready took no first element of slot %0d in %0d cycles", carrier, ns,
                                       FIRST_LIMIT));
                ok = 1'b0;
            end else if (index > 0 && drive && cycle + 1 - taken[0] > gap + index - 1 + READY_SLACK) begin
                report_stall(carrier, ns, index, gap);
                ok = 1'b0;
            end
            if (!ok) begin
                break;
            end
        end
        holding_last = 1'b0;

        if (!follow || !ok) begin
            @(negedge clk);
            grid_valid[carrier] = 1'b0;
        end
        if (ok) begin
            $display("-- cycle %0d: grid%0d took slot %0d, element 1 %0d cycles after the first, last at cycle %0d",
                     taken[0], carrier, ns, taken[1] - taken[0], taken[SLOT_ELEMENTS - 1]);
        end
    endtask

    // Keep offering the element for a while to tell a slow port from one that stays closed.
    task automatic report_stall(input int carrier, input int ns, input int index, input int gap);
        int waited = 0;
        string outcome;
        while (grid_ready[carrier] !== 1'b1 && waited < STUCK_WATCH) begin
            @(negedge clk);
            waited++;
        end
        if (grid_ready[carrier] === 1'b1) begin
            outcome = $sformatf("it rose %0d cycles after the first", cycle - taken[0]);
        end else begin
            outcome = $sformatf("grid%0d_ready still 0 at cycle %0d, %0d cycles after the first", carrier, cycle,
                                cycle - taken[0]);
        end
        note_failure({$sformatf("slot %0d: grid%0d_ready took the first element at cycle %0d ", ns, carrier, taken[0]),
                      $sformatf("but not element %0d within %0d cycles (%0d + %0d slack); %s", index,
                                gap + index - 1 + READY_SLACK, gap + index - 1, READY_SLACK, outcome)});
    endtask

    // East-edge monitor

    int     records [4][20];
    int     stream_records = 0;
    int     stream_carriers [4];
    longint last_stream_cycle = 0;

    task automatic clear_records();
        for (int carrier = 0; carrier < 4; carrier++) begin
            for (int ns = 0; ns < 20; ns++) begin
                records[carrier][ns] = 0;
            end
        end
    endtask

    always @(negedge clk) begin
        int carrier;
        int ns;
        if (running && rst_n === 1'b1) begin
            if (soft_valid === 1'b1) begin
                carrier = int'(soft_data[51:50]);
                ns = int'(soft_data[56:52]);
                if (stream_records == 0) begin
                    for (int other = 0; other < 4; other++) begin
                        stream_carriers[other] = 0;
                    end
                end
                if (ns > 19) begin
                    note_failure($sformatf("record %016h carries slot %0d", soft_data, ns));
                end else begin
                    records[carrier][ns]++;
                end
                stream_carriers[carrier]++;
                stream_records++;
                if (soft_last === 1'b1) begin
                    $display("-- cycle %0d: stream of slot %0d ends, %0d records (carriers 0 to 3: %0d %0d %0d %0d)",
                             cycle + 1, ns, stream_records, stream_carriers[0], stream_carriers[1],
                             stream_carriers[2], stream_carriers[3]);
                    stream_records = 0;
                    last_stream_cycle = cycle + 1;
                end
            end else if (soft_valid !== 1'b0) begin
                note_failure($sformatf("soft_valid is %b", soft_valid));
            end
        end
    end

    // Checks

    // Wait for the slot's stream, and read the deadline-missed bits if it falls short.
    task automatic expect_records(input int carrier, input int ns, input longint slot_end, output logic ok);
        logic [31:0] events;
        while (!(records[carrier][ns] >= USERS && stream_records == 0) && cycle < slot_end + STREAM_LIMIT) begin
            @(negedge clk);
        end
        ok = records[carrier][ns] == USERS;
        if (ok) begin
            $display("-- cycle %0d: slot %0d of carrier %0d streamed whole, %0d records, %0d cycles after its last element",
                     last_stream_cycle, ns, carrier, USERS, last_stream_cycle - slot_end);
        end else begin
            read_register(IRQ_STATUS, events);
            note_failure({$sformatf("slot %0d of carrier %0d: %0d of %0d records streamed by cycle %0d, ", ns, carrier,
                                    records[carrier][ns], USERS, slot_end + STREAM_LIMIT),
                          $sformatf("DEADLINE + %0d after its last element at cycle %0d; deadline-missed bit %b",
                                    STREAM_LIMIT - DEADLINE_CYCLES, slot_end, events[MISSED + carrier])});
        end
    endtask

    task automatic expect_no_miss(input int carrier, input string when);
        logic [31:0] events;
        read_register(IRQ_STATUS, events);
        if (events[MISSED + carrier]) begin
            note_failure($sformatf("deadline-missed bit of carrier %0d set %s (IRQ_STATUS %06h)", carrier, when, events));
        end else begin
            $display("-- cycle %0d: no deadline-missed bit of carrier %0d %s", cycle, carrier, when);
        end
    endtask

    task automatic clear_events();
        logic [31:0] events;
        read_register(IRQ_STATUS, events);
        write_register(IRQ_STATUS, events);
        $display("-- cycle %0d: IRQ_STATUS %06h cleared", cycle, events);
    endtask

    task automatic wait_not_busy(input int carrier, output logic ok);
        logic [31:0] status;
        longint start = cycle;
        ok = 1'b1;
        do begin
            read_register(STATUS, status);
            if (status[carrier] && cycle - start > BUSY_LIMIT) begin
                note_failure($sformatf("STATUS still shows carrier %0d busy after %0d cycles", carrier, cycle - start));
                ok = 1'b0;
                return;
            end
        end while (status[carrier]);
        $display("-- cycle %0d: STATUS shows carrier %0d not busy", cycle, carrier);
    endtask

    // A slot number stays late for DEADLINE + 1 cycles after its parity's stream, so wait that long after
    // both the given cycle and the latest stream.
    function automatic longint late_window_end(input longint since);
        return (since > last_stream_cycle ? since : last_stream_cycle) + DEADLINE_CYCLES + LATE_MARGIN;
    endfunction

    task automatic wait_late_window(input longint since);
        $display("-- cycle %0d: waiting out the late window to cycle %0d", cycle, late_window_end(since));
        while (cycle < late_window_end(since)) begin
            @(negedge clk);
        end
    endtask

    // Case queued_pair

    task automatic run_queued_pair();
        logic ok;
        longint slot_end;
        longint disabled;
        longint enabled;

        watchdog_limit = 300000;
        load_table(0);
        configure(0);

        // send slots 12 and 13 back to back
        send_slot(0, 12, 1'b1, ok);
        send_slot(0, 13, 1'b0, ok);
        slot_end = taken[SLOT_ELEMENTS - 1];

        // disable while slot 13 waits in the queue
        write_enable_near(0, 1'b0, slot_end + 290, slot_end, "slot 13's last element", disabled);
        wait_not_busy(0, ok);
        write_enable_near(0, 1'b1, 0, disabled, "the disable", enabled);

        // send slot 13 again after its late window
        wait_late_window(cycle);
        clear_events();
        clear_records();
        send_slot(0, 13, 1'b0, ok);
        slot_end = taken[SLOT_ELEMENTS - 1];
        expect_records(0, 13, slot_end, ok);
        expect_no_miss(0, "after slot 13");
    endtask

    // Case late_slot_end

    // Measure from a write's setup edge to the first edge at which the disabled carrier holds grid0_ready
    // at 1. A first element of slot 19 keeps the port closed for 73 cycles, so the rise marks the disable.
    task automatic measure_latency(output int latency);
        longint first;
        longint rise;
        longint setup;
        int waited = 0;

        apply_reset();
        configure(0);
        do begin
            @(negedge clk);
            grid_valid[0] = 1'b1;
            grid_tag[0] = element_tag(19, 0);
            grid_data[0] = element_data(0, 19, 0);
            waited++;
            if (waited > FIRST_LIMIT) begin
                fail_now($sformatf("grid0_ready took no first element of slot 19 in %0d cycles", FIRST_LIMIT));
            end
        end while (grid_ready[0] !== 1'b1);
        first = cycle + 1;
        @(negedge clk);
        grid_valid[0] = 1'b0;

        fork
            write_enable_near(0, 1'b0, 0, first, "the first element", setup);
            begin
                while (grid_ready[0] !== 1'b1) begin
                    @(negedge clk);
                end
                rise = cycle + 1;
            end
        join
        latency = int'(rise - apb_setup_cycle);
        if (rise - first >= 3 * 19 + 16) begin
            fail_now($sformatf("grid0_ready rose %0d cycles after the first element, too late to show the disable",
                               rise - first));
        end
        $display("-- cycle %0d: grid0_ready held at 1 from cycle %0d, %0d cycles after the write's setup edge",
                 cycle, rise, latency);
    endtask

    // Place the last element of slot 12 at `offset` cycles from the edge where the disable holds grid0_ready,
    // then check that slot 14 of the same parity is taken at full rate and streamed whole.
    task automatic sweep_offset(input int offset, input int latency);
        logic ok;
        longint setup;
        longint target;
        longint enabled;
        string after = "";
        int setups;

        phase = $sformatf("offset %0d: ", offset);
        apply_reset();
        configure(0);
        clear_records();

        // send slot 12 and hold its last element for the disable
        release_cycle = -1;
        setups = apb_setups;
        fork
            begin
                send_slot(0, 12, 1'b0, ok);
                if (!ok) begin
                    finish_case();
                end
                for (int step = 0; step < 8; step++) begin
                    after = {after, grid_ready[0] === 1'b1 ? "1" : "0"};
                    @(negedge clk);
                end
            end
            begin
                wait (holding_last);
                write_enable_near(0, 1'b0, 0, cycle, "the hold", setup);
            end
            begin
                wait (apb_setups != setups);
                target = apb_setup_cycle + latency + offset;
                if (target <= cycle + 1) begin
                    fail_now($sformatf("the last element cannot be placed at cycle %0d, now %0d", target, cycle));
                end
                release_cycle = target;
            end
        join
        release_cycle = 0;

        $display("-- offset %0d: last element at cycle %0d, disable holds grid0_ready from cycle %0d, ready after it: %s",
                 offset, taken[SLOT_ELEMENTS - 1], apb_setup_cycle + latency, after);
        if (taken[SLOT_ELEMENTS - 1] != target) begin
            note_failure($sformatf("last element taken at cycle %0d, planned for %0d", taken[SLOT_ELEMENTS - 1], target));
        end

        // enable again once idle and send slot 14
        wait_not_busy(0, ok);
        if (ok) begin
            write_enable_near(0, 1'b1, 0, setup, "the disable", enabled);
            clear_records();
            send_slot(0, 14, 1'b0, ok);
        end
        if (ok) begin
            expect_records(0, 14, taken[SLOT_ELEMENTS - 1], ok);
        end
        phase = "";
    endtask

    task automatic run_late_slot_end();
        int latency;
        int samples [LATENCY_SAMPLES];
        int failed_before;
        string failed_offsets = "";

        watchdog_limit = 600000;
        load_table(0);

        // measure the disable's latency a few times
        for (int sample = 0; sample < LATENCY_SAMPLES; sample++) begin
            measure_latency(samples[sample]);
        end
        latency = samples[0];
        for (int sample = 1; sample < LATENCY_SAMPLES; sample++) begin
            if (samples[sample] != latency) begin
                $display("-- latency samples differ: %0d and %0d cycles, sweeping around %0d", latency,
                         samples[sample], latency);
            end
        end

        // go on after a lost slot, since each offset starts from a reset
        stop_at_failure = 1'b0;
        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
            failed_before = failures;
            sweep_offset(offset, latency);
            if (failures != failed_before) begin
                failed_offsets = $sformatf("%s %0d", failed_offsets, offset);
            end
        end
        if (failures != 0) begin
            $display("-- offsets that lost slot 14:%s", failed_offsets);
        end
    endtask

    // Case quick_enable

    task automatic run_quick_enable();
        logic ok;
        logic [31:0] status;
        longint slot_end;
        longint disabled;
        longint enabled;
        longint first_end;

        watchdog_limit = 600000;
        load_table(1);
        configure(1);

        // send slots 0 and 1 back to back
        send_slot(1, 0, 1'b1, ok);
        send_slot(1, 1, 1'b0, ok);
        slot_end = taken[SLOT_ELEMENTS - 1];

        // Enable again while carrier 1 still works on slot 0, so that the slot end of the dropped slot 1
        // must be forgotten without an idle STATUS in between.
        write_enable_near(1, 1'b0, slot_end + 260, slot_end, "slot 1's last element", disabled);
        write_enable_near(1, 1'b1, disabled + 66, disabled, "the disable", enabled);
        read_register(STATUS, status);
        if (!status[1]) begin
            fail_now("STATUS showed carrier 1 idle right after the enable, so it was not enabled while busy");
        end
        $display("-- cycle %0d: STATUS %02h, carrier 1 enabled while busy", cycle, status[5:0]);

        // end slot 1, then slot 0, each after a late window
        wait_late_window(cycle);
        clear_events();
        clear_records();
        for (int step = 0; step < 2; step++) begin
            int ns;
            ns = step == 0 ? 1 : 0;
            if (step > 0) begin
                wait_late_window(cycle);
            end
            send_slot(1, ns, 1'b0, ok);
            slot_end = taken[SLOT_ELEMENTS - 1];
            expect_records(1, ns, slot_end, ok);
            expect_no_miss(1, $sformatf("after slot %0d", ns));
        end

        // send slots 1 and 0 back to back after another late window
        wait_late_window(cycle);
        clear_records();
        send_slot(1, 1, 1'b1, ok);
        first_end = taken[SLOT_ELEMENTS - 1];
        send_slot(1, 0, 1'b0, ok);
        slot_end = taken[SLOT_ELEMENTS - 1];
        expect_records(1, 1, first_end, ok);
        expect_records(1, 0, slot_end, ok);
        expect_no_miss(1, "after the second slots 1 and 0");
    endtask

    // Case selection

    initial begin
        for (int carrier = 0; carrier < 4; carrier++) begin
            grid_valid[carrier] = 1'b0;
            grid_data[carrier] = '0;
            grid_tag[carrier] = '0;
        end
        if (!$value$plusargs("case=%s", case_name)) begin
            fail_now("no case given, use +case=NAME");
        end
        $display("-- case %s", case_name);
        if (pucch_pkg::LANES != 2) begin
            fail_now($sformatf("the cases are set for LANES = 2, the package has %0d", pucch_pkg::LANES));
        end

        apply_reset();
        case (case_name)
            "queued_pair":   run_queued_pair();
            "late_slot_end": run_late_slot_end();
            "quick_enable":  run_quick_enable();
            default:         fail_now($sformatf("unknown case %s", case_name));
        endcase
        finish_case();
    end

endmodule
