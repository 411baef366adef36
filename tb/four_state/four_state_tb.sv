// Reset from an unknown state: the control outputs must be known from the moment reset is applied
`timescale 1ns / 1ps

module four_state_tb;

    parameter real PERIOD = 8.695;
    parameter int RESET_CYCLES = 2;
    parameter int IDLE_CYCLES = 400;
    parameter int FRAME_SLOTS = 512;
    parameter int TRAILER_WAIT = 700;

    logic         clk;
    logic         test_clk;
    logic         test_clock_on;
    logic         rst_n;
    logic [3:0]   pix_valid;
    logic [3:0]   pix_sof;
    logic [63:0]  pix_data;

    // functional mode, with the clock running through the reset
    logic         out_valid;
    logic         out_last;
    logic [127:0] out_data;
    // scan_out is defined only in shift, so it is left unchecked here
    logic [19:0]  scan_out;

    // Test mode, where rst_n drives the internal reset directly. Its clock stays stopped from the
    // start to the end of the reset, so no edge clears a register before the reset or inside it.
    logic         test_out_valid;
    logic         test_out_last;
    logic [127:0] test_out_data;
    logic [19:0]  test_scan_out;

    pce_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pix_valid (pix_valid),
        .pix_sof   (pix_sof),
        .pix_data  (pix_data),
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

    pce_top dut_test (
        .clk       (test_clk),
        .rst_n     (rst_n),
        .pix_valid (pix_valid),
        .pix_sof   (pix_sof),
        .pix_data  (pix_data),
        .pix_cfg   (1'b0),
        .out_valid (test_out_valid),
        .out_ready (1'b1),
        .out_data  (test_out_data),
        .out_last  (test_out_last),
        .scan_en   (1'b0),
        .test_mode (1'b1),
        .scan_in   (20'd0),
        .scan_out  (test_scan_out)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    // test_clock_on changes only while clk is low, so test_clk has no short pulse
    assign test_clk = clk && test_clock_on;

    bit checking;
    int unknown_changes [2];
    int unknown_samples [2];
    int first_unknown [2];
    int cycle;
    bit started_unknown [2];

    // Trailers, known only after a frame: top flag 3 leaves the block as bit 99 of a trailer
    int trailers [2];
    int unknown_trailers [2];

    always @(posedge clk) begin
        if (checking && out_valid === 1'b1 && out_last === 1'b1) begin
            trailers[0]++;
            $display("%t: trailer out_valid %b out_last %b type %h bit 99 %b", $realtime, out_valid, out_last,
                     out_data[127:120], out_data[99]);
            if ($isunknown(out_data[99])) unknown_trailers[0]++;
        end
        if (checking && test_out_valid === 1'b1 && test_out_last === 1'b1) begin
            trailers[1]++;
            $display("%t: test mode trailer out_valid %b out_last %b type %h bit 99 %b", $realtime, test_out_valid,
                     test_out_last, test_out_data[127:120], test_out_data[99]);
            if ($isunknown(test_out_data[99])) unknown_trailers[1]++;
        end
    end

    // Every change of a control output
    always @(out_valid or out_last) begin
        if (checking && $isunknown({out_valid, out_last})) begin
            if (unknown_changes[0] == 0) begin
                $display("%t: out_valid %b out_last %b", $realtime, out_valid, out_last);
            end
            unknown_changes[0]++;
        end
    end

    always @(test_out_valid or test_out_last) begin
        if (checking && $isunknown({test_out_valid, test_out_last})) begin
            if (unknown_changes[1] == 0) begin
                $display("%t: test mode out_valid %b out_last %b", $realtime, test_out_valid, test_out_last);
            end
            unknown_changes[1]++;
        end
    end

    // A sample before every rising edge
    always @(negedge clk) begin
        if (checking) begin
            cycle++;
            if ($isunknown({out_valid, out_last})) begin
                if (unknown_samples[0] == 0) begin
                    first_unknown[0] = cycle;
                end
                unknown_samples[0]++;
            end
            if ($isunknown({test_out_valid, test_out_last})) begin
                if (unknown_samples[1] == 0) begin
                    first_unknown[1] = cycle;
                end
                unknown_samples[1]++;
            end
        end
    end

    initial begin
        $timeformat(-9, 3, " ns", 12);
        checking = 1'b0;
        cycle = 0;
        for (int i = 0; i < 2; i++) begin
            unknown_changes[i] = 0;
            unknown_samples[i] = 0;
            first_unknown[i] = -1;
            trailers[i] = 0;
            unknown_trailers[i] = 0;
        end
        rst_n = 1'b1;
        pix_valid = 4'h0;
        pix_sof = 4'h0;
        pix_data = 64'h0;
        test_clock_on = 1'b0;

        // Reset at its minimum length, from a falling clock edge
        repeat (3) @(negedge clk);
        $display("before reset: out_valid %b out_last %b", out_valid, out_last);
        $display("test mode before reset: out_valid %b out_last %b", test_out_valid, test_out_last);
        started_unknown[0] = $isunknown(out_valid);
        started_unknown[1] = $isunknown(test_out_valid);
        rst_n = 1'b0;
        #(PERIOD / 8);
        checking = 1'b1;
        if ($isunknown({out_valid, out_last})) begin
            $display("%t: out_valid %b out_last %b as reset is applied", $realtime, out_valid, out_last);
            unknown_changes[0]++;
        end
        if ($isunknown({test_out_valid, test_out_last})) begin
            $display("%t: test mode out_valid %b out_last %b as reset is applied", $realtime, test_out_valid, test_out_last);
            unknown_changes[1]++;
        end
        #(RESET_CYCLES * PERIOD - PERIOD / 8);
        rst_n = 1'b1;
        #(PERIOD / 4);
        test_clock_on = 1'b1;

        repeat (IDLE_CYCLES) @(posedge clk);

        // one frame of known words, gain code 0, on every lane
        @(negedge clk);
        for (int slot = 0; slot < FRAME_SLOTS; slot++) begin
            pix_valid = 4'hF;
            pix_sof = slot == 0 ? 4'hF : 4'h0;
            pix_data = {4{16'(1000 + slot)}};
            @(negedge clk);
        end
        pix_valid = 4'h0;
        pix_sof = 4'h0;
        pix_data = 64'h0;
        repeat (TRAILER_WAIT) @(negedge clk);
        $display("reset %0d cycles, then %0d idle cycles, one frame and %0d idle cycles with out_ready high; in test mode the clock stops for the reset",
                 RESET_CYCLES, IDLE_CYCLES, TRAILER_WAIT);
        $display("%0d cycles checked, %0d with an unknown control output (first %0d), %0d unknown changes",
                 cycle, unknown_samples[0], first_unknown[0], unknown_changes[0]);
        $display("test mode: %0d cycles checked, %0d with an unknown control output (first %0d), %0d unknown changes",
                 cycle, unknown_samples[1], first_unknown[1], unknown_changes[1]);
        if (!started_unknown[0] || !started_unknown[1]) begin
            $error("FOUR STATE FAIL: out_valid was known before reset, so the registers did not start unknown");
        end else if (unknown_samples[0] == 0 && unknown_changes[0] == 0 && unknown_samples[1] == 0 && unknown_changes[1] == 0 &&
                     trailers[0] == 1 && trailers[1] == 1 && unknown_trailers[0] == 0 && unknown_trailers[1] == 0) begin
            $display("FOUR STATE PASS");
        end
        if (trailers[0] != 1) begin
            $error("FOUR STATE FAIL: %0d trailers left in functional mode, expected 1", trailers[0]);
        end
        if (trailers[1] != 1) begin
            $error("FOUR STATE FAIL: %0d trailers left in test mode, expected 1", trailers[1]);
        end
        if (unknown_trailers[0] != 0) begin
            $error("FOUR STATE FAIL: trailer bit 99 unknown in functional mode");
        end
        if (unknown_trailers[1] != 0) begin
            $error("FOUR STATE FAIL: trailer bit 99 unknown in test mode");
        end
        if (unknown_samples[0] != 0 || unknown_changes[0] != 0) begin
            $error("FOUR STATE FAIL: functional mode");
        end
        if (unknown_samples[1] != 0 || unknown_changes[1] != 0) begin
            $error("FOUR STATE FAIL: test mode");
        end
        $finish;
    end

endmodule
