// Offset subtract and two-stage gain multiply to 20-bit energy
module lane_calibrate #(
    parameter int COPIES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    busy,
    input  logic                    in_valid,
    input  logic                    in_first,
    input  logic [13:0]             in_sample,
    input  logic [13:0]             in_offset,
    input  logic [14:0]             in_gain,
    input  logic                    in_mask,
    input  logic                    in_parity,
    input  logic                    in_missing,
    input  logic [1:0]              in_code,
    output logic                    out_valid,
    output logic                    out_first,
    output logic [COPIES-1:0][19:0] out_energy,
    output logic [4:0]              out_flags
);

    logic data_clk;

    logic [3:1]          valid_stage;
    logic [3:1]          first_stage;
    logic [4:0]          flags_stage [1:3];

    logic signed [14:0]  difference;
    logic [14:0]         gain;
    logic signed [8:0]   gain_low;
    logic signed [7:0]   gain_high;
    logic signed [23:0]  product_low;
    logic signed [22:0]  product_high;
    logic signed [29:0]  sum;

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

    // Flags: masked, parity, missing, gain code
    always_ff @(posedge data_clk) begin
        flags_stage[1] <= {in_mask || in_missing, in_parity, in_missing, in_code};
        flags_stage[2] <= flags_stage[1];
        flags_stage[3] <= flags_stage[2];
    end

    // Offset subtract
    always_ff @(posedge data_clk) begin
        difference <= signed'({1'b0, in_sample}) - signed'({1'b0, in_offset});
        gain <= in_gain;
    end

    // Partial products, with the rounding constant
    assign gain_low = signed'({1'b0, gain[7:0]});
    assign gain_high = signed'({1'b0, gain[14:8]});

    always_ff @(posedge data_clk) begin
        product_low <= difference * gain_low + 24'sd512;
        product_high <= difference * gain_high;
    end

    // Sum and floor shift by 10
    assign sum = 30'(product_low) + (30'(product_high) <<< 8);

    // Copies of the broadcast register, one for every eight slots of the median array
    // The copies hold equal values, so they are kept to stop synthesis from joining them.
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
        (* keep *) logic [19:0] energy;

        always_ff @(posedge data_clk) begin
            energy <= 20'(sum >>> 10);
        end

        assign out_energy[c] = energy;
    end

    assign out_valid = valid_stage[3];
    assign out_first = first_stage[3];
    assign out_flags = flags_stage[3];

endmodule
