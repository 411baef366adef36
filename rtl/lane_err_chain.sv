// Sticky error flags of the lane and their serial chain
module lane_err_chain (
    input  logic clk,
    input  logic rst_n,
    input  logic parity_event,
    input  logic frame_length_event,
    input  logic cfg_in_frame_event,
    input  logic spare_event,
    input  logic shift,
    input  logic chain_in,
    output logic chain_out,
    output logic any_flag
);

    logic [3:0] events;
    logic [3:0] flag;
    logic [3:0] held;

    // Positions 0 to 3
    assign events = {spare_event, cfg_in_frame_event, frame_length_event, parity_event};

    // An event in a shift cycle waits in its held bit and joins its flag after the shift.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag <= '0;
            held <= '0;
            any_flag <= 1'b0;
        end else begin
            any_flag <= |flag;
            if (shift) begin
                flag <= {flag[2:0], chain_in};
                held <= held | events;
            end else begin
                flag <= flag | held | events;
                held <= '0;
            end
        end
    end

    assign chain_out = flag[3];

endmodule
