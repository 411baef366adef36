// Common-mode median of each group of CM_GROUP pixels, subtracted from the delayed group.
// A sorted insertion array takes one energy a cycle: every slot compares the broadcast
// value with its own and keeps its value, takes its left neighbour's or takes the new one.
// The median register takes the lower median at the edge at which the next group's first
// value enters the emptied array, while the group waits in a delay line to meet it.
module lane_cm_median #(
    parameter int CM_GROUP = 16,
    parameter int COPIES = 2,
    parameter int SIDE_WIDTH = 5
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         busy,
    input  logic                         in_valid,
    input  logic                         in_first,
    input  logic [COPIES-1:0][19:0]      in_energy,
    input  logic [SIDE_WIDTH-1:0]        in_side,
    output logic                         out_valid,
    output logic                         out_first,
    output logic                         out_first_next,
    output logic [19:0]                  out_corrected,
    output logic [SIDE_WIDTH-1:0]        out_side
);

    localparam int DEPTH = CM_GROUP + 2;
    localparam int COUNT_WIDTH = (CM_GROUP <= 8) ? 3 : (CM_GROUP <= 16) ? 4 : 5;
    localparam int MEDIAN_SLOT = CM_GROUP / 2 - 1;

    logic array_clk;

    logic signed [19:0]      slot_value [CM_GROUP];
    logic [CM_GROUP-1:0]     occupied;
    logic [CM_GROUP-1:0]     displaced;
    logic [COUNT_WIDTH-1:0]  count;
    logic                    first;
    logic                    group_full;
    logic signed [19:0]      median;

    logic signed [19:0]      energy_delay [1:DEPTH-1];
    logic [SIDE_WIDTH-1:0]   side_delay [1:DEPTH];
    logic [DEPTH:1]          valid_delay;
    logic [DEPTH:1]          first_delay;
    logic signed [20:0]      difference;

    // Array, median and delay line
    pce_clock_gate u_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (array_clk)
    );

    // Group position
    assign first = in_first || (count == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            occupied <= '0;
            group_full <= 1'b0;
        end else begin
            group_full <= in_valid && (count == COUNT_WIDTH'(CM_GROUP - 1));
            if (in_valid) begin
                count <= first ? COUNT_WIDTH'(1) : count + 1'b1;
                occupied <= first ? CM_GROUP'(1) : {occupied[CM_GROUP-2:0], 1'b1};
            end
        end
    end

    // Insertion
    // Slot 0 always takes the first value of a group. The other slots follow the usual
    // rule then too, which is harmless because the occupied flags are cleared.
    for (genvar i = 0; i < CM_GROUP; i++) begin : g_slot
        logic signed [19:0] broadcast;

        assign broadcast = in_energy[i / 8];
        assign displaced[i] = !occupied[i] || (slot_value[i] > broadcast);

        if (i == 0) begin : g_head
            always_ff @(posedge array_clk) begin
                if (in_valid && (first || displaced[0])) begin
                    slot_value[0] <= broadcast;
                end
            end
        end else begin : g_body
            always_ff @(posedge array_clk) begin
                if (in_valid && displaced[i]) begin
                    slot_value[i] <= displaced[i-1] ? slot_value[i-1] : broadcast;
                end
            end
        end
    end

    // Lower median
    always_ff @(posedge array_clk) begin
        if (group_full) begin
            median <= slot_value[MEDIAN_SLOT];
        end
    end

    // Delay line
    always_ff @(posedge array_clk) begin
        energy_delay[1] <= in_energy[0];
        side_delay[1] <= in_side;
        for (int j = 2; j < DEPTH; j++) begin
            energy_delay[j] <= energy_delay[j-1];
        end
        for (int j = 2; j <= DEPTH; j++) begin
            side_delay[j] <= side_delay[j-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
            first_delay <= '0;
        end else begin
            valid_delay <= {valid_delay[DEPTH-1:1], in_valid};
            first_delay <= {first_delay[DEPTH-1:1], in_valid && in_first};
        end
    end

    // Median subtraction, saturated to 20 bits
    assign difference = energy_delay[DEPTH-1] - median;

    always_ff @(posedge array_clk) begin
        if (difference > 21'sd524287) begin
            out_corrected <= 20'h7FFFF;
        end else if (difference < -21'sd524288) begin
            out_corrected <= 20'h80000;
        end else begin
            out_corrected <= difference[19:0];
        end
    end

    assign out_valid = valid_delay[DEPTH];
    assign out_first = first_delay[DEPTH];
    assign out_first_next = first_delay[DEPTH-1];
    assign out_side = side_delay[DEPTH];

endmodule
