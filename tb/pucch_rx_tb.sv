// PUCCH receiver top-level testbench

`timescale 1ns/1ps

module pucch_rx_tb;

    // register map
    localparam logic [11:0] REG_CARRIER    = 12'h000;
    localparam logic [11:0] REG_DEADLINE   = 12'h010;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
    localparam logic [11:0] REG_FRAMES     = 12'h01c;
    localparam logic [11:0] REG_ROUND_TRIP = 12'h020;
    localparam logic [11:0] TABLE_BASE     = 12'h400;

    // interrupt status fields
    localparam int FETCHED  = 0;
    localparam int MISSING  = 4;
    localparam int OVERFLOW = 8;
    localparam int FLAGGED  = 12;
    localparam int SKIPPED  = 16;
    localparam int CLAMPED  = 20;
    localparam int FRAME    = 21;

    // case sizes
    localparam int GRID_WORDS   = 8192;
    localparam int RECORD_WORDS = 1024;
    localparam int SLOT_LINES   = 16;
    localparam int TABLE_WORDS  = 1024;

    // slot flags
    localparam int WAIT_EAST = 0;
    localparam int RESET_CLK = 2;
    localparam int RESET_APB = 3;
    localparam int COLLIDE   = 4;

    localparam int  APB_TIMEOUT    = 200;
    localparam int  RESET_FLAG_CYCLES = 8;
    localparam int  DEADLINE_SHORT = 10000;
    localparam int  DEADLINE_RESET = 79800;
    localparam int  SLOT_LIMIT     = 80000;
    localparam int  ROUND_TRIP_LIMIT = 280;
    localparam int  FRAME_STROBES  = 3;
    localparam real PCLK_PERIOD    = 10.0;
    localparam real PCLK_FAST_LOAD = 2.5;

    typedef struct packed {
        logic [7:0]       ns;
        logic [7:0]       flags;
        logic [7:0]       rewrite;
        logic [3:0]       overflow;
        logic [3:0]       missing;
        logic [3:0]       flagged;
        logic [3:0]       clamped;
        logic [3:0]       skipped;
        logic [15:0]      record_start;
        logic [15:0]      record_count;
        logic [3:0][15:0] delay;
        logic [3:0][15:0] start;
        logic [3:0][15:0] count;
    } slot_t;

    // clocks
    real clk_period = 0.9042;
    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // The user table is loaded with a faster pclk in every run but the workload, which keeps
    // the specified 100 MHz throughout. The load is a quarter of each run's simulated time.
    real pclk_period = PCLK_PERIOD;

    initial begin
        #3.3;
        forever #(pclk_period / 2.0) pclk = ~pclk;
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
    logic         frame_strobe = 1'b0;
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
        .frame_strobe (frame_strobe),
        .scan_en      (1'b0),
        .scan_in      (92'd0),
        .scan_out     (scan_out)
    );

    // case data
    string        test_name = "workload";
    logic [271:0] grid_memory [GRID_WORDS];
    logic [267:0] slot_memory [SLOT_LINES];
    logic [63:0]  record_memory [RECORD_WORDS];
    logic [31:0]  table_memory [TABLE_WORDS];
    logic [15:0]  config_memory [4];
    slot_t        slots [SLOT_LINES];
    int           slot_total;

    // run state
    int      errors = 0;
    longint  cycle = 0;
    longint  watchdog_cycles = 400000;
    logic    checking = 1'b0;
    logic    gaps = 1'b0;
    logic    feed_hold [4];
    int      skip_symbol [4];
    int      feed_slot [4];
    int      feed_index [4];
    logic    feed_started [SLOT_LINES];
    logic    feed_finished [SLOT_LINES][4];
    longint  last_accept [SLOT_LINES];
    logic    east_done [SLOT_LINES];
    logic    rewrite_done [SLOT_LINES][4];
    longint  slot_cycles_max = 0;
    int      reset_edges = 0;
    int      ready_low_cycles = 0;
    logic [31:0] table_shadow [256];
    logic [31:0] random_state = 32'h1234_5678;
    logic    apb_chain = 1'b0;
    logic    apb_linked = 1'b0;
    logic [3:0] apb_strobe = 4'hf;
    int      apb_started = 0;
    int      apb_answered = 0;
    int      apb_dropped = 0;
    int      apb_chained = 0;

    // Reporting

    // Print the verdict ahead of $error, because Verilator stops at the first one.
    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL");
        $error("%s", message);
        if (errors >= 10) begin
            finish_run();
        end
    endtask

    task automatic finish_run();
        apb_monitor_close();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Watchdog

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run still busy after %0d cycles", cycle));
            finish_run();
        end
    end

    // APB master

    // Drive and sample at the falling edge of pclk, away from the slave's own edge. While apb_chain
    // is set, psel stays high and the next setup phase follows the completed access at once.
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output logic aborted);
        int waited = 0;
        aborted = 1'b0;
        error = 1'b0;
        rdata = '0;

        // setup phase
        if (!apb_linked) begin
            @(negedge pclk);
        end
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = wdata;
        pstrb = apb_strobe;

        // access phase until pready
        @(negedge pclk);
        penable = 1'b1;
        forever begin
            if (presetn !== 1'b1) begin
                aborted = 1'b1;
                break;
            end
            if (pready === 1'b1) begin
                rdata = prdata;
                error = pslverr;
                @(negedge pclk);
                break;
            end
            waited++;
            if (waited > APB_TIMEOUT) begin
                fail($sformatf("APB access to %03h got no pready", address));
                break;
            end
            @(negedge pclk);
        end
        psel = apb_chain;
        penable = 1'b0;
        apb_linked = apb_chain;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic error;
        logic aborted;
        apb_access(1'b1, address, wdata, rdata, error, aborted);
        if (error || aborted) begin
            fail($sformatf("APB write to %03h answered pslverr", address));
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
        logic error;
        logic aborted;
        apb_access(1'b0, address, '0, rdata, error, aborted);
        if (error || aborted) begin
            fail($sformatf("APB read of %03h answered pslverr", address));
        end
    endtask

    // APB monitor

    // Sample the bus at the rising edge of pclk, as the slave does. pready may be 1 only in an access
    // phase, and every access must end with exactly one pready, except one that presetn cuts off.
    logic        monitor_open = 1'b0;
    int          monitor_answers = 0;
    logic [11:0] monitor_address;
    logic        monitor_write;
    logic        monitor_ended = 1'b0;

    task automatic apb_monitor_end();
        if (monitor_open && monitor_answers != 1) begin
            fail($sformatf("APB %s of %03h ended with %0d pready cycles, expected exactly 1",
                           monitor_write ? "write" : "read", monitor_address, monitor_answers));
        end
        monitor_open = 1'b0;
    endtask

    always @(posedge pclk) begin
        if (presetn !== 1'b1) begin
            if (monitor_open) begin
                apb_dropped++;
            end
            monitor_open = 1'b0;
            monitor_ended = 1'b0;
        end else begin
            // pready only in an access phase
            if (pready === 1'b1 && !(psel === 1'b1 && penable === 1'b1)) begin
                fail($sformatf("APB pready is 1 outside an access phase (psel %b, penable %b, paddr %03h)",
                               psel, penable, paddr));
            end

            // count the answers of each access
            if (psel === 1'b1 && penable !== 1'b1) begin
                apb_monitor_end();
                if (monitor_ended) begin
                    apb_chained++;
                end
                monitor_open = 1'b1;
                monitor_answers = 0;
                monitor_address = paddr;
                monitor_write = pwrite;
                apb_started++;
            end else if (psel === 1'b1) begin
                if (!monitor_open) begin
                    fail($sformatf("APB access phase at %03h without a setup phase", paddr));
                end
                if (pready === 1'b1) begin
                    monitor_answers++;
                    apb_answered++;
                end
            end else begin
                apb_monitor_end();
            end
            monitor_ended = psel === 1'b1 && penable === 1'b1 && pready === 1'b1;
        end
    end

    task automatic apb_monitor_close();
        apb_monitor_end();
        $display("APB monitor: %0d accesses, %0d answered, %0d chained, %0d cut off by presetn", apb_started,
                 apb_answered, apb_chained, apb_dropped);
    endtask

    // Table and configuration

    function automatic logic [11:0] table_address(input int word);
        return TABLE_BASE + 12'(word * 4);
    endfunction

    task automatic table_write(input int word, input logic [31:0] value);
        apb_write(table_address(word), value);
        table_shadow[word] = value;
    endtask

    task automatic load_table();
        $display("[%0t] loading the user table", $realtime);
        if (test_name != "workload") begin
            @(posedge pclk);
            pclk_period = PCLK_FAST_LOAD;
        end
        for (int word = 0; word < 256; word++) begin
            table_write(word, table_memory[word]);
        end
        @(posedge pclk);
        pclk_period = PCLK_PERIOD;
    endtask

    task automatic verify_table(input int first, input int last);
        logic [31:0] value;
        for (int word = first; word <= last; word++) begin
            apb_read(table_address(word), value);
            if (value !== table_shadow[word]) begin
                fail($sformatf("table word %0d reads %08h, expected %08h", word, value, table_shadow[word]));
            end
        end
    endtask

    function automatic logic [31:0] carrier_word(input int carrier, input logic enable);
        logic [15:0] setting = config_memory[carrier];
        return {7'd0, setting[8:0], 12'd0, setting[13:12], setting[14], enable};
    endfunction

    // Write every carrier disabled first, because the settings may change only while disabled.
    task automatic program_carriers();
        for (int carrier = 0; carrier < 4; carrier++) begin
            apb_write(REG_CARRIER + 12'(carrier * 4), carrier_word(carrier, 1'b0));
        end
        for (int carrier = 0; carrier < 4; carrier++) begin
            apb_write(REG_CARRIER + 12'(carrier * 4), carrier_word(carrier, config_memory[carrier][15]));
        end
    endtask

    // Load a carrier's entries of the next table version once its list for this slot has been fetched.
    task automatic serve_rewrites(input int slot, input logic [3:0] carriers);
        int version = int'(slots[slot].rewrite);
        logic [3:0] pending = '0;
        logic [31:0] status;
        int waited;
        for (int carrier = 0; carrier < 4; carrier++) begin
            if (carriers[carrier]) begin
                for (int u = 0; u < 64; u++) begin
                    if (table_memory[version * 256 + carrier * 64 + u] !== table_shadow[carrier * 64 + u]) begin
                        pending[carrier] = 1'b1;
                    end
                end
                if (!pending[carrier]) begin
                    rewrite_done[slot][carrier] = 1'b1;
                end
            end
        end
        apb_write(REG_IRQ_ENABLE, 32'(pending) << FETCHED);
        while (pending != 0) begin
            waited = 0;
            while (irq !== 1'b1) begin
                @(posedge pclk);
                waited++;
                if (waited > 20000) begin
                    fail($sformatf("no list-fetched interrupt for carriers %b", pending));
                    return;
                end
            end
            apb_read(REG_IRQ_STATUS, status);
            for (int carrier = 0; carrier < 4; carrier++) begin
                if (pending[carrier] && status[FETCHED + carrier] && !feed_finished[slot][carrier]) begin
                    fail($sformatf("carrier %0d permits a rewrite before slot %0d, which ends its subframe, has ended",
                                   carrier, slots[slot].ns));
                end
                if (pending[carrier] && status[FETCHED + carrier]) begin
                    $display("[%0t] carrier %0d list fetched, rewriting its entries", $realtime, carrier);
                    for (int u = 0; u < 64; u++) begin
                        if (table_memory[version * 256 + carrier * 64 + u] !== table_shadow[carrier * 64 + u]) begin
                            table_write(carrier * 64 + u, table_memory[version * 256 + carrier * 64 + u]);
                        end
                    end
                    apb_write(REG_IRQ_STATUS, 32'b1 << (FETCHED + carrier));
                    pending[carrier] = 1'b0;
                    rewrite_done[slot][carrier] = 1'b1;
                end
            end
        end
        apb_write(REG_IRQ_ENABLE, 32'd0);
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;
        apb_read(address, value);
        if (value !== expected) begin
            fail($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
        end
    endtask

    // Alternate writes and reads with psel held high from one access to the next, and read every write back.
    // Two writes in a row to one address must leave the second value, which a repeated first write would undo.
    localparam int CHAINED_ACCESSES = 15;

    task automatic back_to_back_accesses();
        int word = 2 * 64 + 60;
        int chained_before = apb_chained;
        $display("[%0t] accesses back to back", $realtime);
        apb_chain = 1'b1;
        table_write(word, 32'h0013_5700);
        expect_read(table_address(word), 32'h0013_5700);
        apb_write(REG_DEADLINE, 32'd65432);
        expect_read(REG_DEADLINE, 32'd65432);
        table_write(word + 1, 32'h0024_6800);
        for (int carrier = 0; carrier < 4; carrier++) begin
            expect_read(REG_CARRIER + 12'(carrier * 4), carrier_word(carrier, config_memory[carrier][15]));
        end
        apb_write(REG_DEADLINE, 32'd12345);
        apb_write(REG_DEADLINE, DEADLINE_RESET);
        expect_read(table_address(word + 1), 32'h0024_6800);
        expect_read(table_address(word), 32'h0013_5700);
        table_write(word, 32'h0035_7900);
        table_write(word, 32'h0046_8a00);
        apb_chain = 1'b0;
        expect_read(table_address(word), 32'h0046_8a00);
        expect_read(REG_DEADLINE, DEADLINE_RESET);

        // check that all but the first and last access began in the cycle after the previous pready
        if (apb_chained - chained_before != CHAINED_ACCESSES) begin
            fail($sformatf("the monitor saw %0d chained accesses, expected %0d", apb_chained - chained_before,
                           CHAINED_ACCESSES));
        end
    endtask

    // Grid feeders

    task automatic feed(input int carrier);
        for (int slot = 0; slot < slot_total; slot++) begin
            int index = int'(slots[slot].start[carrier]);
            int stop = index + int'(slots[slot].count[carrier]);

            // wait for the slot's conditions
            if (slots[slot].flags[WAIT_EAST] && slot > 0) begin
                wait (east_done[slot - 1]);
            end
            if (slot > 0 && slots[slot - 1].rewrite != 0) begin
                wait (rewrite_done[slot - 1][carrier]);
            end
            repeat (int'(slots[slot].delay[carrier])) @(posedge clk);
            feed_slot[carrier] = slot;
            feed_started[slot] = 1'b1;

            while (index < stop) begin
                logic drive;
                logic accepted;
                @(negedge clk);

                // skip elements that the source sent while the receiver was in reset
                if (skip_symbol[carrier] != 0 && !feed_hold[carrier]) begin
                    while (index < stop && int'(grid_memory[index][264:262]) < skip_symbol[carrier]) begin
                        index++;
                    end
                    skip_symbol[carrier] = 0;
                    if (index >= stop) begin
                        grid_valid[carrier] = 1'b0;
                        break;
                    end
                end

                drive = !feed_hold[carrier];
                if (gaps && next_random() % 100 < 35) begin
                    drive = 1'b0;
                end
                grid_valid[carrier] = drive;
                grid_data[carrier] = grid_memory[index][255:0];
                grid_tag[carrier] = grid_memory[index][270:256];
                feed_index[carrier] = index - int'(slots[slot].start[carrier]);

                // ready is stable here, the transfer happens at the next rising edge
                accepted = drive && grid_ready[carrier] === 1'b1;
                if (drive && !config_memory[carrier][15] && grid_ready[carrier] !== 1'b1) begin
                    fail($sformatf("disabled carrier %0d has grid_ready %b", carrier, grid_ready[carrier]));
                end
                if (drive && !accepted && slot > 0) begin
                    ready_low_cycles++;
                end
                @(posedge clk);
                if (accepted) begin
                    if (grid_memory[index][270]) begin
                        last_accept[slot] = cycle;
                    end
                    index++;
                end
            end

            // drop valid unless the next slot follows at once
            if (slot + 1 >= slot_total || slots[slot + 1].flags[WAIT_EAST] || slots[slot].rewrite != 0
                || slots[slot + 1].delay[carrier] != 0) begin
                @(negedge clk);
                grid_valid[carrier] = 1'b0;
            end
            feed_finished[slot][carrier] = 1'b1;
        end
    endtask

    function automatic logic slot_fed(input int slot);
        return feed_finished[slot][0] && feed_finished[slot][1] && feed_finished[slot][2] && feed_finished[slot][3];
    endfunction

    // East-edge checker

    // grid*_ready and soft_valid are 0 from this rising edge of clk after rst_n falls
    localparam int RESET_ENTRY_EDGES = 5;

    int east_slot = -1;
    int east_index = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_edges <= reset_edges + 1;
        end else begin
            reset_edges <= 0;
        end
    end

    // Sample the outputs at the falling edge, where they are stable.
    always @(negedge clk) begin

        // outputs while the clk reset is asserted
        if (!rst_n && reset_edges >= RESET_ENTRY_EDGES) begin
            for (int carrier = 0; carrier < 4; carrier++) begin
                if (grid_ready[carrier] !== 1'b0) begin
                    fail($sformatf("grid%0d_ready is %b in reset, %0d edges after rst_n fell", carrier, grid_ready[carrier], RESET_ENTRY_EDGES));
                end
            end
            if (soft_valid !== 1'b0) begin
                fail("soft_valid is not 0 during reset");
            end
        end

        // slots that expect no record are finished once fed
        for (int slot = 0; slot < slot_total; slot++) begin
            if (!east_done[slot] && slots[slot].record_count == 0 && slot_fed(slot)) begin
                east_done[slot] = 1'b1;
            end
        end

        if (checking && rst_n) begin
            if (soft_valid === 1'b1) begin
                check_record();
            end else if (soft_valid !== 1'b0) begin
                fail($sformatf("soft_valid is %b", soft_valid));
            end
        end
    end

    task automatic check_record();
        int position;
        logic [63:0] expected;
        longint elapsed;

        // find the slot of a new burst from the record's slot number
        if (east_slot < 0) begin
            for (int slot = 0; slot < slot_total; slot++) begin
                if (east_slot < 0 && feed_started[slot] && !east_done[slot] && slots[slot].record_count != 0
                    && slots[slot].ns[4:0] == soft_data[56:52]) begin
                    east_slot = slot;
                    east_index = 0;
                end
            end
            if (east_slot < 0) begin
                fail($sformatf("unexpected record %016h", soft_data));
                return;
            end
        end

        position = int'(slots[east_slot].record_start) + east_index;
        expected = record_memory[position];
        if (east_index >= int'(slots[east_slot].record_count)) begin
            fail($sformatf("slot %0d: extra record %016h", slots[east_slot].ns, soft_data));
        end else if (soft_data !== expected) begin
            fail($sformatf("slot %0d record %0d: got %016h, expected %016h", slots[east_slot].ns, east_index,
                           soft_data, expected));
        end
        if (soft_last !== (east_index == int'(slots[east_slot].record_count) - 1)) begin
            fail($sformatf("slot %0d record %0d: soft_last is %b", slots[east_slot].ns, east_index, soft_last));
        end
        east_index++;

        if (soft_last === 1'b1) begin
            elapsed = cycle - last_accept[east_slot];
            if (elapsed > slot_cycles_max) begin
                slot_cycles_max = elapsed;
            end
            $display("[%0t] slot %0d: %0d records, %0d cycles after its last element", $realtime,
                     slots[east_slot].ns, east_index, elapsed);
            east_done[east_slot] = 1'b1;
            east_slot = -1;
        end
    endtask

    // Resets

    task automatic reset_all();
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
    endtask

    task automatic hold_feeders(input logic hold);
        for (int carrier = 0; carrier < 4; carrier++) begin
            feed_hold[carrier] = hold;
        end
    endtask

    task automatic wait_feed(input int slot, input int element);
        wait (feed_slot[0] == slot && feed_index[0] >= element);
    endtask

    function automatic int flagged_slot(input int flag);
        for (int slot = 0; slot < slot_total; slot++) begin
            if (slots[slot].flags[flag]) begin
                return slot;
            end
        end
        return -1;
    endfunction

    // Read back a write: one that ended without error must have taken effect, one with pslverr must not,
    // and one that a reset met may have done either.
    task automatic settle_write(input int word, input logic [31:0] value, input logic error, input logic met,
                                input string when);
        logic [31:0] seen;
        apb_read(table_address(word), seen);
        if (met) begin
            if (seen === value) begin
                table_shadow[word] = value;
            end
        end else if (!error) begin
            table_shadow[word] = value;
        end
        if (seen !== table_shadow[word]) begin
            fail($sformatf("%s: table word %0d reads %08h, expected %08h", when, word, seen, table_shadow[word]));
        end
        $display("[%0t] %s: pslverr %b, table word %0d %s", $realtime, when, error, word,
                 seen === value ? "written" : "unchanged");
    endtask

    // Assert rst_n during a write, access during and right after the reset, then resume the traffic.
    task automatic clk_reset_in_traffic(input int slot, input logic accesses, input int resume);
        logic [31:0] rdata;
        logic error;
        logic aborted;
        int element = accesses ? int'(slots[slot].count[0]) / 3 : int'(slots[slot].count[0]) / 7 + 4;

        wait_feed(slot, element);
        @(posedge pclk);
        $display("[%0t] asserting rst_n in slot %0d", $realtime, slots[slot].ns);
        if (accesses) begin
            fork
                apb_access(1'b1, table_address(63), 32'h0055_0000, rdata, error, aborted);
                begin
                    #(PCLK_PERIOD * 2.5);
                    rst_n = 1'b0;
                    hold_feeders(1'b1);
                end
            join
            settle_write_later(63, 32'h0055_0000, error);
            repeat (3) @(posedge pclk);
            apb_access(1'b1, table_address(127), 32'h00aa_0000, rdata, error, aborted);
            if (error !== 1'b1) begin
                fail("an access during the clk reset did not answer pslverr");
            end
        end else begin
            rst_n = 1'b0;
            hold_feeders(1'b1);
        end
        repeat (20) @(posedge pclk);

        // release, and access in the first pclk cycle after it
        @(posedge pclk);
        #1;
        rst_n = 1'b1;
        $display("[%0t] releasing rst_n", $realtime);
        if (accesses) begin
            apb_access(1'b1, table_address(191), 32'h0033_0000, rdata, error, aborted);
        end

        // let the reset flag reach the APB side before the next access
        repeat (RESET_FLAG_CYCLES) @(posedge pclk);
        if (accesses) begin
            settle_write(191, 32'h0033_0000, error, aborted, "access after the clk reset");
            settle_pending();
            verify_table(127, 127);
        end

        program_carriers();
        apb_write(REG_IRQ_STATUS, 32'hffff_ffff);
        for (int carrier = 0; carrier < 4; carrier++) begin
            skip_symbol[carrier] = resume;
        end
        hold_feeders(1'b0);
    endtask

    int          pending_word = -1;
    logic [31:0] pending_value;
    logic        pending_error;

    task automatic settle_write_later(input int word, input logic [31:0] value, input logic error);
        pending_word = word;
        pending_value = value;
        pending_error = error;
    endtask

    task automatic settle_pending();
        if (pending_word >= 0) begin
            settle_write(pending_word, pending_value, pending_error, 1'b1, "write met by the clk reset");
            pending_word = -1;
        end
    endtask

    // Assert presetn during a write, access in the first cycle after it, traffic goes on.
    task automatic apb_reset_in_traffic(input int slot);
        logic [31:0] rdata;
        logic error;
        logic aborted;

        wait_feed(slot, int'(slots[slot].count[0]) / 3);
        @(posedge pclk);
        $display("[%0t] asserting presetn in slot %0d", $realtime, slots[slot].ns);
        fork
            apb_access(1'b1, table_address(62), 32'h0066_0000, rdata, error, aborted);
            begin
                #(PCLK_PERIOD * 2.5);
                presetn = 1'b0;
            end
        join
        repeat (6) @(posedge pclk);

        // release, and access in the first pclk cycle after it
        @(posedge pclk);
        #1;
        presetn = 1'b1;
        $display("[%0t] releasing presetn", $realtime);
        apb_access(1'b1, table_address(190), 32'h0077_0000, rdata, error, aborted);
        if (aborted) begin
            fail("the access after presetn was not answered");
        end
        repeat (RESET_FLAG_CYCLES) @(posedge pclk);
        settle_write(190, 32'h0077_0000, error, aborted, "access after the APB reset");
        apb_write(REG_IRQ_STATUS, 32'hffff_ffff);
        settle_write(62, 32'h0066_0000, 1'b0, 1'b1, "write met by the APB reset");
    endtask

    // Assert presetn while a table read waits behind a list fetch, then write another word at once. The
    // write must be performed, and must not end with the answer of the dropped read.
    task automatic apb_reset_behind_fetch(input int slot);
        logic [31:0] rdata;
        logic error;
        logic aborted;
        realtime started;

        while (!slot_fed(slot)) begin
            @(posedge clk);
        end
        @(posedge pclk);
        $display("[%0t] asserting presetn while a table read waits for the list fetches of slot %0d", $realtime,
                 slots[slot].ns);
        fork
            apb_access(1'b0, table_address(61), '0, rdata, error, aborted);
            begin
                #(PCLK_PERIOD * 2.5);
                presetn = 1'b0;
            end
        join
        repeat (2) @(posedge pclk);
        #1;
        presetn = 1'b1;
        started = $realtime;
        apb_access(1'b1, table_address(189), 32'h0088_0000, rdata, error, aborted);
        $display("[%0t] write after the APB reset answered after %0.1f pclk cycles", $realtime,
                 ($realtime - started) / PCLK_PERIOD);
        if (aborted || error) begin
            fail("the write after presetn was not answered without error");
        end
        repeat (RESET_FLAG_CYCLES) @(posedge pclk);
        settle_write(189, 32'h0088_0000, error, aborted, "write behind a dropped table read");
        verify_table(61, 61);
    endtask

    // Pulse rst_n for 5 ns between two pclk edges while a register read is pending. The pclk side never
    // sees the reset, so the clk side must end the read that it finds pending when it leaves reset.
    task automatic short_clk_reset();
        logic [31:0] rdata;
        logic error;
        logic aborted;

        @(posedge pclk);
        $display("[%0t] pulsing rst_n for 5 ns during a register read", $realtime);
        fork
            apb_access(1'b0, REG_DEADLINE, '0, rdata, error, aborted);
            begin
                @(negedge pclk);
                @(posedge pclk);
                #0.5;
                rst_n = 1'b0;
                #5.0;
                rst_n = 1'b1;
            end
        join
        $display("[%0t] read pending at the pulse: pslverr %b, data %08h", $realtime, error, rdata);
        if (error !== 1'b1 || rdata !== '0) begin
            fail($sformatf("read pending across the rst_n pulse ended with pslverr %b and data %08h", error, rdata));
        end
        expect_read(REG_CARRIER, 32'd0);
    endtask

    // Write words the fetch does not use, while the fetch runs, and read them back.
    task automatic collide_with_fetch(input int slot, input int carrier);
        int stop = int'(slots[slot].count[carrier]) - 4;
        logic [31:0] status_before;
        logic [31:0] status_after;
        wait (feed_slot[carrier] == slot && feed_index[carrier] >= stop);
        $display("[%0t] writing carrier %0d's unused entries while its list is fetched", $realtime, carrier);
        apb_read(REG_IRQ_STATUS, status_before);
        for (int burst = 0; burst < 48; burst++) begin
            table_write(carrier * 64 + 56 + burst % 8, {13'(burst + 1), 19'd0});
        end
        apb_read(REG_IRQ_STATUS, status_after);
        if (status_before[FETCHED + carrier] || !status_after[FETCHED + carrier]) begin
            fail($sformatf("carrier %0d's list fetch fell outside the write burst", carrier));
        end
        verify_table(carrier * 64 + 56, carrier * 64 + 63);
    endtask

    // Status

    task automatic check_status(input int first, input int last, input logic [31:0] care);
        logic [31:0] status;
        logic [31:0] expected = '0;
        for (int slot = first; slot <= last; slot++) begin
            expected |= 32'(slots[slot].missing) << MISSING;
            expected |= 32'(slots[slot].overflow) << OVERFLOW;
            expected |= 32'(slots[slot].flagged) << FLAGGED;
            expected |= 32'(|slots[slot].clamped) << CLAMPED;
            expected |= 32'(slots[slot].skipped) << SKIPPED;
        end
        apb_read(REG_IRQ_STATUS, status);
        if ((status & care) !== (expected & care)) begin
            fail($sformatf("status %08h, expected %08h in the bits %08h", status & care, expected & care, care));
        end
        $display("[%0t] status %08h", $realtime, status);
    endtask

    task automatic pulse_frame_strobes();
        for (int strobe = 0; strobe < FRAME_STROBES; strobe++) begin
            repeat (100) @(negedge clk);
            frame_strobe = 1'b1;
            @(negedge clk);
            frame_strobe = 1'b0;
        end
    endtask

    // Check each slot's deadline-missed bits once it has streamed and every carrier has ended it, then clear them.
    task automatic check_missing_per_slot();
        logic [31:0] status;
        for (int slot = 0; slot < slot_total; slot++) begin
            while (!(east_done[slot] && slot_fed(slot))) begin
                @(posedge clk);
            end
            repeat (300) @(posedge clk);
            apb_read(REG_IRQ_STATUS, status);
            if (status[MISSING +: 4] !== slots[slot].missing) begin
                fail($sformatf("slot %0d: deadline missed %b, expected %b", slots[slot].ns, status[MISSING +: 4],
                               slots[slot].missing));
            end
            $display("[%0t] slot %0d: deadline missed %b", $realtime, slots[slot].ns, status[MISSING +: 4]);
            apb_write(REG_IRQ_STATUS, 32'hf << MISSING);
        end
    endtask

    task automatic wait_slots_done();
        for (int slot = 0; slot < slot_total; slot++) begin
            wait (east_done[slot]);
        end
        repeat (500) @(posedge clk);
    endtask

    // Entries that occupy no bin

    localparam int UNPLACED_ENTRIES = 3;
    localparam int SPARE_LAST = 55;

    // Kind 0 has shifts above 11 and kind 1 cover 3, both on the reference entry's PRBs, so each
    // returns a zero record wherever the reference entry returns one. Kind 2 sits on PRB 3, which
    // no slot has, and returns nothing.
    function automatic logic [31:0] unplaced_word(input logic [31:0] reference, input int kind);
        logic [31:0] word = reference & 32'h0000_1818;
        word[0] = 1'b1;
        case (kind)
            0: begin
                word[2:1] = 2'd3;
                word[8:5] = 4'd12;
                word[10:9] = 2'd2;
                word[16:13] = 4'd15;
                word[18:17] = 2'd1;
            end
            1: begin
                word[2:1] = 2'd1;
                word[8:5] = 4'd5;
                word[10:9] = 2'd3;
                word[16:13] = 4'd9;
                word[18:17] = 2'd3;
            end
            default: begin
                word[2:1] = 2'd2;
                word[4:3] = 2'd3;
                word[8:5] = 4'd4;
                word[10:9] = 2'd1;
                word[12:11] = 2'd3;
                word[16:13] = 4'd7;
                word[18:17] = 2'd2;
                word[31:19] = 13'h15a3;
            end
        endcase
        return word;
    endfunction

    // A table format of 3 is reported as 2.
    function automatic logic [63:0] zero_record(input logic [63:0] reference, input logic [31:0] word, input int user);
        logic [1:0] format = word[2:1] == 2'd3 ? 2'd2 : word[2:1];
        return {reference[63:59], format, reference[56:50], 6'(user), 44'd0};
    endfunction

    // Add the three kinds to every carrier that has room for them, before the table is loaded, and
    // put the zero records into the expected stream in address order. Only a table that no slot
    // rewrites is supported.
    task automatic add_unplaced_entries();
        logic [63:0] records [RECORD_WORDS];
        logic [63:0] slot_records [$];
        int reference [4];
        int spare [4][UNPLACED_ENTRIES];
        int total = 0;

        // pick a reference entry and spare addresses
        for (int carrier = 0; carrier < 4; carrier++) begin
            int valid = 0;
            int found = 0;
            reference[carrier] = -1;
            for (int u = 0; u < 64; u++) begin
                if (table_memory[carrier * 64 + u][0] === 1'b1) begin
                    valid++;
                    if (reference[carrier] < 0) begin
                        reference[carrier] = u;
                    end
                end
            end
            for (int u = SPARE_LAST; u > reference[carrier] && found < UNPLACED_ENTRIES; u--) begin
                if (table_memory[carrier * 64 + u][0] !== 1'b1) begin
                    spare[carrier][found] = u;
                    found++;
                end
            end
            if (reference[carrier] < 0 || found < UNPLACED_ENTRIES || valid + UNPLACED_ENTRIES > 36) begin
                $display("[%0t] carrier %0d has no room for entries that occupy no bin", $realtime, carrier);
                reference[carrier] = -1;
            end else begin
                for (int kind = 0; kind < UNPLACED_ENTRIES; kind++) begin
                    table_memory[carrier * 64 + spare[carrier][kind]] =
                        unplaced_word(table_memory[carrier * 64 + reference[carrier]], kind);
                end
                $display("[%0t] carrier %0d: entries %0d, %0d and %0d occupy no bin, beside entry %0d", $realtime,
                         carrier, spare[carrier][0], spare[carrier][1], spare[carrier][2], reference[carrier]);
            end
        end

        // rebuild the expected records slot by slot
        for (int slot = 0; slot < slot_total; slot++) begin
            if (slots[slot].rewrite != 0) begin
                fail("entries that occupy no bin need a table that no slot rewrites");
            end
            slot_records.delete();
            for (int index = 0; index < int'(slots[slot].record_count); index++) begin
                logic [63:0] record = record_memory[int'(slots[slot].record_start) + index];
                int carrier = int'(record[51:50]);
                slot_records.push_back(record);
                if (reference[carrier] >= 0 && int'(record[49:44]) == reference[carrier]) begin
                    for (int kind = 0; kind < UNPLACED_ENTRIES - 1; kind++) begin
                        slot_records.push_back(zero_record(record,
                            table_memory[carrier * 64 + spare[carrier][kind]], spare[carrier][kind]));
                    end
                end
            end

            // sort by carrier and user, which is the stream order
            for (int outer = 1; outer < slot_records.size(); outer++) begin
                for (int inner = outer; inner > 0 && slot_records[inner - 1][51:44] > slot_records[inner][51:44];
                     inner--) begin
                    logic [63:0] swap = slot_records[inner];
                    slot_records[inner] = slot_records[inner - 1];
                    slot_records[inner - 1] = swap;
                end
            end

            slots[slot].record_start = 16'(total);
            slots[slot].record_count = 16'(slot_records.size());
            foreach (slot_records[index]) begin
                if (total >= RECORD_WORDS) begin
                    fail("too many expected records");
                    return;
                end
                records[total] = slot_records[index];
                total++;
            end
        end
        for (int index = 0; index < total; index++) begin
            record_memory[index] = records[index];
        end
    endtask

    // Register map

    localparam logic [11:0] REG_STATUS = 12'h024;
    localparam int IRQ_WAIT_CYCLES = 20;

    task automatic strobe_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
        apb_strobe = strobe;
        apb_write(address, value);
        apb_strobe = 4'hf;
    endtask

    task automatic expect_error(input logic write, input logic [11:0] address, input logic [3:0] strobe);
        logic [31:0] rdata;
        logic error;
        logic aborted;
        apb_strobe = strobe;
        apb_access(write, address, 32'hffff_ffff, rdata, error, aborted);
        apb_strobe = 4'hf;
        if (error !== 1'b1 || rdata !== 32'd0) begin
            fail($sformatf("%s of %03h with strobes %b: pslverr %b, prdata %08h", write ? "write" : "read",
                           address, strobe, error, rdata));
        end
    endtask

    task automatic wait_irq(input logic level, input string when);
        int waited = 0;
        while (irq !== level && waited < IRQ_WAIT_CYCLES) begin
            @(posedge pclk);
            waited++;
        end
        if (irq !== level) begin
            fail($sformatf("irq is %b %s", irq, when));
        end
    endtask

    // Poll STATUS while the slots run. Every enabled carrier with users, and the engine, must be seen busy.
    task automatic watch_status();
        logic [31:0] value;
        logic [31:0] seen = '0;
        logic [3:0] expected = '0;
        logic running = 1'b1;
        int reads = 0;
        for (int carrier = 0; carrier < 4; carrier++) begin
            for (int u = 0; u < 64; u++) begin
                if (config_memory[carrier][15] && table_memory[carrier * 64 + u][0] === 1'b1) begin
                    expected[carrier] = 1'b1;
                end
            end
        end
        while (running) begin
            apb_read(REG_STATUS, value);
            seen |= value;
            reads++;
            running = 1'b0;
            for (int slot = 0; slot < slot_total; slot++) begin
                if (!east_done[slot]) begin
                    running = 1'b1;
                end
            end
        end
        if (seen[3:0] !== expected || seen[4] !== 1'b1 || seen[31:6] !== '0) begin
            fail($sformatf("STATUS showed %08h over %0d reads, expected carriers %b and the engine busy", seen,
                           reads, expected));
        end
        $display("[%0t] STATUS showed %08h over %0d reads", $realtime, seen, reads);
    endtask

    // Run after the traffic, because WHITEN_MAX and IRQ_STATUS are cleared on the way.
    task automatic check_register_map();
        logic [31:0] value;
        logic [31:0] status;
        logic [31:0] frames;
        logic [31:0] deadline;
        $display("[%0t] checking the register map", $realtime);

        // use the fast pclk of the table load, to keep the run short
        @(posedge pclk);
        pclk_period = PCLK_FAST_LOAD;

        // idle, with the round trip of the run held
        expect_read(REG_STATUS, 32'd0);
        apb_read(REG_ROUND_TRIP, value);
        if (value == 0 || value > ROUND_TRIP_LIMIT) begin
            fail($sformatf("WHITEN_MAX reads %0d after the traffic", value));
        end
        apb_write(REG_ROUND_TRIP, 32'd0);
        expect_read(REG_ROUND_TRIP, 32'd0);

        // addresses outside the map, and paddr[1:0] ignored
        apb_read(REG_DEADLINE, deadline);
        expect_error(1'b0, 12'h028, 4'hf);
        expect_error(1'b0, 12'h3fc, 4'hf);
        expect_error(1'b1, 12'h800, 4'hf);
        expect_error(1'b0, 12'hffc, 4'hf);
        expect_read(REG_DEADLINE | 12'h003, deadline);

        // byte strobes and unused bits
        strobe_write(REG_DEADLINE, 32'h00ff_ff5a, 4'b0001);
        expect_read(REG_DEADLINE, {deadline[31:8], 8'h5a});
        strobe_write(REG_DEADLINE, 32'h0000_a500, 4'b0010);
        expect_read(REG_DEADLINE, {deadline[31:16], 16'ha55a});
        strobe_write(REG_DEADLINE, 32'hffff_ffff, 4'b1000);
        expect_read(REG_DEADLINE, {deadline[31:16], 16'ha55a});
        apb_write(REG_DEADLINE, 32'hffff_ffff);
        expect_read(REG_DEADLINE, 32'h0001_ffff);
        apb_write(REG_DEADLINE, deadline);
        apb_write(REG_IRQ_ENABLE, 32'hffff_ffff);
        expect_read(REG_IRQ_ENABLE, 32'h003f_ffff);
        strobe_write(REG_IRQ_ENABLE, 32'h0000_0000, 4'b0100);
        expect_read(REG_IRQ_ENABLE, 32'h0000_ffff);
        apb_write(REG_IRQ_ENABLE, 32'd0);
        for (int carrier = 0; carrier < 4; carrier++) begin
            apb_read(REG_CARRIER + 12'(carrier * 4), value);
            apb_write(REG_CARRIER + 12'(carrier * 4), value | 32'hfe00_fff0);
            expect_read(REG_CARRIER + 12'(carrier * 4), value);
        end

        // a table write needs every strobe
        apb_read(table_address(63), value);
        expect_error(1'b1, table_address(63), 4'b0111);
        expect_read(table_address(63), value);
        for (int carrier = 0; carrier < 4; carrier++) begin
            verify_table(carrier * 64 + SPARE_LAST - UNPLACED_ENTRIES + 1, carrier * 64 + SPARE_LAST);
        end

        // write 1 to clear, byte by byte
        apb_read(REG_IRQ_STATUS, status);
        strobe_write(REG_IRQ_STATUS, 32'hffff_ffff, 4'b0001);
        expect_read(REG_IRQ_STATUS, status & 32'hffff_ff00);
        strobe_write(REG_IRQ_STATUS, 32'hffff_ffff, 4'b0010);
        expect_read(REG_IRQ_STATUS, status & 32'hffff_0000);
        strobe_write(REG_IRQ_STATUS, 32'hffff_ffff, 4'b0100);
        expect_read(REG_IRQ_STATUS, 32'd0);

        // irq follows the enabled status
        apb_read(REG_FRAMES, frames);
        apb_write(REG_IRQ_ENABLE, 32'b1 << FRAME);
        wait_irq(1'b0, "with no status set");
        @(negedge clk);
        frame_strobe = 1'b1;
        @(negedge clk);
        frame_strobe = 1'b0;
        wait_irq(1'b1, "after an enabled frame event");
        expect_read(REG_IRQ_STATUS, 32'b1 << FRAME);
        expect_read(REG_FRAMES, frames + 32'd1);
        apb_write(REG_IRQ_ENABLE, 32'b1 << CLAMPED);
        wait_irq(1'b0, "after the frame event was masked");
        apb_write(REG_IRQ_ENABLE, 32'b1 << FRAME);
        wait_irq(1'b1, "after the frame event was unmasked");
        apb_write(REG_IRQ_STATUS, 32'b1 << FRAME);
        wait_irq(1'b0, "after the frame event was cleared");
        expect_read(REG_IRQ_STATUS, 32'd0);
        apb_write(REG_IRQ_ENABLE, 32'd0);
        @(posedge pclk);
        pclk_period = PCLK_PERIOD;
    endtask

    // Reset under a pending access

    // Assert rst_n in the setup phase of a table write, so that the write is still pending when the APB
    // side sees the reset, and the clk side is in reset before the request reaches it. The write must
    // end with pslverr and change nothing, and every register must read its reset value afterwards.
    task automatic reset_under_access();
        logic [31:0] rdata;
        logic [31:0] value;
        logic error;
        logic aborted;
        int word = 3 * 64 + 50;
        $display("[%0t] asserting rst_n in the setup phase of a table write", $realtime);

        // move every register away from its reset value
        apb_write(REG_DEADLINE, 32'd54321);
        apb_write(REG_IRQ_ENABLE, 32'h0020_0000);
        @(negedge clk);
        frame_strobe = 1'b1;
        @(negedge clk);
        frame_strobe = 1'b0;
        apb_read(table_address(word), value);

        fork
            apb_access(1'b1, table_address(word), ~value, rdata, error, aborted);
            begin
                @(negedge pclk);
                rst_n = 1'b0;
            end
        join
        if (error !== 1'b1 || aborted) begin
            fail($sformatf("a write pending at the clk reset answered pslverr %b", error));
        end
        repeat (10) @(posedge pclk);
        @(posedge pclk);
        #1;
        rst_n = 1'b1;
        repeat (RESET_FLAG_CYCLES) @(posedge pclk);

        // reset values, and the table kept
        expect_read(table_address(word), value);
        for (int carrier = 0; carrier < 4; carrier++) begin
            expect_read(REG_CARRIER + 12'(carrier * 4), 32'd0);
        end
        expect_read(REG_DEADLINE, DEADLINE_RESET);
        expect_read(REG_IRQ_STATUS, 32'd0);
        expect_read(REG_IRQ_ENABLE, 32'd0);
        expect_read(REG_FRAMES, 32'd0);
        expect_read(REG_ROUND_TRIP, 32'd0);
        expect_read(REG_STATUS, 32'd0);
        if (irq !== 1'b0) begin
            fail("irq is set after the clk reset");
        end
        verify_table(0, 3);
        verify_table(64, 67);
        verify_table(128, 131);
        verify_table(192, 195);
    endtask

    // Settings while enabled, and a carrier disabled in mid-slot

    localparam int HELD_CARRIER = 0;
    localparam int STOPPED_CARRIER = 1;

    function automatic logic [31:0] moved_settings(input int carrier);
        logic [15:0] setting = config_memory[carrier];
        logic [8:0] identity = setting[8:0] == 9'd503 ? 9'd0 : setting[8:0] + 9'd1;
        return {7'd0, identity, 12'd0, setting[13:12] + 2'd1, !setting[14], 1'b1};
    endfunction

    // take a carrier's records and status out of a slot that it abandons
    task automatic drop_carrier(input int slot, input int carrier);
        int start = int'(slots[slot].record_start);
        int kept = 0;
        for (int index = 0; index < int'(slots[slot].record_count); index++) begin
            if (int'(record_memory[start + index][51:50]) != carrier) begin
                record_memory[start + kept] = record_memory[start + index];
                kept++;
            end
        end
        slots[slot].record_count = 16'(kept);
        slots[slot].overflow[carrier] = 1'b0;
        slots[slot].missing[carrier] = 1'b0;
        slots[slot].flagged[carrier] = 1'b0;
        slots[slot].clamped[carrier] = 1'b0;
        slots[slot].skipped[carrier] = 1'b0;
    endtask

    // New settings written to an enabled carrier read back at once but stay out of the partition,
    // so its records must still match. The stopped carrier is disabled a third of the way through
    // its last slot, which is then abandoned, and its grid ready must stay at 1.
    task automatic settings_in_traffic();
        int slot = slot_total - 1;
        logic [11:0] held_address = REG_CARRIER + 12'(HELD_CARRIER * 4);
        logic [11:0] stopped_address = REG_CARRIER + 12'(STOPPED_CARRIER * 4);

        // settings held while enabled
        $display("[%0t] new settings for enabled carrier %0d", $realtime, HELD_CARRIER);
        apb_write(held_address, moved_settings(HELD_CARRIER));
        expect_read(held_address, moved_settings(HELD_CARRIER));

        // disable in mid-slot
        wait (feed_slot[STOPPED_CARRIER] == slot
              && feed_index[STOPPED_CARRIER] >= int'(slots[slot].count[STOPPED_CARRIER]) / 3);
        apb_write(held_address, carrier_word(HELD_CARRIER, 1'b1));
        expect_read(held_address, carrier_word(HELD_CARRIER, 1'b1));
        $display("[%0t] disabling carrier %0d in slot %0d", $realtime, STOPPED_CARRIER, slots[slot].ns);
        drop_carrier(slot, STOPPED_CARRIER);
        apb_write(stopped_address, carrier_word(STOPPED_CARRIER, 1'b0));
        repeat (2) @(posedge clk);
        if (feed_finished[slot][STOPPED_CARRIER]) begin
            fail($sformatf("carrier %0d finished its slot before it was disabled", STOPPED_CARRIER));
        end
        while (!feed_finished[slot][STOPPED_CARRIER]) begin
            @(negedge clk);
            if (grid_ready[STOPPED_CARRIER] !== 1'b1) begin
                fail($sformatf("disabled carrier %0d has grid_ready %b", STOPPED_CARRIER, grid_ready[STOPPED_CARRIER]));
            end
        end
    endtask

    // Main sequence

    initial begin
        string folder;
        logic [31:0] value;
        int slot;

        if ($value$plusargs("test=%s", test_name)) begin
        end
        folder = {"tests/cases/", test_name, "/"};
        $display("test %s, clk period %0.4f ns", test_name, clk_period);

        // load the case
        $readmemh({folder, "grid.hex"}, grid_memory);
        $readmemh({folder, "slots.hex"}, slot_memory);
        $readmemh({folder, "expect.hex"}, record_memory);
        $readmemh({folder, "table.hex"}, table_memory);
        $readmemh({folder, "config.hex"}, config_memory);
        slot_total = 0;
        for (int line = 0; line < SLOT_LINES; line++) begin
            slots[line] = slot_t'(slot_memory[line]);
            if (slot_total == line && slots[line].ns != 8'hff && !$isunknown(slot_memory[line])) begin
                slot_total++;
            end
        end
        if (slot_total == 0) begin
            fail({"no slots in ", folder});
            finish_run();
        end

        // clear the run state
        for (int carrier = 0; carrier < 4; carrier++) begin
            grid_valid[carrier] = 1'b0;
            grid_data[carrier] = '0;
            grid_tag[carrier] = '0;
            feed_hold[carrier] = 1'b0;
            skip_symbol[carrier] = 0;
            feed_slot[carrier] = -1;
            feed_index[carrier] = 0;
        end
        for (int line = 0; line < SLOT_LINES; line++) begin
            feed_started[line] = 1'b0;
            east_done[line] = 1'b0;
            last_accept[line] = 0;
            for (int carrier = 0; carrier < 4; carrier++) begin
                feed_finished[line][carrier] = line >= slot_total;
                rewrite_done[line][carrier] = 1'b0;
            end
        end

        if (test_name == "full_prb" || test_name == "reset_apb") begin
            add_unplaced_entries();
        end

        case (test_name)
            "workload":      watchdog_cycles = 300000;
            "stalls":        gaps = 1'b1;
            "table_rewrite": watchdog_cycles = 300000;
            default:         watchdog_cycles = 200000;
        endcase

        // reset, configure and load the table
        reset_all();
        program_carriers();
        load_table();
        apb_write(REG_IRQ_STATUS, 32'hffff_ffff);
        if (test_name == "deadline") begin
            apb_write(REG_DEADLINE, DEADLINE_SHORT);
        end
        if (test_name == "held_results") begin
            back_to_back_accesses();
        end
        checking = 1'b1;

        // stream every slot
        $display("[%0t] streaming %0d slots", $realtime, slot_total);
        fork
            feed(0);
            feed(1);
            feed(2);
            feed(3);
        join_none

        case (test_name)
            "workload": begin
                pulse_frame_strobes();
            end
            "deadline": begin
                check_missing_per_slot();

                // wait out one more deadline, so that a second stream of the late carrier's slot would show
                repeat (DEADLINE_SHORT + 200) @(posedge clk);
            end
            "reset_clk": begin
                clk_reset_in_traffic(flagged_slot(RESET_CLK), 1'b1, 0);
            end
            "back_to_back": begin
                clk_reset_in_traffic(flagged_slot(RESET_CLK), 1'b0, 3);
            end
            "reset_apb": begin
                apb_reset_behind_fetch(0);
                apb_reset_in_traffic(flagged_slot(RESET_APB));
            end
            "idle_carriers": begin
                for (slot = 0; slot < slot_total; slot++) begin
                    if (slots[slot].rewrite != 0) begin
                        serve_rewrites(slot, 4'b1111);
                    end
                end
            end
            "full_prb": begin
                watch_status();
            end
            "stalls": begin
                settings_in_traffic();
            end
            "table_rewrite": begin
                slot = flagged_slot(COLLIDE);
                serve_rewrites(slot, 4'b1011);
                collide_with_fetch(slot, 2);
                serve_rewrites(slot, 4'b0100);
            end
            default: begin
            end
        endcase

        wait_slots_done();

        // run results
        case (test_name)
            "reset_clk", "back_to_back": begin
                slot = flagged_slot(RESET_CLK);
                check_status(slot + 1, slot_total - 1, 32'h0010_fff0);
                apb_read(REG_IRQ_STATUS, value);
                if (value[SKIPPED +: 4] != 4'hf) begin
                    fail($sformatf("skipped status %b after a partial slot", value[SKIPPED +: 4]));
                end
            end
            "deadline": begin
                check_status(0, slot_total - 1, 32'h001f_ff00);
            end
            default: begin
                check_status(0, slot_total - 1, 32'h001f_fff0);
            end
        endcase

        case (test_name)
            "workload": begin
                apb_read(REG_IRQ_STATUS, value);
                if (!value[FRAME]) begin
                    fail("no frame interrupt after the frame strobes");
                end
                apb_read(REG_FRAMES, value);
                if (value != FRAME_STROBES) begin
                    fail($sformatf("frame counter reads %0d after %0d strobes", value, FRAME_STROBES));
                end
                apb_read(REG_ROUND_TRIP, value);
                $display("FIGURE slot_cycles %0d", slot_cycles_max);
                $display("FIGURE whiten_round_trip %0d", value);
            end
            "idle_carriers": begin
                if (slot_cycles_max > SLOT_LIMIT) begin
                    fail($sformatf("slot took %0d cycles, over %0d", slot_cycles_max, SLOT_LIMIT));
                end
            end
            "full_prb": begin
                apb_read(REG_ROUND_TRIP, value);
                if (value > ROUND_TRIP_LIMIT) begin
                    fail($sformatf("whitening round trip of %0d cycles, over %0d", value, ROUND_TRIP_LIMIT));
                end
            end
            "back_to_back": begin
                $display("valid waited on grid_ready for %0d cycles", ready_low_cycles);
            end
            "reset_clk": begin
                short_clk_reset();
            end
            default: begin
            end
        endcase

        if (test_name == "full_prb") begin
            check_register_map();
        end
        if (test_name == "reset_clk") begin
            reset_under_access();
        end
        finish_run();
    end

endmodule
