// Error chain control and the top's own flags.
// Once per accepted frame the four lane chains are shifted by four positions, one shift
// every 8 cycles, starting after the lanes have put out slot 479's result. A shift
// presented in cycle n moves a lane's chain at the end of cycle n + 1, and the bit that it
// moves out is on err_out in cycle n + 1 (interface specification, Lane port timing), so
// each lane's chain output is sampled in that cycle. The bits are collected, and a written
// trailer carries and clears them with the top flags. The result check compares each lane's
// res_sof with the cycle in which the packer captures slot 0, and the res_valid of lanes 1 to 3
// with lane 0's.
module top_err_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [9:0]  frame_age,
    input  logic        frame_seen,
    output logic [3:0]  err_shift,
    input  logic [3:0]  err_out,
    input  logic [3:0]  res_valid,
    input  logic [3:0]  res_sof,
    input  logic        trailer_written,
    input  logic        overflow_event,
    input  logic        align_event,
    input  logic        packet_event,
    output logic [15:0] lane_flags,
    output logic [3:0]  top_flags
);

    localparam int SHIFT_AGE = 512;
    localparam int SHIFT_SPACING = 8;
    localparam int SHIFT_END = 3 * SHIFT_SPACING;
    localparam int HEADER_AGE = 32;

    // Shift schedule
    logic       shift_start;
    logic       shift_running;
    logic [4:0] shift_timer;
    logic [4:0] shift_phase;
    logic       shift_now;

    assign shift_start = frame_seen && frame_age == 10'(SHIFT_AGE);
    assign shift_phase = shift_start ? 5'd0 : shift_timer;
    assign shift_now = (shift_start || shift_running) && shift_phase % 5'(SHIFT_SPACING) == 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_running <= 1'b0;
            shift_timer <= 5'd0;
            err_shift <= 4'd0;
        end else begin
            err_shift <= {4{shift_now}};
            if (shift_start) begin
                shift_running <= 1'b1;
                shift_timer <= 5'd1;
            end else if (shift_running) begin
                shift_timer <= shift_timer + 5'd1;
                if (shift_timer == 5'(SHIFT_END)) begin
                    shift_running <= 1'b0;
                end
            end
        end
    end

    // Chain sampling, in the cycle after each shift is presented
    logic        shift_seen;
    logic [1:0]  shift_count;
    logic [15:0] sampled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_seen <= 1'b0;
            shift_count <= 2'd0;
        end else begin
            shift_seen <= err_shift[0];
            if (shift_seen) begin
                shift_count <= shift_count + 2'd1;
            end
        end
    end

    // The first bit out of a chain is position 3.
    always_comb begin
        sampled = '0;
        for (int lane = 0; lane < 4; lane++) begin
            sampled[4*lane + 3 - int'(shift_count)] = shift_seen && err_out[lane];
        end
    end

    // Result check
    // A result missing in all four lanes at once passes, since the packer's schedule is
    // the only expectation.
    logic header_due;
    logic result_event;

    assign header_due = frame_seen && frame_age == 10'(HEADER_AGE);
    assign result_event = res_sof != {4{header_due}} || res_valid[3:1] != {3{res_valid[0]}};

    // Collected flags
    logic overflow_flag;
    logic align_flag;
    logic packet_flag;
    logic result_flag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_flags <= 16'd0;
            overflow_flag <= 1'b0;
            align_flag <= 1'b0;
            packet_flag <= 1'b0;
            result_flag <= 1'b0;
        end else begin
            lane_flags <= (trailer_written ? 16'd0 : lane_flags) | sampled;
            overflow_flag <= (trailer_written ? 1'b0 : overflow_flag) | overflow_event;
            align_flag <= (trailer_written ? 1'b0 : align_flag) | align_event;
            packet_flag <= (trailer_written ? 1'b0 : packet_flag) | packet_event;
            result_flag <= (trailer_written ? 1'b0 : result_flag) | result_event;
        end
    end

    assign top_flags = {result_flag, packet_flag, align_flag, overflow_flag};

endmodule
