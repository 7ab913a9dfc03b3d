// Frame counter and deadline timers

module frame_timing #(
    // cycles before expiry from which a timer reports that it is near
    parameter int NEAR_LEAD = 512
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame_strobe,
    input  logic [16:0] deadline,
    input  logic [3:0]  timer_start,
    input  logic [3:0]  timer_stop,
    output logic [3:0]  timer_expired,
    output logic [3:0]  timer_near,
    output logic        frame_pulse,
    output logic [31:0] frame_count
);

    logic       strobe_in;
    logic       strobe_last;
    logic [3:0]  running;
    logic [16:0] elapsed [4];

    // register the strobe at the port, count rising edges
    always_ff @(posedge clk) begin
        strobe_in <= frame_strobe;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            strobe_last <= 1'b0;
            frame_pulse <= 1'b0;
            frame_count <= '0;
        end else begin
            strobe_last <= strobe_in;
            frame_pulse <= strobe_in && !strobe_last;
            if (strobe_in && !strobe_last) begin
                frame_count <= frame_count + 32'd1;
            end
        end
    end

    // two deadline timers for each slot parity
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= '0;
            timer_expired <= '0;
            timer_near <= '0;
            for (int timer = 0; timer < 4; timer++) begin
                elapsed[timer] <= '0;
            end
        end else begin
            for (int timer = 0; timer < 4; timer++) begin
                timer_expired[timer] <= 1'b0;
                timer_near[timer] <= running[timer] && !timer_start[timer] && !timer_stop[timer] &&
                                     ({1'b0, elapsed[timer]} + 18'(NEAR_LEAD) >= {1'b0, deadline});
                if (timer_start[timer]) begin
                    running[timer] <= 1'b1;
                    elapsed[timer] <= 17'd1;
                end else if (timer_stop[timer]) begin
                    running[timer] <= 1'b0;
                end else if (running[timer]) begin
                    elapsed[timer] <= elapsed[timer] + 17'd1;
                    if (elapsed[timer] >= deadline) begin
                        running[timer] <= 1'b0;
                        timer_expired[timer] <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
