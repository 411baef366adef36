// Input alignment of the four lanes and frame acceptance.
// The pins are registered, then lane 0 waits 2 cycles and lanes 1 to 3 wait 0 to 4.
// At every accepted lane 0 start each other lane takes the delay that lines its sof up
// with lane 0's, searching the words from 2 cycles before to 2 cycles after lane 0's sof.
// The aligned words are registered twice, the second time in the registers that drive
// the lane ports, and lane 0's configuration words leave after the first.
module top_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  pix_valid,
    input  logic [3:0]  pix_sof,
    input  logic [63:0] pix_data,
    input  logic        pix_cfg,
    output logic        aligned_pixel,
    output logic [15:0] aligned_word,
    output logic        aligned_cfg,
    output logic [3:0]  lane_in_valid,
    output logic [3:0]  lane_in_sof,
    output logic [63:0] lane_in_data,
    output logic        frame_accept,
    output logic [9:0]  frame_age,
    output logic        frame_seen,
    output logic [15:0] accepted_frames,
    output logic        align_event
);

    localparam int FRAME_SPACING = 520;
    localparam int AGE_LIMIT = 1023;

    // Pin registers
    logic [3:0]  pin_valid;
    logic [3:0]  pin_sof;
    logic        pin_cfg;
    logic [63:0] pin_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 4'd0;
            pin_sof <= 4'd0;
            pin_cfg <= 1'b0;
        end else begin
            pin_valid <= pix_valid;
            pin_sof <= pix_sof;
            pin_cfg <= pix_cfg;
        end
    end

    always_ff @(posedge clk) begin
        pin_data <= pix_data;
    end

    // Frame acceptance
    logic lane0_start;

    assign lane0_start = pin_valid[0] && pin_sof[0] && !pin_cfg;
    assign frame_accept = lane0_start && (!frame_seen || frame_age >= 10'(FRAME_SPACING - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_age <= 10'd0;
            frame_seen <= 1'b0;
            accepted_frames <= 16'd0;
        end else if (frame_accept) begin
            frame_age <= 10'd0;
            frame_seen <= 1'b1;
            accepted_frames <= accepted_frames + 16'd1;
        end else if (frame_age != 10'(AGE_LIMIT)) begin
            frame_age <= frame_age + 10'd1;
        end
    end

    // Delay lines
    // Tap i holds the word sampled at the pins i cycles earlier, tap 0 being the pin register.
    logic        lane0_valid [1:2];
    logic        lane0_sof [1:2];
    logic        lane0_cfg [1:2];
    logic [15:0] lane0_data [1:2];
    logic        tap_valid [1:3][0:4];
    logic        tap_sof [1:3][0:4];
    logic [15:0] tap_data [1:3][0:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane0_valid[1] <= 1'b0;
            lane0_valid[2] <= 1'b0;
            lane0_sof[1] <= 1'b0;
            lane0_sof[2] <= 1'b0;
            lane0_cfg[1] <= 1'b0;
            lane0_cfg[2] <= 1'b0;
        end else begin
            lane0_valid[1] <= pin_valid[0];
            lane0_valid[2] <= lane0_valid[1];
            lane0_sof[1] <= pin_sof[0];
            lane0_sof[2] <= lane0_sof[1];
            lane0_cfg[1] <= pin_cfg;
            lane0_cfg[2] <= lane0_cfg[1];
        end
    end

    always_ff @(posedge clk) begin
        lane0_data[1] <= pin_data[15:0];
        lane0_data[2] <= lane0_data[1];
    end

    always_comb begin
        for (int lane = 1; lane < 4; lane++) begin
            tap_valid[lane][0] = pin_valid[lane];
            tap_sof[lane][0] = pin_sof[lane];
            tap_data[lane][0] = pin_data[16*lane +: 16];
        end
    end

    for (genvar lane = 1; lane < 4; lane++) begin : g_delay
        for (genvar tap = 1; tap < 5; tap++) begin : g_tap
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    tap_valid[lane][tap] <= 1'b0;
                    tap_sof[lane][tap] <= 1'b0;
                end else begin
                    tap_valid[lane][tap] <= tap_valid[lane][tap-1];
                    tap_sof[lane][tap] <= tap_sof[lane][tap-1];
                end
            end

            always_ff @(posedge clk) begin
                tap_data[lane][tap] <= tap_data[lane][tap-1];
            end
        end
    end

    // Delay selection
    // The accepted start reaches the end of lane 0's delay two cycles after the pins.
    logic       accept_delayed [1:2];
    logic [2:0] delay_select [1:3];
    logic [2:0] delay_next [1:3];
    logic [3:1] sof_found;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_delayed[1] <= 1'b0;
            accept_delayed[2] <= 1'b0;
        end else begin
            accept_delayed[1] <= frame_accept;
            accept_delayed[2] <= accept_delayed[1];
        end
    end

    // Search order: in step, then one cycle early, one late, two early, two late
    always_comb begin
        for (int lane = 1; lane < 4; lane++) begin
            sof_found[lane] = 1'b1;
            if (tap_valid[lane][2] && tap_sof[lane][2]) begin
                delay_next[lane] = 3'd2;
            end else if (tap_valid[lane][3] && tap_sof[lane][3]) begin
                delay_next[lane] = 3'd3;
            end else if (tap_valid[lane][1] && tap_sof[lane][1]) begin
                delay_next[lane] = 3'd1;
            end else if (tap_valid[lane][4] && tap_sof[lane][4]) begin
                delay_next[lane] = 3'd4;
            end else if (tap_valid[lane][0] && tap_sof[lane][0]) begin
                delay_next[lane] = 3'd0;
            end else begin
                delay_next[lane] = delay_select[lane];
                sof_found[lane] = 1'b0;
            end
            if (!accept_delayed[2]) begin
                delay_next[lane] = delay_select[lane];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 1; lane < 4; lane++) begin
                delay_select[lane] <= 3'd2;
            end
            align_event <= 1'b0;
        end else begin
            for (int lane = 1; lane < 4; lane++) begin
                delay_select[lane] <= delay_next[lane];
            end
            align_event <= accept_delayed[2] && (sof_found != 3'b111);
        end
    end

    // Aligned registers
    logic [3:0]  aligned_valid;
    logic [63:0] aligned_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_valid <= 4'd0;
            aligned_cfg <= 1'b0;
        end else begin
            aligned_valid[0] <= lane0_valid[2] && !lane0_cfg[2];
            aligned_cfg <= lane0_valid[2] && lane0_cfg[2];
            for (int lane = 1; lane < 4; lane++) begin
                aligned_valid[lane] <= tap_valid[lane][delay_next[lane]];
            end
        end
    end

    logic aligned_sof;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_sof <= 1'b0;
        end else begin
            aligned_sof <= lane0_valid[2] && lane0_sof[2] && !lane0_cfg[2];
        end
    end

    always_ff @(posedge clk) begin
        aligned_data[15:0] <= lane0_data[2];
        for (int lane = 1; lane < 4; lane++) begin
            aligned_data[16*lane +: 16] <= tap_data[lane][delay_next[lane]];
        end
    end

    assign aligned_pixel = aligned_valid[0];
    assign aligned_word = aligned_data[15:0];

    // Repeated words
    // A lane whose delay grows at a start would put its first words out twice, once with
    // the old delay just before the start and again after it, so the early copies are
    // dropped before they reach the lane. One start cycle ahead, every candidate but the
    // latest is already in the delay line, and only the latest gives a shorter delay.
    logic [2:0] early_delay [1:3];
    logic [3:0] repeated;

    always_comb begin
        repeated = 4'd0;
        for (int lane = 1; lane < 4; lane++) begin
            if (tap_valid[lane][1] && tap_sof[lane][1]) begin
                early_delay[lane] = 3'd2;
            end else if (tap_valid[lane][2] && tap_sof[lane][2]) begin
                early_delay[lane] = 3'd3;
            end else if (tap_valid[lane][0] && tap_sof[lane][0]) begin
                early_delay[lane] = 3'd1;
            end else if (tap_valid[lane][3] && tap_sof[lane][3]) begin
                early_delay[lane] = 3'd4;
            end else begin
                early_delay[lane] = 3'd0;
            end
            if (accept_delayed[1] && {1'b0, early_delay[lane]} >= {1'b0, delay_select[lane]} + 4'd2) begin
                repeated[lane] = 1'b1;
            end
            if (accept_delayed[2] && delay_next[lane] > delay_select[lane]) begin
                repeated[lane] = 1'b1;
            end
        end
    end

    // Skipped words
    // A lane whose delay shrinks at a start never puts out the words between its new and
    // old taps. They lie before its new sof, so a valid one among them is marked on the
    // word that goes to the lane just before the sof, where it counts as a word outside a frame.
    logic [3:0] skipped;

    always_comb begin
        skipped = 4'd0;
        for (int lane = 1; lane < 4; lane++) begin
            for (int tap = 1; tap < 5; tap++) begin
                if (accept_delayed[2] && 3'(tap) > delay_next[lane] && 3'(tap) <= delay_select[lane]
                    && tap_valid[lane][tap]) begin
                    skipped[lane] = 1'b1;
                end
            end
        end
    end

    // Lane port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_in_valid <= 4'd0;
            lane_in_sof <= 4'd0;
        end else begin
            lane_in_valid <= (aligned_valid & ~repeated) | skipped;
            lane_in_sof <= {4{aligned_sof}};
        end
    end

    always_ff @(posedge clk) begin
        lane_in_data <= aligned_data;
    end

endmodule
