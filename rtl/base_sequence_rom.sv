// Base sequence phase table

module base_sequence_rom (
    input  logic [4:0]  group,
    output logic [23:0] row
);

    // phi(n) of 3GPP TS 36.211, Physical channels and modulation, table
    // 5.5.1.2-1, phi(0) first. The rows were typed from knowledge of the
    // standard and compared only with a second, independent transcription
    // (which corrected rows 18 and 19), never with the text of the standard.
    // The model holds the same rows.
    localparam logic [1:0] M3 = 2'd0;
    localparam logic [1:0] M1 = 2'd1;
    localparam logic [1:0] P1 = 2'd2;
    localparam logic [1:0] P3 = 2'd3;

    always_comb begin
        case (group)
            5'd0: row = {M1, P1, P3, M3, P3, P3, P1, P1, P3, P1, M3, P3};
            5'd1: row = {P1, P1, P3, P3, P3, M1, P1, M3, M3, P1, M3, P3};
            5'd2: row = {P1, P1, M3, M3, M3, M1, M3, M3, P1, M3, P1, M1};
            5'd3: row = {M1, P1, P1, P1, P1, M1, M3, M3, P1, M3, P3, M1};
            5'd4: row = {M1, P3, P1, M1, P1, M1, M3, M1, P1, M1, P1, P3};
            5'd5: row = {P1, M3, P3, M1, M1, P1, P1, M1, M1, P3, M3, P1};
            5'd6: row = {M1, P3, M3, M3, M3, P3, P1, M1, P3, P3, M3, P1};
            5'd7: row = {M3, M1, M1, M1, P1, M3, P3, M1, P1, M3, P3, P1};
            5'd8: row = {P1, M3, P3, P1, M1, M1, M1, P1, P1, P3, M1, P1};
            5'd9: row = {P1, M3, M1, P3, P3, M1, M3, P1, P1, P1, P1, P1};
            5'd10: row = {M1, P3, M1, P1, P1, M3, M3, M1, M3, M3, P3, M1};
            5'd11: row = {P3, P1, M1, M1, P3, P3, M3, P1, P3, P1, P3, P3};
            5'd12: row = {P1, M3, P1, P1, M3, P1, P1, P1, M3, M3, M3, P1};
            5'd13: row = {P3, P3, M3, P3, M3, P1, P1, P3, M1, M3, P3, P3};
            5'd14: row = {M3, P1, M1, M3, M1, P3, P1, P3, P3, P3, M1, P1};
            5'd15: row = {P3, M1, P1, M3, M1, M1, P1, P1, P3, P1, M1, M3};
            5'd16: row = {P1, P3, P1, M1, P1, P3, P3, P3, M1, M1, P3, M1};
            5'd17: row = {M3, P1, P1, P3, M3, P3, M3, M3, P3, P1, P3, M1};
            5'd18: row = {M3, P3, P1, P1, M3, P1, M3, M3, M1, M1, P1, M3};
            5'd19: row = {M1, P3, P1, P3, P1, M1, M1, P3, M3, M1, M3, M1};
            5'd20: row = {M1, M3, P1, P1, P1, P1, P3, P1, M1, P1, M3, M1};
            5'd21: row = {M1, P3, M1, P1, M3, M3, M3, M3, M3, P1, M1, M3};
            5'd22: row = {P1, P1, M3, M3, M3, M3, M1, P3, M3, P1, M3, P3};
            5'd23: row = {P1, P1, M1, M3, M1, M3, P1, M1, P1, P3, M1, P1};
            5'd24: row = {P1, P1, P3, P1, P3, P3, M1, P1, M1, M3, M3, P1};
            5'd25: row = {P1, M3, P3, P3, P1, P3, P3, P1, M3, M1, M1, P3};
            5'd26: row = {P1, P3, M3, M3, P3, M3, P1, M1, M1, P3, M1, M3};
            5'd27: row = {M3, M1, M3, M1, M3, P3, P1, M1, P1, P3, M3, M3};
            5'd28: row = {M1, P3, M3, P3, M1, P3, P3, M3, P3, P3, M1, M1};
            5'd29: row = {P3, M3, M3, M1, M1, M3, M1, P3, M3, P3, P1, M1};
            default: row = {12{P1}};
        endcase
    end

endmodule
