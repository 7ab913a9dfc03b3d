// SRAM and clock-gate activity monitors

// Count accesses and pin toggles of one SRAM wrapper
module sram_activity #(
    parameter int WIDTH = 128
) (
    input logic             clk,
    input logic             ce,
    input logic             we,
    input logic [7:0]       addr,
    input logic [WIDTH-1:0] wdata
);

    longint cycles = 0;
    longint accessed = 0;
    longint writes = 0;
    longint unknown = 0;
    longint idle_addr = 0;
    longint idle_wdata = 0;
    longint idle_we = 0;
    longint busy_addr = 0;
    longint busy_wdata = 0;
    longint busy_we = 0;
    longint idle_moved = 0;

    logic [7:0]       last_addr;
    logic [WIDTH-1:0] last_wdata;
    logic             last_we;
    bit               seen = 0;

    // A toggle is charged to the cycle whose edge samples the new value, idle when ce is low there.
    // Bits that are X in either sample charge nothing, and cycles with ce at X are counted apart.
    always @(posedge clk) begin
        int moved_addr, moved_wdata, moved_we;
        cycles++;
        moved_addr = seen ? $countones(addr ^ last_addr) : 0;
        moved_wdata = seen ? $countones(wdata ^ last_wdata) : 0;
        moved_we = seen ? $countones(we ^ last_we) : 0;
        if ($isunknown(ce)) begin
            unknown++;
        end else if (ce) begin
            accessed++;
            writes += we === 1'b1;
            busy_addr += moved_addr;
            busy_wdata += moved_wdata;
            busy_we += moved_we;
        end else begin
            idle_addr += moved_addr;
            idle_wdata += moved_wdata;
            idle_we += moved_we;
            idle_moved += (moved_addr + moved_wdata + moved_we) != 0;
        end
        last_addr <= addr;
        last_wdata <= wdata;
        last_we <= we;
        seen <= 1'b1;
    end

    final begin
        $display("POWER sram %m width=%0d cycles=%0d accessed=%0d writes=%0d unknown=%0d idle_addr=%0d idle_wdata=%0d idle_we=%0d idle_moved=%0d busy_addr=%0d busy_wdata=%0d busy_we=%0d",
                 WIDTH, cycles, accessed, writes, unknown, idle_addr, idle_wdata, idle_we, idle_moved,
                 busy_addr, busy_wdata, busy_we);
    end

endmodule

// Count the cycles in which a clock gate passes the clock, and the time its enable is high
module gate_activity (
    input logic clk,
    input logic en,
    input logic test_en
);

    longint cycles = 0;
    longint enabled = 0;
    longint unknown = 0;
    realtime high_time = 0.0;
    realtime since = 0.0;
    bit high = 0;

    always @(posedge clk) begin
        cycles++;
        if ($isunknown({en, test_en})) begin
            unknown++;
        end else begin
            enabled += en | test_en;
        end
    end

    always @(en, test_en) begin
        if (high) begin
            high_time += $realtime - since;
        end
        since = $realtime;
        high = (en | test_en) === 1'b1;
    end

    final begin
        if (high) begin
            high_time += $realtime - since;
        end
        $display("POWER gate %m cycles=%0d enabled=%0d unknown=%0d high_ps=%0d run_ps=%0d",
                 cycles, enabled, unknown, longint'(high_time * 1000.0), longint'($realtime * 1000.0));
    end

endmodule

// Attach the monitors to every SRAM wrapper and clock gate
bind sram_256x128 sram_activity #(.WIDTH(128)) u_power_activity (.clk, .ce, .we, .addr, .wdata);
bind sram_256x64 sram_activity #(.WIDTH(64)) u_power_activity (.clk, .ce, .we, .addr, .wdata);
bind sram_256x32 sram_activity #(.WIDTH(32)) u_power_activity (.clk, .ce, .we, .addr, .wdata);
bind clock_gate gate_activity u_power_activity (.clk, .en, .test_en);
