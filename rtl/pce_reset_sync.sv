// Reset synchronizer: asynchronous assert, release on the second clock edge, and the lanes'
// reset, which asserts and releases at clock edges two edges later
module pce_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic sync_rst_n,
    output logic lane_rst_n
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // The lanes' registers feed their memories' enable, address and data registers, which have
    // no reset. A reset that cleared those sources between edges could leave these registers with
    // part of an access, so the lanes take their reset at clock edges only.
    logic lane_first_stage;
    logic lane_second_stage;

    always_ff @(posedge clk) begin
        lane_first_stage <= second_stage;
        lane_second_stage <= lane_first_stage;
    end

    // Test mode hands the pin straight through so that the chains shift without being reset.
    assign sync_rst_n = test_mode ? rst_n : second_stage;
    assign lane_rst_n = test_mode ? rst_n : lane_second_stage;

endmodule
