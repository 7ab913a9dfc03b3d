// Ingest unit testbench

`timescale 1ns / 1ps

module grid_ingest_tb;

    localparam int LINES = 4096;
    localparam int FIRST_COMMAND = 5;
    localparam int TIMEOUT = 20000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    int gap_percent = 0;
    int seed = 1;

    // DUT ports
    logic         grid_valid;
    logic         grid_ready;
    logic [255:0] grid_data;
    logic [14:0]  grid_tag;
    logic         cfg_enable;
    logic [8:0]   cfg_cell_id;
    logic         cfg_group_hop;
    logic         slot_end;
    logic [4:0]   slot_end_ns;
    logic         slot_end_pair;
    logic         skipped;
    logic [1:0]   pair_release;
    logic [4:0]   pair_ns [2];
    logic [1:0]   pair_nprb [2];
    logic [27:0]  pair_ncs [2];
    logic         rd_ce;
    logic         rd_pair;
    logic [7:0]   rd_addr;
    logic [255:0] rd_data;

    grid_ingest dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .grid_valid    (grid_valid),
        .grid_ready    (grid_ready),
        .grid_data     (grid_data),
        .grid_tag      (grid_tag),
        .cfg_enable    (cfg_enable),
        .cfg_cell_id   (cfg_cell_id),
        .cfg_group_hop (cfg_group_hop),
        .slot_end      (slot_end),
        .slot_end_ns   (slot_end_ns),
        .slot_end_pair (slot_end_pair),
        .skipped       (skipped),
        .pair_release  (pair_release),
        .pair_ns0      (pair_ns[0]),
        .pair_nprb0    (pair_nprb[0]),
        .pair_ncs0     (pair_ncs[0]),
        .pair_ns1      (pair_ns[1]),
        .pair_nprb1    (pair_nprb[1]),
        .pair_ncs1     (pair_ncs[1]),
        .rd_ce         (rd_ce),
        .rd_pair       (rd_pair),
        .rd_addr       (rd_addr),
        .rd_data       (rd_data)
    );

    logic [287:0] lines [LINES];
    int errors = 0;
    int slots_expected;
    int slots_seen;
    int slot_line;
    int skips;
    int release_delay;
    int longest_wait;
    int wait_cycles;
    bit flowing;
    bit in_reset;
    bit reset_done;

    // ready rules at the port, sampled in the middle of the cycle
    always @(negedge clk) begin
        if (in_reset && reset_done && grid_ready) begin
            $error("ready high during reset");
            errors++;
        end
        if (!in_reset && grid_valid && flowing && !grid_ready) begin
            $error("ready low inside a running slot (tag %h)", grid_tag);
            errors++;
        end
        if (skipped) begin
            skips++;
        end
        if (grid_valid && !grid_ready) begin
            wait_cycles++;
            if (wait_cycles > longest_wait) begin
                longest_wait = wait_cycles;
            end
        end else begin
            wait_cycles = 0;
        end
    end

    // The bench stands in for the transform: it checks each ended slot,
    // reads its pair back and releases the pair after a delay.
    logic [1:0] release_pulse;
    int         generation;

    assign pair_release = release_pulse;

    task automatic check_slot(input int pair, input int ns);
        logic [287:0] header;
        int           words;
        int           my_generation;
        my_generation = generation;
        header = lines[slot_line];
        if (slots_seen >= slots_expected) begin
            $error("slot end for ns %0d, no more slots expected", ns);
            errors++;
            return;
        end
        if (ns != int'(header[4:0]) || pair != int'(header[0])) begin
            $error("slot end ns %0d pair %0d, expected ns %0d", ns, pair, header[4:0]);
            errors++;
        end
        if (pair_ns[pair] != header[4:0] || pair_nprb[pair] != header[9:8] || pair_ncs[pair] != header[43:16]) begin
            $error("pair %0d holds ns %0d nprb %0d ncs %h, expected ns %0d nprb %0d ncs %h", pair,
                   pair_ns[pair], pair_nprb[pair], pair_ncs[pair], header[4:0], header[9:8], header[43:16]);
            errors++;
        end
        words = int'(header[59:48]);
        for (int a = 0; a < words + 1; a++) begin
            rd_ce = a < words;
            rd_pair = pair[0];
            rd_addr = 8'(a);
            @(negedge clk);
            if (a >= 1 && rd_data != lines[slot_line + a][255:0]) begin
                $error("ns %0d word %0d is %h, expected %h", ns, a - 1, rd_data, lines[slot_line + a][255:0]);
                errors++;
            end
        end
        rd_ce = 1'b0;
        $display("slot ns %0d in pair %0d: %0d words checked", ns, pair, words);
        slot_line += 253;
        slots_seen++;
        repeat (release_delay) @(negedge clk);
        if (my_generation == generation) begin
            release_pulse[pair] = 1'b1;
            @(negedge clk);
            release_pulse = '0;
        end
    endtask

    int ended_pair [$];
    int ended_ns [$];

    always @(negedge clk) begin
        if (slot_end && !in_reset) begin
            ended_pair.push_back(int'(slot_end_pair));
            ended_ns.push_back(int'(slot_end_ns));
        end
    end

    initial begin
        rd_ce = 1'b0;
        rd_pair = 1'b0;
        rd_addr = '0;
        release_pulse = '0;
        generation = 0;
        forever begin
            @(negedge clk);
            if (ended_pair.size() != 0) begin
                check_slot(ended_pair.pop_front(), ended_ns.pop_front());
            end
        end
    end

    // drive the commands of one case
    task automatic run_case(input int number);
        int commands;
        int line;
        int cycles;
        bit taken;
        bit after_first;
        int first_ns;
        commands = int'(lines[2][15:0]);
        line = FIRST_COMMAND;
        after_first = 1'b0;
        for (int c = 0; c < commands; c++) begin
            logic [287:0] command;
            command = lines[line + c];
            case (command[287:280])
                8'd0: begin
                    while ($urandom_range(99) < gap_percent) begin
                        grid_valid = 1'b0;
                        flowing = 1'b0;
                        @(negedge clk);
                    end
                    grid_valid = 1'b1;
                    grid_tag = command[270:256];
                    grid_data = command[255:0];
                    flowing = command[271];
                    cycles = 0;
                    do begin
                        taken = grid_ready;
                        @(negedge clk);
                        cycles++;
                    end while (!taken && cycles < TIMEOUT);
                    if (cycles >= TIMEOUT) begin
                        $error("case %0d: element %0d not taken", number, c);
                        errors++;
                        return;
                    end
                    grid_valid = 1'b0;
                    flowing = 1'b0;
                    if (after_first) begin
                        $display("first element of ns %0d: next element waited %0d cycles", first_ns, cycles);
                    end
                    after_first = command[264:256] == 9'd0;
                    first_ns = int'(command[269:265]);
                end
                8'd1: begin
                    cfg_enable = command[0];
                    repeat (2) @(negedge clk);
                    if (!command[0] && !grid_ready) begin
                        $error("case %0d: ready low while disabled", number);
                        errors++;
                    end
                end
                8'd2: begin
                    generation++;
                    release_pulse = '0;
                    in_reset = 1'b1;
                    reset_done = 1'b0;
                    rst_n = 1'b0;
                    grid_valid = 1'b1;
                    @(negedge clk);
                    reset_done = 1'b1;
                    repeat (int'(command[15:0])) @(negedge clk);
                    rst_n = 1'b1;
                    in_reset = 1'b0;
                    reset_done = 1'b0;
                    grid_valid = 1'b0;
                end
                default: begin
                    repeat (int'(command[15:0])) @(negedge clk);
                end
            endcase
        end
        grid_valid = 1'b0;
    endtask

    initial begin
        logic [31:0] count_line [1];
        int cases;
        string path;

        void'($value$plusargs("gaps=%d", gap_percent));
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        $readmemh("tests/cases/grid_ingest/count.hex", count_line);
        cases = count_line[0];
        $display("ingest bench: %0d cases, %0d%% gaps", cases, gap_percent);

        grid_valid = 1'b0;
        grid_tag = '0;
        grid_data = '0;
        cfg_enable = 1'b0;
        cfg_cell_id = '0;
        cfg_group_hop = 1'b0;
        in_reset = 1'b1;
        reset_done = 1'b0;
        longest_wait = 0;
        wait_cycles = 0;

        for (int number = 0; number < cases; number++) begin
            int case_errors;
            case_errors = errors;
            path = $sformatf("tests/cases/grid_ingest/case_%02d.hex", number);
            for (int i = 0; i < LINES; i++) begin
                lines[i] = '0;
            end
            $readmemh(path, lines);

            // reset between cases with the configuration applied
            @(negedge clk);
            generation++;
            in_reset = 1'b1;
            rst_n = 1'b0;
            cfg_enable = lines[0][0];
            cfg_cell_id = lines[0][9:1];
            cfg_group_hop = lines[0][10];
            release_delay = int'(lines[1][15:0]);
            slots_expected = int'(lines[3][15:0]);
            slot_line = FIRST_COMMAND + int'(lines[2][15:0]);
            slots_seen = 0;
            skips = 0;
            ended_pair.delete();
            ended_ns.delete();
            @(negedge clk);
            reset_done = 1'b1;
            repeat (3) @(negedge clk);
            rst_n = 1'b1;
            in_reset = 1'b0;
            reset_done = 1'b0;

            run_case(number);
            repeat (400 + release_delay) @(negedge clk);

            if (slots_seen != slots_expected) begin
                $error("case %0d: %0d slots ended, expected %0d", number, slots_seen, slots_expected);
                errors++;
            end
            if (skips != int'(lines[4][15:0])) begin
                $error("case %0d: %0d skipped pulses, expected %0d", number, skips, lines[4][15:0]);
                errors++;
            end
            $display("case %0d: %0d slots, %0d skipped, %s", number, slots_seen, skips,
                     errors == case_errors ? "ok" : "FAILED");
        end

        $display("longest wait for ready: %0d cycles", longest_wait);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
