// Frame control and the constant fetch of each slot.
// An accepted frame start runs exactly 512 slots, and each slot asks for the constant
// word at its pixel index in the cycle after the port register. Two cycles later the
// word is in the read registers, where the gain stage picks its offset and gain field
// and checks their parity. Missing words enter the pipeline as sample 0, gain code 0.
module lane_const_fetch #(
    parameter int BUSY_LAST = 537
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_sof,
    input  logic [15:0] in_word,
    input  logic        const_read_done,
    input  logic [63:0] const_a_rdata,
    input  logic [31:0] const_b_rdata,
    output logic        slot_valid,
    output logic        slot_first,
    output logic        slot_last,
    output logic [8:0]  slot_index,
    output logic        word_present,
    output logic        frame_length_event,
    output logic        busy,
    output logic        pixel_valid,
    output logic        pixel_first,
    output logic [13:0] pixel_sample,
    output logic [1:0]  pixel_code,
    output logic        pixel_missing,
    output logic [13:0] pixel_offset,
    output logic [14:0] pixel_gain,
    output logic        pixel_mask,
    output logic        pixel_parity,
    output logic        parity_event,
    output logic [63:0] const_a_word,
    output logic [31:0] const_b_word
);

    localparam logic [9:0] SINCE_FULL = 10'd1023;
    localparam logic [9:0] FRAME_SPACING = 10'd520;

    logic        read_clk;

    logic [9:0]  since_start;
    logic [9:0]  since_next;
    logic        in_frame;
    logic [8:0]  next_slot;
    logic        ignoring;
    logic        ignoring_now;
    logic        accept;
    logic        reject;

    logic [4:2]  valid_stage;
    logic [4:2]  first_stage;
    logic [13:0] sample_stage [2:4];
    logic [1:0]  code_stage [2:4];
    logic [4:2]  missing_stage;

    logic [15:0] offset_field;
    logic [15:0] gain_field;

    // Frame start acceptance
    assign accept = in_sof && (since_start >= FRAME_SPACING);
    assign reject = in_sof && !accept;
    assign since_next = accept ? 10'd1 : (since_start == SINCE_FULL) ? SINCE_FULL : since_start + 10'd1;

    // Slot of this cycle
    assign slot_valid = accept || in_frame;
    assign slot_first = accept;
    assign slot_index = accept ? 9'd0 : next_slot;
    assign slot_last = slot_valid && (slot_index == 9'd511);

    // A rejected start and every word after it are ignored until the next accepted start.
    assign ignoring_now = reject || (ignoring && !accept);
    assign word_present = in_valid && slot_valid && !ignoring_now;

    // Missing word, rejected start, word outside a frame
    assign frame_length_event = (slot_valid && !word_present) || reject || (in_valid && !slot_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_start <= SINCE_FULL;
            in_frame <= 1'b0;
            next_slot <= '0;
            ignoring <= 1'b0;
            busy <= 1'b0;
        end else begin
            since_start <= since_next;
            in_frame <= slot_valid && !slot_last;
            ignoring <= ignoring_now;
            busy <= (since_next <= 10'(BUSY_LAST));
            if (slot_valid) begin
                next_slot <= slot_index + 9'd1;
            end
        end
    end

    // Pixel beside the fetch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage <= '0;
            first_stage <= '0;
        end else begin
            valid_stage <= {valid_stage[3:2], slot_valid};
            first_stage <= {first_stage[3:2], slot_first};
        end
    end

    always_ff @(posedge clk) begin
        sample_stage[2] <= word_present ? in_word[13:0] : 14'd0;
        code_stage[2] <= word_present ? in_word[15:14] : 2'd0;
        missing_stage[2] <= !word_present;
        sample_stage[3] <= sample_stage[2];
        code_stage[3] <= code_stage[2];
        missing_stage[3] <= missing_stage[2];
        sample_stage[4] <= sample_stage[3];
        code_stage[4] <= code_stage[3];
        missing_stage[4] <= missing_stage[3];
    end

    // Read registers
    pce_clock_gate u_gate (
        .clk       (clk),
        .enable    (const_read_done),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        const_a_word <= const_a_rdata;
        const_b_word <= const_b_rdata;
    end

    // Fields of the gain stage: codes 0, 1 and 3 give stages 0, 1 and 2, and code 2 gives stage 2.
    always_comb begin
        case (code_stage[4])
            2'd0: begin
                offset_field = const_a_word[15:0];
                gain_field = const_a_word[31:16];
            end
            2'd1: begin
                offset_field = const_a_word[47:32];
                gain_field = const_a_word[63:48];
            end
            default: begin
                offset_field = const_b_word[15:0];
                gain_field = const_b_word[31:16];
            end
        endcase
    end

    assign pixel_valid = valid_stage[4];
    assign pixel_first = first_stage[4];
    assign pixel_sample = sample_stage[4];
    assign pixel_code = code_stage[4];
    assign pixel_missing = missing_stage[4];
    assign pixel_offset = offset_field[13:0];
    assign pixel_mask = offset_field[14];
    assign pixel_gain = gain_field[14:0];
    assign pixel_parity = (^offset_field) || (^gain_field);
    assign parity_event = pixel_valid && pixel_parity;

endmodule
