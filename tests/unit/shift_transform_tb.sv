// Transform unit testbench

`timescale 1ns / 1ps

module shift_transform_tb;

    localparam int LINES = 1024;
    localparam int GRID_LINE = 13;
    localparam int STORE_LINE = 265;
    localparam int BIN_LINE = 733;
    localparam int TIMEOUT = 40000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    // stimulus knobs
    int gnt_percent = 70;
    int ready_percent = 60;
    int stall_cycles = 0;
    int stall_percent = 0;
    int seed = 1;

    // DUT ports
    logic [1:0]   cfg_window;
    logic         start;
    logic         start_pair;
    logic [5:0]   list_count;
    logic         done;
    logic         prb_done;
    logic [1:0]   prb_done_index;
    logic [1:0]   pair_release;
    logic [4:0]   pair_ns [2];
    logic [1:0]   pair_nprb [2];
    logic [27:0]  pair_ncs [2];
    logic         rd_ce;
    logic         rd_pair;
    logic [7:0]   rd_addr;
    logic [255:0] rd_data;
    logic         est_req;
    logic         est_we;
    logic [8:0]   est_addr;
    logic [255:0] est_wdata;
    logic         est_gnt;
    logic         est_rvalid;
    logic [255:0] est_rdata;
    logic         bin_valid;
    logic         bin_none;
    logic         bin_last;
    logic [1:0]   bin_prb;
    logic [287:0] bin_data;
    logic         bin_ready;

    shift_transform dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .cfg_window   (cfg_window),
        .start        (start),
        .start_pair   (start_pair),
        .list_count   (list_count),
        .done         (done),
        .prb_done     (prb_done),
        .prb_done_index (prb_done_index),
        .pair_release (pair_release),
        .pair_ns0     (pair_ns[0]),
        .pair_nprb0   (pair_nprb[0]),
        .pair_ncs0    (pair_ncs[0]),
        .pair_ns1     (pair_ns[1]),
        .pair_nprb1   (pair_nprb[1]),
        .pair_ncs1    (pair_ncs[1]),
        .rd_ce        (rd_ce),
        .rd_pair      (rd_pair),
        .rd_addr      (rd_addr),
        .rd_data      (rd_data),
        .est_req      (est_req),
        .est_we       (est_we),
        .est_addr     (est_addr),
        .est_wdata    (est_wdata),
        .est_gnt      (est_gnt),
        .est_rvalid   (est_rvalid),
        .est_rdata    (est_rdata),
        .bin_valid    (bin_valid),
        .bin_none     (bin_none),
        .bin_last     (bin_last),
        .bin_prb      (bin_prb),
        .bin_data     (bin_data),
        .bin_ready    (bin_ready)
    );

    // grid pairs, read latency 2
    logic [255:0] grid [2][256];
    logic [255:0] grid_stage;

    always @(posedge clk) begin
        if (rd_ce) begin
            grid_stage <= grid[rd_pair][rd_addr];
        end
        rd_data <= grid_stage;
    end

    // estimate store: random grants, read data two cycles after the grant
    logic [255:0] store [512];
    logic [511:0] written;
    logic         grant_allow;
    logic [1:0]   read_valid_pipe;
    logic [255:0] read_data_pipe [2];

    // A share of the data words is held back for stall_cycles, so that a
    // PRB's last word can still wait after the PRB's last bin
    logic         request_waiting = 1'b0;
    logic         stall_pick = 1'b0;
    logic         stall_now;
    int           stall_left = 0;

    assign stall_now = est_req && !request_waiting && est_we && est_addr >= 9'd432 && stall_pick;
    assign est_gnt = est_req && grant_allow && stall_left == 0 && !stall_now;

    always @(posedge clk) begin
        request_waiting <= est_req && !est_gnt;
        stall_pick <= $urandom_range(99) < stall_percent;
        if (stall_now) begin
            stall_left <= stall_cycles;
        end else if (stall_left > 0) begin
            stall_left <= stall_left - 1;
        end
        grant_allow <= $urandom_range(99) < gnt_percent;
        bin_ready <= $urandom_range(99) < ready_percent;
        read_valid_pipe <= {read_valid_pipe[0], est_gnt && !est_we};
        read_data_pipe[0] <= store[est_addr];
        read_data_pipe[1] <= read_data_pipe[0];
        if (est_gnt && est_we) begin
            store[est_addr] <= est_wdata;
            if (written[est_addr]) begin
                $error("estimate word %0d written twice", est_addr);
            end
            written[est_addr] <= 1'b1;
        end
    end

    assign est_rvalid = read_valid_pipe[1];
    assign est_rdata = read_data_pipe[1];

    // case file
    logic [295:0] lines [LINES];
    int errors = 0;
    int bins_seen;
    int bins_expected;
    int releases;
    int dones;
    int case_pair;
    int prbs_done;
    int last_bins;

    always @(posedge clk) begin
        if (bin_valid && bin_ready) begin
            logic [295:0] expected;
            expected = lines[BIN_LINE + bins_seen];
            if (bin_none) begin
                $error("bin %0d: bin_none set", bins_seen);
                errors++;
            end
            if (bins_seen >= bins_expected) begin
                $error("bin %0d: more bins than the %0d expected", bins_seen, bins_expected);
                errors++;
            end else if ({bin_prb, bin_last, bin_data} != expected[290:0]) begin
                $error("bin %0d: got prb %0d last %0d %h, expected prb %0d last %0d %h", bins_seen,
                       bin_prb, bin_last, bin_data, expected[290:289], expected[288], expected[287:0]);
                errors++;
            end
            if (int'(bin_prb) > prbs_done) begin
                $error("bin %0d of PRB %0d before prb_done of PRB %0d", bins_seen, bin_prb, prbs_done);
                errors++;
            end
            if (bin_last) begin
                last_bins <= last_bins + 1;
            end
            bins_seen <= bins_seen + 1;
        end
        if (prb_done) begin
            check_prb_done();
            prbs_done <= prbs_done + 1;
        end
        if (pair_release != 2'b00) begin
            if (pair_release != (2'b01 << case_pair)) begin
                $error("release of pairs %b, expected pair %0d", pair_release, case_pair);
                errors++;
            end
            releases <= releases + 1;
        end
        if (done) begin
            dones <= dones + 1;
        end
    end

    // At prb_done of PRB p, the PRB's bin_last has been taken and every word
    // of its placed users has been granted. Pulses come in PRB order.
    task automatic check_prb_done();
        if (int'(prb_done_index) != prbs_done || prbs_done >= int'(lines[3][1:0]) || lines[5][5:0] == 0) begin
            $error("prb_done for PRB %0d, after %0d pulses in a slot of %0d PRBs and %0d users", prb_done_index,
                   prbs_done, lines[3][1:0], lines[5][5:0]);
            errors++;
        end
        if (last_bins != int'(prb_done_index) + 1) begin
            $error("prb_done for PRB %0d after %0d bin_last transfers", prb_done_index, last_bins);
            errors++;
        end
        for (int a = 0; a < 468; a++) begin
            logic [295:0] expected;
            expected = lines[STORE_LINE + a];
            if (expected[257] && expected[259:258] == prb_done_index && !written[a]) begin
                $error("prb_done for PRB %0d before word %0d was granted", prb_done_index, a);
                errors++;
            end
        end
    endtask

    initial begin
        logic [31:0] count_line [1];
        int cases;
        int cycles;
        int total_cycles;
        string path;

        void'($value$plusargs("gnt=%d", gnt_percent));
        void'($value$plusargs("ready=%d", ready_percent));
        void'($value$plusargs("stall=%d", stall_cycles));
        void'($value$plusargs("stall_percent=%d", stall_percent));
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        $readmemh("tests/cases/shift_transform/count.hex", count_line);
        cases = count_line[0];
        $display("transform bench: %0d cases, grant %0d%%, bin ready %0d%%, %0d%% of data words held %0d cycles",
                 cases, gnt_percent, ready_percent, stall_percent, stall_cycles);

        start = 1'b0;
        cfg_window = '0;
        start_pair = 1'b0;
        list_count = '0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        total_cycles = 0;
        for (int number = 0; number < cases; number++) begin
            int case_errors;
            case_errors = errors;
            path = $sformatf("tests/cases/shift_transform/case_%02d.hex", number);
            for (int i = 0; i < LINES; i++) begin
                lines[i] = '0;
            end
            $readmemh(path, lines);

            // load the slot
            case_pair = int'(lines[1][0]);
            cfg_window = lines[0][1:0];
            for (int p = 0; p < 2; p++) begin
                pair_ns[p] = p == case_pair ? lines[2][4:0] : 5'd31;
                pair_nprb[p] = p == case_pair ? lines[3][1:0] : 2'd3;
                pair_ncs[p] = p == case_pair ? lines[4][27:0] : '1;
                for (int a = 0; a < 256; a++) begin
                    grid[p][a] = p == case_pair && a < 252 ? lines[GRID_LINE + a][255:0] : {8{32'hdead0bad}};
                end
            end
            for (int a = 0; a < 512; a++) begin
                store[a] = {8{32'h0badf00d}};
            end
            for (int w = 0; w < 5; w++) begin
                store[488 + w] = lines[8 + w][255:0];
            end
            written = '0;
            bins_seen = 0;
            bins_expected = int'(lines[6][15:0]);
            releases = 0;
            dones = 0;
            prbs_done = 0;
            last_bins = 0;

            // start and wait for done, driving in the middle of the cycle
            @(negedge clk);
            start = 1'b1;
            start_pair = case_pair[0];
            list_count = lines[5][5:0];
            @(negedge clk);
            start = 1'b0;

            // The pair's slot information may change once start has been
            // given, as it does when ingest writes the next slot of the pair.
            pair_ns[case_pair] = ~lines[2][4:0];
            pair_nprb[case_pair] = lines[3][1:0] + 2'd1;
            pair_ncs[case_pair] = ~lines[4][27:0];
            cycles = 1;
            while (dones == 0 && cycles < TIMEOUT) begin
                @(negedge clk);
                cycles++;
            end
            repeat (3) @(negedge clk);
            total_cycles += cycles;

            // compare
            if (cycles >= TIMEOUT) begin
                $error("case %0d: no done after %0d cycles", number, TIMEOUT);
                errors++;
            end
            if (dones != 1 || releases != 1) begin
                $error("case %0d: %0d done and %0d release pulses", number, dones, releases);
                errors++;
            end
            if (prbs_done != (lines[5][5:0] == 0 ? 0 : int'(lines[3][1:0]))) begin
                $error("case %0d: %0d prb_done pulses", number, prbs_done);
                errors++;
            end
            if (bins_seen != bins_expected) begin
                $error("case %0d: %0d bins, expected %0d", number, bins_seen, bins_expected);
                errors++;
            end
            for (int a = 0; a < 468; a++) begin
                logic [295:0] expected;
                expected = lines[STORE_LINE + a];
                if (expected[256] != written[a]) begin
                    $error("case %0d: word %0d written %0d, expected %0d", number, a, written[a], expected[256]);
                    errors++;
                end else if (expected[256] && store[a] != expected[255:0]) begin
                    $error("case %0d: word %0d is %h, expected %h", number, a, store[a], expected[255:0]);
                    errors++;
                end
            end
            if (written[511:468] != '0) begin
                $error("case %0d: words above 467 written", number);
                errors++;
            end
            $display("case %0d: window %0d, %0d PRBs, %0d users, %0d bins, %0d cycles, %s", number,
                     lines[0][1:0], lines[3][1:0], lines[5][5:0], bins_seen, cycles,
                     errors == case_errors ? "ok" : "FAILED");
        end

        $display("all cases: %0d cycles", total_cycles);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
