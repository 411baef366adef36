// Pedestal and noise tracking on dark frames, beside the calibration pipeline.
// Each slot of a dark frame reads its mean and variance on port A with the constant fetch.
// The square root of the variance, the clip distance, the limited sample's square and both
// updates take eight stages, so the port B registers hold the write-back 12 cycles after
// the slot was presented. Stage indexes below count cycles from the slot's presentation.
module lane_track #(
    parameter int CM_GROUP = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        slot_valid,
    input  logic        slot_first,
    input  logic        word_present,
    input  logic        pending_dark,
    input  logic        frame_dark,
    input  logic [7:0]  frame_clip_k,
    input  logic [15:0] frame_clip_min,
    input  logic [3:0]  frame_shift,
    input  logic [13:0] sample,
    input  logic        read_done,
    input  logic [31:0] mean_rdata,
    input  logic [31:0] variance_rdata,
    output logic        read_request,
    output logic [31:0] mean_word,
    output logic [31:0] variance_word,
    output logic        write_request,
    output logic [8:0]  write_index,
    output logic [23:0] mean_next,
    output logic [31:0] variance_next,
    output logic        clipped
);

    localparam int CLIP_LAST = 9 + CM_GROUP;

    logic read_clk;
    logic arithmetic_clk;
    logic arithmetic_busy;

    logic [10:2] tracked;
    logic [11:2] update;
    logic [10:2] first;

    logic [7:0]  clip_k;
    logic [15:0] clip_min;
    logic [3:0]  shift;

    logic signed [24:0] difference;
    logic signed [24:0] difference_stage;
    logic [23:0]        mean_stage [5:11];
    logic [23:0]        magnitude_stage [6:9];
    logic [9:6]         negative_stage;
    logic [15:0]        sigma;
    logic [31:0]        variance_stage [8:11];

    logic [19:0]        scaled_sigma;
    logic [19:0]        limit;
    logic [25:0]        band;
    logic               clip;

    logic [23:0]        limited;
    logic               limited_negative;
    logic               clipped_stage;
    logic [31:0]        square;
    logic [31:0]        energy_term;
    logic signed [32:0] excess;
    logic signed [24:0] step;

    logic [CLIP_LAST:11] clipped_delay;

    // Slots of a dark frame
    assign read_request = slot_valid && (slot_first ? pending_dark : frame_dark);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracked <= '0;
            update <= '0;
            first <= '0;
        end else begin
            tracked <= {tracked[9:2], read_request};
            update <= {update[10:2], read_request && word_present};
            first <= {first[9:2], read_request && slot_first};
        end
    end

    // Gate for stages 5 to 11, open while a slot is in stages 4 to 10
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arithmetic_busy <= 1'b0;
        end else begin
            arithmetic_busy <= |tracked[9:3];
        end
    end

    pce_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_done),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    pce_clock_gate u_arithmetic_gate (
        .clk       (clk),
        .enable    (arithmetic_busy),
        .scan_en   (scan_en),
        .gated_clk (arithmetic_clk)
    );

    // Settings of the frame, loaded in the cycle before its first slot reaches their stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clip_k <= 8'h40;
            clip_min <= 16'h0010;
            shift <= 4'd4;
        end else begin
            if (first[7]) begin
                clip_k <= frame_clip_k;
                clip_min <= frame_clip_min;
            end
            if (first[10]) begin
                shift <= frame_shift;
            end
        end
    end

    // Stage 4: read registers
    always_ff @(posedge read_clk) begin
        mean_word <= mean_rdata;
        variance_word <= variance_rdata;
    end

    // Stages 4 to 8: square root of the variance
    lane_isqrt u_isqrt (
        .clk       (arithmetic_clk),
        .value_in  (variance_word),
        .root      (sigma),
        .value_out (variance_stage[8])
    );

    // Stages 4 to 8: distance of the sample from the mean
    assign difference = signed'({1'b0, sample, 10'd0}) - signed'({1'b0, mean_word[23:0]});

    always_ff @(posedge arithmetic_clk) begin
        difference_stage <= difference;
        mean_stage[5] <= mean_word[23:0];
        magnitude_stage[6] <= difference_stage[24] ? 24'(-difference_stage) : difference_stage[23:0];
        negative_stage[6] <= difference_stage[24];
        mean_stage[6] <= mean_stage[5];
        for (int k = 7; k <= 9; k++) begin
            magnitude_stage[k] <= magnitude_stage[k-1];
            negative_stage[k] <= negative_stage[k-1];
        end
        for (int k = 7; k <= 11; k++) begin
            mean_stage[k] <= mean_stage[k-1];
        end
        for (int k = 9; k <= 11; k++) begin
            variance_stage[k] <= variance_stage[k-1];
        end
    end

    // Stage 8: clip distance
    assign scaled_sigma = 20'((24'(clip_k) * 24'(sigma)) >> 4);

    always_ff @(posedge arithmetic_clk) begin
        if (scaled_sigma > {4'd0, clip_min}) begin
            limit <= scaled_sigma;
        end else begin
            limit <= {4'd0, clip_min};
        end
    end

    // Stage 9: limit the sample to the band
    assign band = {limit, 6'd0};
    assign clip = ({2'd0, magnitude_stage[9]} > band);

    always_ff @(posedge arithmetic_clk) begin
        limited <= clip ? band[23:0] : magnitude_stage[9];
        limited_negative <= negative_stage[9];
        clipped_stage <= clip;
    end

    // Stage 10: squared distance less the variance, signed step of the mean
    // A limited distance of 2**16 or more squares past 32 bits, so the term saturates.
    assign square = limited[21:6] * limited[21:6];
    assign energy_term = (limited[23:22] != 2'd0) ? 32'hFFFF_FFFF : square;

    always_ff @(posedge arithmetic_clk) begin
        excess <= signed'({1'b0, energy_term}) - signed'({1'b0, variance_stage[10]});
        step <= limited_negative ? -signed'({1'b0, limited}) : signed'({1'b0, limited});
    end

    // Stage 11: updates, written back through the port B registers
    // Both sums stay in range, so their top bits are dropped.
    assign mean_next = 24'(signed'({1'b0, mean_stage[11]}) + (step >>> shift));
    assign variance_next = 32'(signed'({1'b0, variance_stage[11]}) + (excess >>> shift));
    assign write_request = update[11];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
        end else if (tracked[10]) begin
            write_index <= first[10] ? 9'd0 : write_index + 9'd1;
        end
    end

    // Clipped flag, delayed to meet its pixel after the common mode
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clipped_delay <= '0;
        end else begin
            clipped_delay <= {clipped_delay[CLIP_LAST-1:11], clipped_stage && update[10]};
        end
    end

    assign clipped = clipped_delay[CLIP_LAST];

endmodule
