// Lane unit testbench

`timescale 1ns / 1ps

module combine_tb;

    import pucch_pkg::*;

    localparam int MAX_WORDS = 4096;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.452 clk = ~clk;

    // store access of the testbench, standing in for the transform
    logic         load_req = 1'b0;
    logic [8:0]   load_addr = '0;
    logic [255:0] load_wdata = '0;
    logic         load_gnt;
    logic         load_rvalid;
    logic         lanes_req;
    logic [8:0]   lanes_addr;
    logic         lanes_gnt;
    logic         lanes_rvalid;
    logic [255:0] store_rdata;

    estimate_store u_store (
        .clk          (clk),
        .rst_n        (rst_n),
        .whiten_req   (1'b0),
        .whiten_addr  (9'd0),
        .whiten_wdata ('0),
        .whiten_gnt   (),
        .list_req     (1'b0),
        .list_addr    (9'd0),
        .list_wdata   ('0),
        .list_gnt     (),
        .xform_req    (load_req),
        .xform_we     (1'b1),
        .xform_addr   (load_addr),
        .xform_wdata  (load_wdata),
        .xform_gnt    (load_gnt),
        .xform_rvalid (load_rvalid),
        .lanes_req    (lanes_req),
        .lanes_addr   (lanes_addr),
        .lanes_gnt    (lanes_gnt),
        .lanes_rvalid (lanes_rvalid),
        .rdata        (store_rdata)
    );

    logic                start = 1'b0;
    logic [4:0]          start_ns = '0;
    logic [5:0]          start_count = '0;
    logic [1:0]          start_nprb = '0;
    logic [2:0]          prb_ready = '0;
    logic [1:0]          carrier = '0;
    logic [2:0]          prb_flag = '0;
    logic [11:0]         prb_exponent = '0;
    logic [17:0]         prb_shift = '0;
    logic                busy;
    logic                reads_done;
    logic                done;
    logic [4:0]          done_ns;
    logic                op_valid;
    logic [1:0]          op_mode;
    logic [2:0]          op_row;
    logic [2:0]          op_column;
    logic                op_row_first;
    logic                op_row_last;
    logic signed [15:0]  weight_re;
    logic signed [15:0]  weight_im;
    logic [4:0]          vector_shift;
    logic                shift_odd;
    logic                group_start;
    logic                capture;
    logic [LANES-1:0]    vector_load;
    logic [LANES*44-1:0] lane_result;
    logic                record_valid;
    logic [63:0]         record_data;
    logic                record_ready = 1'b0;
    logic                record_accepted = 1'b0;

    combine_ctrl dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .start           (start),
        .start_ns        (start_ns),
        .start_count     (start_count),
        .start_nprb      (start_nprb),
        .prb_ready       (prb_ready),
        .cfg_carrier     (carrier),
        .busy            (busy),
        .reads_done      (reads_done),
        .done            (done),
        .done_ns         (done_ns),
        .store_req       (lanes_req),
        .store_addr      (lanes_addr),
        .store_gnt       (lanes_gnt),
        .store_rvalid    (lanes_rvalid),
        .store_rdata     (store_rdata),
        .prb_flag        (prb_flag),
        .prb_exponent    (prb_exponent),
        .prb_shift       (prb_shift),
        .op_valid        (op_valid),
        .op_mode         (op_mode),
        .op_row          (op_row),
        .op_column       (op_column),
        .op_row_first    (op_row_first),
        .op_row_last     (op_row_last),
        .weight_re       (weight_re),
        .weight_im       (weight_im),
        .vector_shift    (vector_shift),
        .shift_odd       (shift_odd),
        .group_start     (group_start),
        .capture         (capture),
        .vector_load     (vector_load),
        .lane_result     (lane_result),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .record_ready    (record_ready),
        .record_accepted (record_accepted)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        combine_lane u_lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (1'b0),
            .op_valid     (op_valid),
            .op_mode      (op_mode),
            .op_row       (op_row),
            .op_column    (op_column),
            .op_row_first (op_row_first),
            .op_row_last  (op_row_last),
            .weight_re    (weight_re),
            .weight_im    (weight_im),
            .vector_shift (vector_shift),
            .shift_odd    (shift_odd),
            .group_start  (group_start),
            .vector_load  (vector_load[lane]),
            .vector_data  (store_rdata),
            .capture      (capture),
            .symbol_re    (lane_result[44 * lane +: 16]),
            .symbol_im    (lane_result[44 * lane + 16 +: 16]),
            .quality      (lane_result[44 * lane + 32 +: 12])
        );
    end

    logic [255:0] words [MAX_WORDS];
    int           errors = 0;
    int           stall_percent = 0;
    int           staggered = 0;
    longint       cycle = 0;

    always @(posedge clk) begin
        cycle++;
    end

    // watchdog
    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog expired");
        $fatal(1, "watchdog");
    end

    // take records with stalls on request, and report each one taken a cycle later
    always @(negedge clk) begin
        record_ready = $urandom_range(99) >= stall_percent;
    end

    logic [63:0] taken [$];

    always @(posedge clk) begin
        record_accepted <= record_valid && record_ready;
        if (record_valid && record_ready) begin
            taken.push_back(record_data);
        end
    end

    // no whitening word of a PRB may be read before the PRB is ready
    always @(posedge clk) begin
        if (rst_n && lanes_req && lanes_gnt && lanes_addr >= 9'd468 && lanes_addr < 9'd486
            && !prb_ready[(lanes_addr - 9'd468) / 9'd6]) begin
            $error("whitening word %0d read before its PRB was ready", lanes_addr);
            errors++;
        end
    end

    // release the PRBs of a slot one by one, after random delays
    task automatic release_prbs(input int prbs);
        for (int p = 0; p < prbs; p++) begin
            if (staggered != 0) begin
                repeat ($urandom_range(p == 0 ? 40 : 4000)) @(posedge clk);
            end
            @(negedge clk);
            prb_ready[p] = 1'b1;
        end
    endtask

    task automatic write_word(input int address, input logic [255:0] data);
        @(negedge clk);
        load_req = 1'b1;
        load_addr = 9'(address);
        load_wdata = data;
        @(posedge clk);
        while (!load_gnt) begin
            @(posedge clk);
        end
        @(negedge clk);
        load_req = 1'b0;
    endtask

    initial begin
        int slots;
        int base;
        int count;
        int records;
        logic [255:0] header;
        longint start_cycle;
        bit reads_seen;
        bit found;

        if (!$value$plusargs("stalls=%d", stall_percent)) begin
            stall_percent = 0;
        end
        if (!$value$plusargs("staggered=%d", staggered)) begin
            staggered = 0;
        end
        $readmemh("tests/cases/combine/combine_cases.hex", words);
        slots = int'(words[0]);
        $display("%0d slots, %0d lanes, %0d%% result stalls, PRBs %s", slots, LANES, stall_percent,
                 staggered != 0 ? "released one by one" : "ready at the start");
        repeat (4) @(posedge clk);
        rst_n = 1'b1;

        base = 1;
        for (int s = 0; s < slots; s++) begin
            header = words[base];
            count = int'(header[10:5]);
            records = int'(header[35:30]);
            $display("slot case %0d: %0d users, %0d PRBs, %0d records expected", s, count,
                     header[12:11], records);

            // fill the store as the transform and link would
            for (int w = 0; w < 5; w++) begin
                write_word(488 + w, words[base + 1 + w]);
            end
            for (int w = 0; w < 18; w++) begin
                write_word(468 + w, words[base + 6 + w]);
            end
            for (int j = 0; j < count; j++) begin
                for (int k = 0; k < 12; k++) begin
                    write_word(12 * j + k, words[base + 24 + 12 * j + k]);
                end
                write_word(432 + j, words[base + 24 + 12 * count + j]);
            end

            // run the lanes
            @(negedge clk);
            start_ns = header[4:0];
            start_count = header[10:5];
            start_nprb = header[12:11];
            carrier = header[14:13];
            prb_flag = header[17:15];
            prb_exponent = header[29:18];
            prb_shift = header[53:36];
            prb_ready = '0;
            start = 1'b1;
            start_cycle = cycle;
            @(negedge clk);
            start = 1'b0;
            reads_seen = 1'b0;
            fork
                release_prbs(int'(header[12:11]));
            join_none
            while (!done) begin
                @(posedge clk);
                if (reads_done) begin
                    reads_seen = 1'b1;
                end
            end
            wait fork;
            $display("slot case %0d done after %0d cycles", s, cycle - start_cycle);
            if (done_ns !== header[4:0] || !reads_seen) begin
                $error("slot case %0d: done for slot %0d, reads done seen %b", s, done_ns, reads_seen);
                errors++;
            end

            // compare records in any order
            if (taken.size() != records) begin
                $error("slot case %0d: %0d records, expected %0d", s, taken.size(), records);
                errors++;
            end
            for (int r = 0; r < records; r++) begin
                logic [63:0] expected;
                expected = words[base + 24 + 13 * count + r][63:0];
                found = 1'b0;
                foreach (taken[t]) begin
                    if (taken[t] === expected) begin
                        found = 1'b1;
                    end
                end
                if (!found) begin
                    $error("slot case %0d: record %h missing", s, expected);
                    errors++;
                end
            end
            foreach (taken[t]) begin
                $display("  record %h", taken[t]);
            end
            taken.delete();
            base = base + 24 + 13 * count + records;
        end

        repeat (4) @(posedge clk);
        if (busy) begin
            $error("lanes still busy");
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
