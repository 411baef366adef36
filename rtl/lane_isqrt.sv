// Floor square root of a 32-bit value in four pipeline stages.
// Each of the 16 steps brings down two bits of the value and subtracts the trial term
// from the partial remainder, which is kept at its least width. Registers follow steps
// 6, 10, 13 and 16, so that the wider late steps get fewer to a cycle.
module lane_isqrt (
    input  logic        clk,
    input  logic [31:0] value_in,
    output logic [15:0] root,
    output logic [31:0] value_out
);

    logic [31:0] value_stage [0:4];

    assign value_stage[0] = value_in;

    for (genvar n = 1; n <= 16; n++) begin : g_step
        localparam int STAGE = (n <= 6) ? 0 : (n <= 10) ? 1 : (n <= 13) ? 2 : 3;
        localparam bit CUT = (n == 6) || (n == 10) || (n == 13) || (n == 16);

        logic [1:0]   pair;
        logic [n+1:0] partial;
        logic [n:0]   subtrahend;
        logic         fits;
        logic [n-1:0] root_step;
        logic [n-1:0] root_out;

        assign pair = value_stage[STAGE][33-2*n -: 2];

        if (n == 1) begin : g_first
            assign partial = {1'b0, pair};
            assign subtrahend = 2'b01;
            assign root_step = fits;
        end else begin : g_next
            assign partial = {g_step[n-1].g_remainder.remainder_out, pair};
            assign subtrahend = {g_step[n-1].root_out, 2'b01};
            assign root_step = {g_step[n-1].root_out, fits};
        end

        // The remainder never exceeds twice the root, so n + 2 bits hold the trial's sign.
        if (n < 16) begin : g_remainder
            logic [n+1:0] trial;
            logic [n:0]   remainder_step;
            logic [n:0]   remainder_out;

            assign trial = partial - {1'b0, subtrahend};
            assign fits = !trial[n+1];
            assign remainder_step = fits ? trial[n:0] : partial[n:0];

            if (CUT) begin : g_register
                always_ff @(posedge clk) begin
                    remainder_out <= remainder_step;
                end
            end else begin : g_pass
                assign remainder_out = remainder_step;
            end
        end else begin : g_last
            assign fits = (partial >= {1'b0, subtrahend});
        end

        if (CUT) begin : g_register
            always_ff @(posedge clk) begin
                root_out <= root_step;
                value_stage[STAGE+1] <= value_stage[STAGE];
            end
        end else begin : g_pass
            assign root_out = root_step;
        end
    end

    assign root = g_step[16].root_out;
    assign value_out = value_stage[4];

endmodule
