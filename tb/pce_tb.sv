`timescale 1ns/1ps

// Self-checking top-level testbench of pce_top against pce_model_pkg
module pce_tb;

    import pce_model_pkg::*;
    import pce_stimulus_pkg::*;
    import pce_scoreboard_pkg::*;

    // clock
    real period_ns;
    logic clk;
    bit clock_running;
    longint edge_count;

    // ports
    logic rst_n;
    logic [3:0] pix_valid;
    logic [3:0] pix_sof;
    logic [63:0] pix_data;
    logic pix_cfg;
    logic out_valid;
    logic out_ready;
    logic [127:0] out_data;
    logic out_last;
    logic scan_en;
    logic test_mode;
    logic [19:0] scan_in;
    logic [19:0] scan_out;

    pce_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .pix_valid(pix_valid),
        .pix_sof(pix_sof),
        .pix_data(pix_data),
        .pix_cfg(pix_cfg),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_last(out_last),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    initial begin
        clk = 1'b0;
        clock_running = 1'b1;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
        forever begin
            #(period_ns / 2.0);
            if (clock_running) clk = ~clk;
        end
    end

    initial edge_count = 0;

    always @(posedge clk) edge_count <= edge_count + 1;

    // run control
    string test_name;
    int seed;
    pce_model model;
    pce_stimulus stimulus;
    pce_scoreboard board;

    // driver and monitor
    bit monitor_on;
    bit in_reset;
    longint reset_end_edge;
    bit epoch_open;
    longint epoch_first;

    function automatic void drive_idle();
        pix_valid = 4'h0;
        pix_sof = 4'h0;
        pix_data = 64'h0;
        pix_cfg = 1'b0;
    endfunction

    function automatic void drive_random();
        pix_valid = 4'(stimulus.random_word());
        pix_sof = 4'(stimulus.random_word());
        pix_data[63:32] = stimulus.random_word();
        pix_data[31:0] = stimulus.random_word();
        pix_cfg = stimulus.random_word() % 2 == 1;
    endfunction

    function automatic void sample_outputs();
        if (!monitor_on) return;
        board.now = edge_count;
        board.sample(out_valid, out_data, out_last, !in_reset && edge_count >= reset_end_edge);
    endfunction

    function automatic void drive_slot(int j);
        longint cycle;
        pix_valid = stimulus.plan_valid[j];
        pix_sof = stimulus.plan_sof[j];
        pix_data = stimulus.plan_data[j];
        pix_cfg = stimulus.plan_cfg[j];
        out_ready = stimulus.plan_ready[j];
        cycle = edge_count + 1;
        if (epoch_open && cycle >= epoch_first) begin
            model.add_slot(cycle, stimulus.plan_valid[j], stimulus.plan_sof[j], stimulus.plan_data[j], stimulus.plan_cfg[j]);
            if (!stimulus.plan_ready[j]) model.back_pressure();
        end
    endfunction

    function automatic void close_epoch(longint last_seen, bit by_reset);
        if (!epoch_open) return;
        epoch_open = 0;
        model.end_epoch(last_seen);
        board.close_epoch(last_seen, by_reset, stimulus.loss_allowed);
    endfunction

    // the first pin slot taken is the third rising edge after rst_n rises
    function automatic void open_epoch(longint release_edge);
        epoch_open = 1;
        epoch_first = release_edge + 3;
        reset_end_edge = release_edge + 2;
        model.begin_epoch(epoch_first);
        board.open_epoch();
    endfunction

    // mode bit 0 stops the clock while rst_n is low, bit 1 drives random pins, bit 2 raises
    // test_mode for the first cycle, where rst_n drives the internal reset directly, bit 3
    // keeps the clock stopped until rst_n has risen, bit 4 (with bit 3) holds test_mode high
    // through the reset and four edges after it
    task automatic reset_now(int low_cycles, int mode);
        close_epoch(edge_count - 1, 1);
        if (mode[3]) begin
            clock_running = 1'b0;
            if (mode[4]) test_mode = 1'b1;
            rst_n = 1'b0;
            in_reset = 1;
            monitor_on = 1;
            #(period_ns / 8.0);
            board.now = edge_count;
            if (out_valid !== 1'b0) board.mismatch("out_valid did not fall at once when rst_n fell");
            drive_idle();
            #(low_cycles * period_ns);
            if (out_valid !== 1'b0) board.mismatch("out_valid rose with the clock stopped in reset");
            rst_n = 1'b1;
            in_reset = 0;
            open_epoch(edge_count);
            clock_running = 1'b1;

            // With test_mode high the internal reset ends with rst_n, before any edge.
            if (mode[4]) begin
                fork
                    begin
                        repeat (4) @(posedge clk);
                        @(negedge clk);
                        test_mode = 1'b0;
                    end
                join_none
            end
            return;
        end
        if (mode[0]) clock_running = 1'b0;
        if (mode[2]) test_mode = 1'b1;
        rst_n = 1'b0;
        in_reset = 1;
        monitor_on = 1;
        #(period_ns / 8.0);
        board.now = edge_count;
        if (out_valid !== 1'b0) board.mismatch("out_valid did not fall at once when rst_n fell");
        if (mode[0]) begin
            #(3.0 * period_ns);
            if (out_valid !== 1'b0) board.mismatch("out_valid rose with the clock stopped in reset");
            clock_running = 1'b1;
        end
        repeat (low_cycles) begin
            @(negedge clk);
            test_mode = 1'b0;
            board.now = edge_count;
            if (out_valid !== 1'b0) board.mismatch("out_valid is not low during reset");
            if (mode[1]) drive_random();
            else drive_idle();
            out_ready = mode[1] ? stimulus.random_word() % 2 == 1 : 1'b1;
        end
        rst_n = 1'b1;
        in_reset = 0;
        open_epoch(edge_count);
    endtask

    task automatic play();
        for (int j = 0; j < stimulus.plan_size; j++) begin
            @(negedge clk);
            if (stimulus.plan_reset[j] > 0) reset_now(stimulus.plan_reset[j], stimulus.plan_reset_mode[j]);
            sample_outputs();
            drive_slot(j);
            board.commit(out_ready);
        end
    endtask

    task automatic drain(int cycles);
        stimulus.plan_new();
        stimulus.plan_touch(cycles - 1);
        play();
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        model = new();
        stimulus = new(seed);
        board = new();
        monitor_on = 0;
        in_reset = 0;
        epoch_open = 0;
        reset_end_edge = 0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 20'h0;
        out_ready = 1'b1;
        drive_idle();
        stimulus.build(test_name);
        foreach (stimulus.problems[i]) board.mismatch(stimulus.problems[i]);

        if (test_name == "reset") begin
            // random start state, outputs not judged before reset acts
            rst_n = 1'b1;
            repeat (30) begin
                @(negedge clk);
                drive_random();
                out_ready = stimulus.random_word() % 2 == 1;
            end
            reset_now(2, 2);
        end else begin
            rst_n = 1'b0;
            in_reset = 1;
            monitor_on = 1;
            // A register that starts low gets no reset edge, so judge out_valid after the first clock edge
            @(posedge clk);
            #(period_ns / 8.0);
            if (out_valid !== 1'b0) board.mismatch("out_valid is not low in reset");
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
            in_reset = 0;
            open_epoch(edge_count);
        end

        play();
        drain(1500);
        close_epoch(edge_count - 1, 0);
        board.finish(model, $test$plusargs("verbose"));
        if (test_name == "dark") board.check_dark_intent(model);
        if (test_name == "workload") board.report_figures();
        foreach (extra_checks[i]) extra_checks[i].finish(model, board);
        if (model.lane_requests_made != stimulus.lane_forces.size())
            board.mismatch($sformatf("the run asks for %0d accesses at the lanes' ports, and %0d were presented",
                                     stimulus.lane_forces.size(), model.lane_requests_made));
        if (model.result_forces_made != stimulus.result_forces.size())
            board.mismatch($sformatf("the run asks for %0d forces on the lanes' results, and %0d were applied",
                                     stimulus.result_forces.size(), model.result_forces_made));

        if (board.mismatches > 0) $display("BENCH FAIL %s: %0d mismatches", test_name, board.mismatches);
        else $display("BENCH PASS");
        $finish;
    end

    // watchdog, well above the longest run
    initial begin
        real watchdog_period;
        if (!$value$plusargs("period_ns=%f", watchdog_period)) watchdog_period = 8.695;
        #(60000.0 * watchdog_period);
        $display("BENCH FAIL watchdog: the run did not finish");
        $finish;
    end

endmodule
