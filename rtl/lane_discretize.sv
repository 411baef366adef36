// Photon count by the programmed reciprocal, FP16 energy and the result flags.
// The count takes a two-stage multiply and is rounded and limited in the third stage,
// while the energy is normalized beside it and rounded toward zero. The reciprocal and
// the dark setting switch to the frame's copy in the cycle before the frame's first slot
// arrives, so that they come straight from registers.
module lane_discretize (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        busy,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_first_next,
    input  logic [19:0] in_corrected,
    input  logic [4:0]  in_flags,
    input  logic        in_clipped,
    input  logic [15:0] frame_recip,
    input  logic        frame_dark,
    output logic        out_valid,
    output logic        out_first,
    output logic [31:0] out_result,
    output logic        spare_event
);

    logic data_clk;

    logic [3:1]   valid_stage;
    logic [3:1]   first_stage;
    logic [15:0]  recip;
    logic         dark;

    // Flags: masked, parity, missing, gain code, clipped, dark
    logic [6:0]   flags_stage [1:2];

    logic [26:0]  product_low;
    logic [26:0]  product_high;
    logic [19:0]  magnitude;
    logic         negative;
    logic         positive;
    logic         positive_stage2;
    logic         negative_stage2;

    logic [35:0]  count_sum;
    logic [13:0]  count_raw;
    logic [4:0]   leading_zeros;
    logic [19:0]  normalized;
    logic [4:0]   exponent;
    logic [9:0]   mantissa;
    logic         zero;

    logic         masked_code;
    logic         masked;
    logic         limited;
    logic [7:0]   count;
    logic [15:0]  energy;

    pce_clock_gate u_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage <= '0;
            first_stage <= '0;
        end else begin
            valid_stage <= {valid_stage[2:1], in_valid};
            first_stage <= {first_stage[2:1], in_valid && in_first};
        end
    end

    // Settings of the frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recip <= '0;
            dark <= 1'b0;
        end else if (in_first_next) begin
            recip <= frame_recip;
            dark <= frame_dark;
        end
    end

    // Stage 1: partial products and magnitude
    always_ff @(posedge data_clk) begin
        product_low <= in_corrected[18:0] * recip[7:0];
        product_high <= in_corrected[18:0] * recip[15:8];
        magnitude <= in_corrected[19] ? 20'(-in_corrected) : in_corrected;
        negative <= in_corrected[19];
        positive <= !in_corrected[19] && (in_corrected != '0);
        flags_stage[1] <= {in_flags, in_clipped, dark};
    end

    // Stage 2: count sum with rounding, normalization
    assign count_sum = 36'(product_low) + (36'(product_high) << 8) + 36'd2097152;

    always_comb begin
        leading_zeros = 5'd19;
        for (int i = 0; i < 20; i++) begin
            if (magnitude[i]) begin
                leading_zeros = 5'(19 - i);
            end
        end
    end

    assign normalized = magnitude << leading_zeros;

    always_ff @(posedge data_clk) begin
        count_raw <= 14'(count_sum >> 22);
        exponent <= 5'd30 - leading_zeros;
        mantissa <= 10'(normalized >> 9);
        zero <= (magnitude == '0);
        negative_stage2 <= negative;
        positive_stage2 <= positive;
        flags_stage[2] <= flags_stage[1];
    end

    // Stage 3: limit, masking, result word
    assign masked_code = (flags_stage[2][3:2] == 2'd2);
    assign masked = flags_stage[2][6] || masked_code;
    assign limited = (count_raw > 14'd255);
    assign count = (masked || !positive_stage2) ? 8'd0 : limited ? 8'd255 : count_raw[7:0];
    assign energy = (masked || zero) ? 16'h0000 : {negative_stage2, exponent, mantissa};

    always_ff @(posedge data_clk) begin
        out_result[31:16] <= energy;
        out_result[15:8] <= count;
        out_result[7] <= flags_stage[2][4];
        out_result[6] <= flags_stage[2][0];
        out_result[5] <= !masked && positive_stage2 && limited;
        out_result[4] <= flags_stage[2][1];
        out_result[3] <= flags_stage[2][5];
        out_result[2] <= masked;
        out_result[1:0] <= flags_stage[2][3:2];
    end

    // Gain code 2 sets the spare flag
    assign spare_event = valid_stage[2] && masked_code;

    assign out_valid = valid_stage[3];
    assign out_first = first_stage[3];

endmodule
