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
    logic [1:0] shift_count;

    // Positions 0 to 3
    assign events = {spare_event, cfg_in_frame_event, frame_length_event, parity_event};

    // A readout is four shifts, which the top may space apart. An event from the first shift to the
    // fourth waits in its held bit and joins its flag after the readout, so it never lands in a
    // position that holds another flag's bit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag <= '0;
            held <= '0;
            shift_count <= '0;
            any_flag <= 1'b0;
        end else begin
            any_flag <= |flag;
            if (shift) begin
                flag <= {flag[2:0], chain_in};
                held <= held | events;
                shift_count <= shift_count + 2'd1;
            end else if (shift_count != 2'd0) begin
                held <= held | events;
            end else begin
                flag <= flag | held | events;
                held <= '0;
            end
        end
    end

    assign chain_out = flag[3];

endmodule
