// Reset from an unknown state: the control outputs must be known from the moment reset is applied
`timescale 1ns / 1ps

module four_state_tb;

    parameter real PERIOD = 8.695;
    parameter int RESET_CYCLES = 2;
    parameter int IDLE_CYCLES = 400;

    logic         clk;
    logic         rst_n;
    logic         out_valid;
    logic         out_last;
    logic [127:0] out_data;
    // scan_out is defined only in shift, so it is left unchecked here
    logic [19:0]  scan_out;

    pce_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pix_valid (4'd0),
        .pix_sof   (4'd0),
        .pix_data  (64'd0),
        .pix_cfg   (1'b0),
        .out_valid (out_valid),
        .out_ready (1'b1),
        .out_data  (out_data),
        .out_last  (out_last),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (20'd0),
        .scan_out  (scan_out)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    bit checking;
    int unknown_changes;
    int unknown_samples;
    int first_unknown;
    int cycle;
    bit started_unknown;

    // Every change of a control output
    always @(out_valid or out_last) begin
        if (checking && $isunknown({out_valid, out_last})) begin
            if (unknown_changes == 0) begin
                $display("%t: out_valid %b out_last %b", $realtime, out_valid, out_last);
            end
            unknown_changes++;
        end
    end

    // A sample before every rising edge
    always @(negedge clk) begin
        if (checking) begin
            cycle++;
            if ($isunknown({out_valid, out_last})) begin
                if (unknown_samples == 0) begin
                    first_unknown = cycle;
                end
                unknown_samples++;
            end
        end
    end

    initial begin
        $timeformat(-9, 3, " ns", 12);
        checking = 1'b0;
        unknown_changes = 0;
        unknown_samples = 0;
        first_unknown = -1;
        cycle = 0;
        rst_n = 1'b1;

        // Reset at its minimum length, from a falling clock edge
        repeat (3) @(negedge clk);
        $display("before reset: out_valid %b out_last %b", out_valid, out_last);
        started_unknown = $isunknown(out_valid);
        rst_n = 1'b0;
        #(PERIOD / 8);
        checking = 1'b1;
        if ($isunknown({out_valid, out_last})) begin
            $display("%t: out_valid %b out_last %b as reset is applied", $realtime, out_valid, out_last);
            unknown_changes++;
        end
        #(RESET_CYCLES * PERIOD - PERIOD / 8);
        rst_n = 1'b1;

        repeat (IDLE_CYCLES) @(posedge clk);
        @(negedge clk);
        $display("reset %0d cycles, then %0d idle cycles with out_ready high", RESET_CYCLES, IDLE_CYCLES);
        $display("%0d cycles checked, %0d with an unknown control output (first %0d), %0d unknown changes",
                 cycle, unknown_samples, first_unknown, unknown_changes);
        if (!started_unknown) begin
            $error("FOUR STATE FAIL: out_valid was known before reset, so the registers did not start unknown");
        end else if (unknown_samples == 0 && unknown_changes == 0) begin
            $display("FOUR STATE PASS");
        end else begin
            $error("FOUR STATE FAIL");
        end
        $finish;
    end

endmodule
