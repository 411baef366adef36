// Scan shift through every chain of the final top and lane netlists
`timescale 1ns / 1ps

module scan_shift_tb;

    parameter int LIMIT = 1000;
    parameter int WINDOW = 2048;

    localparam int CHAINS = 20;
    localparam int LANE_CHAINS = 16;
    localparam real PERIOD = 40.0;

    // Stream layout, the same on every chain but for the last part
    localparam int WALKING_ONE = 64;
    localparam int ONES_START = WALKING_ONE + 65;
    localparam int WALKING_ZERO = ONES_START + 64;
    localparam int REPEAT_START = WALKING_ZERO + 65;
    localparam int RANDOM_START = REPEAT_START + 256;
    localparam int STREAM_LENGTH = RANDOM_START + 512;
    localparam int MAX_CYCLES = WALKING_ONE + WINDOW + STREAM_LENGTH;

    logic clk;
    logic rst_n;
    logic scan_en;
    logic test_mode;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;
    wire  [127:0] out_data;
    wire  out_valid;
    wire  out_last;

    pce_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .pix_valid (4'd0),
        .pix_sof   (4'd0),
        .pix_data  (64'd0),
        .pix_cfg   (1'b0),
        .out_ready (1'b1),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_last  (out_last)
    );

    logic [STREAM_LENGTH-1:0] stream [CHAINS];
    logic [MAX_CYCLES-1:0] seen [CHAINS];
    int first_one [CHAINS];

    // Streams
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [15:0] lfsr;
            lfsr = 16'hace1 ^ (16'(chain) << 4) ^ 16'(chain);
            for (int position = 0; position < STREAM_LENGTH; position++) begin
                if (position < ONES_START) begin
                    stream[chain][position] = position == WALKING_ONE;
                end else if (position < REPEAT_START) begin
                    stream[chain][position] = position != WALKING_ZERO;
                end else if (position < RANDOM_START) begin
                    stream[chain][position] = ((position - REPEAT_START) % 4) >= 2;
                end else begin
                    stream[chain][position] = lfsr[0];
                    lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
                end
            end
        end
    end

    function automatic string chain_name(int chain);
        if (chain < LANE_CHAINS) begin
            return $sformatf("u_lane%0d scan chain %0d", chain / 4, chain % 4);
        end
        return $sformatf("top scan chain %0d", chain - LANE_CHAINS);
    endfunction

    // Shift
    // Cycle k drives stream bit k before its rising edge and samples scan_out after it, so a chain of
    // length L shows bit k - L + 1 in sample k.
    int cycle;
    int shifted;
    int longest;
    bit all_found;

    initial begin
        clk = 1'b0;
        rst_n = 1'b1;
        scan_en = 1'b1;
        test_mode = 1'b1;
        scan_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_one[chain] = -1;
        end
        shifted = 0;
        #(PERIOD);

        for (cycle = 0; cycle < MAX_CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = cycle < STREAM_LENGTH ? stream[chain][cycle] : 1'b0;
            end
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
            shifted++;

            all_found = 1'b1;
            longest = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                if (first_one[chain] < 0 && scan_out[chain] === 1'b1 && cycle < WALKING_ONE + WINDOW) begin
                    first_one[chain] = cycle;
                end
                if (first_one[chain] < 0) begin
                    all_found = 1'b0;
                end else if (first_one[chain] - WALKING_ONE + 1 > longest) begin
                    longest = first_one[chain] - WALKING_ONE + 1;
                end
            end
            if (all_found && cycle >= STREAM_LENGTH + longest) begin
                break;
            end
        end
        report();
        $finish;
    end

    // Check of each chain
    task automatic report();
        int failed;
        int total;
        failed = 0;
        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            int mismatches;
            int unknown;
            int first_bad;
            string verdict;
            length = first_one[chain] - WALKING_ONE + 1;
            mismatches = 0;
            unknown = 0;
            first_bad = -1;
            if (first_one[chain] < 0) begin
                for (int sample = 0; sample < shifted; sample++) begin
                    if ($isunknown(seen[chain][sample])) begin
                        unknown++;
                    end
                end
                verdict = $sformatf("FAIL broken: no walking one within %0d cycles, %0d unknown samples",
                                    WINDOW, unknown);
                length = 0;
            end else if (length < 1) begin
                verdict = $sformatf("FAIL broken: a 1 at scan_out in cycle %0d, before the walking one entered",
                                    first_one[chain]);
                length = 0;
            end else begin
                for (int position = 0; position < STREAM_LENGTH; position++) begin
                    logic value;
                    value = seen[chain][position + length - 1];
                    if ($isunknown(value)) begin
                        unknown++;
                    end
                    if (value !== stream[chain][position]) begin
                        mismatches++;
                        if (first_bad < 0) begin
                            first_bad = position;
                        end
                    end
                end
                if (mismatches > 0) begin
                    verdict = $sformatf("FAIL %0d of %0d bits wrong (%0d unknown), first at stream bit %0d",
                                        mismatches, STREAM_LENGTH, unknown, first_bad);
                end else if (length >= LIMIT) begin
                    verdict = $sformatf("FAIL %0d flops, the limit is under %0d", length, LIMIT);
                end else begin
                    verdict = "ok";
                end
            end
            if (verdict != "ok") begin
                failed++;
            end
            total += length;
            $display("chain %2d  %-24s length %5d  %s", chain, chain_name(chain), length, verdict);
        end
        $display("shifted %0d cycles, %0d flops on %0d chains", shifted, total, CHAINS);
        if (failed == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end
    endtask

endmodule
