`timescale 1ns/1ps

// Forces on the lanes' res_valid and res_sof for the lane_result run
package pce_lane_result_pkg;

    import pce_model_pkg::*;
    import pce_scoreboard_pkg::*;

    typedef struct {
        longint cycle;
        bit valid;
        bit sof;
    } result_seen_t;

    result_seen_t seen[LANES][$];

    // What each lane presented, against the model's schedule and the forced values
    class lane_result_check extends pce_extra_check;

        virtual function void finish(pce_model model, pce_scoreboard board);
            bit [1:0] due[longint];
            bit [1:0] got[longint];
            epoch_result epoch;
            longint start;
            int shown;
            shown = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                foreach (model.epochs[e]) begin
                    epoch = model.epochs[e];
                    due.delete();
                    got.delete();
                    foreach (epoch.frames[k]) begin
                        start = epoch.frames[k].start + RESULT_START;
                        for (int p = 0; p < SLOTS; p++) due[start + p] = {p == 0, 1'b1};
                    end
                    foreach (epoch.result_forces[i]) begin
                        if (epoch.result_forces[i].lane != lane) continue;
                        if (!due.exists(epoch.result_forces[i].cycle)) due[epoch.result_forces[i].cycle] = 2'b00;
                        due[epoch.result_forces[i].cycle][epoch.result_forces[i].sof] = epoch.result_forces[i].value;
                    end
                    foreach (seen[lane][i]) begin
                        if (seen[lane][i].cycle >= epoch.first_cycle && seen[lane][i].cycle <= epoch.end_cycle)
                            got[seen[lane][i].cycle] = {seen[lane][i].sof, seen[lane][i].valid};
                    end
                    foreach (due[n]) if (!got.exists(n) && n <= epoch.end_cycle) got[n] = 2'b00;
                    foreach (got[n]) begin
                        if (!due.exists(n)) due[n] = 2'b00;
                        if (got[n] != due[n] && shown < 20) begin
                            board.mismatch($sformatf("lane %0d res_valid %b res_sof %b at edge %0d, expected %b %b",
                                                     lane, got[n][0], got[n][1], n, due[n][0], due[n][1]));
                            shown++;
                        end
                    end
                end
            end
        endfunction

    endclass

endpackage

module pce_lane_result (
    input logic   clk,
    input longint edge_count
);

    import pce_model_pkg::*;
    import pce_stimulus_pkg::*;
    import pce_scoreboard_pkg::*;
    import pce_lane_result_pkg::*;

    typedef struct {
        longint at;
        int lane;
        bit sof;
        bit value;
        bit release_now;
        bit counted;
    } step_t;

    bit active = 0;
    logic [LANES-1:0] valid_level;
    logic [LANES-1:0] sof_level;

    // A force statement needs a fixed target, so each port has its own.
    task automatic apply(int lane, bit sof, bit value);
        if (sof) sof_level[lane] = value;
        else valid_level[lane] = value;
        case (2 * lane + int'(sof))
            0: force pce_tb.dut.u_lane0.res_valid = valid_level[0];
            1: force pce_tb.dut.u_lane0.res_sof = sof_level[0];
            2: force pce_tb.dut.u_lane1.res_valid = valid_level[1];
            3: force pce_tb.dut.u_lane1.res_sof = sof_level[1];
            4: force pce_tb.dut.u_lane2.res_valid = valid_level[2];
            5: force pce_tb.dut.u_lane2.res_sof = sof_level[2];
            6: force pce_tb.dut.u_lane3.res_valid = valid_level[3];
            default: force pce_tb.dut.u_lane3.res_sof = sof_level[3];
        endcase
    endtask

    task automatic remove(int lane, bit sof);
        case (2 * lane + int'(sof))
            0: release pce_tb.dut.u_lane0.res_valid;
            1: release pce_tb.dut.u_lane0.res_sof;
            2: release pce_tb.dut.u_lane1.res_valid;
            3: release pce_tb.dut.u_lane1.res_sof;
            4: release pce_tb.dut.u_lane2.res_valid;
            5: release pce_tb.dut.u_lane2.res_sof;
            6: release pce_tb.dut.u_lane3.res_valid;
            default: release pce_tb.dut.u_lane3.res_sof;
        endcase
    endtask

    function automatic void add_step(ref step_t steps[$], input longint at, input result_force_plan_t item,
                                     input bit value, input bit release_now, input bit counted);
        step_t step;
        int j;
        step.at = at;
        step.lane = item.lane;
        step.sof = item.sof;
        step.value = value;
        step.release_now = release_now;
        step.counted = counted;
        j = steps.size();
        while (j > 0 && steps[j - 1].at > at) j--;
        steps.insert(j, step);
    endfunction

    // values as presented in the cycle that ends at this edge
    always @(posedge clk) begin
        if (active) begin
            if (pce_tb.dut.u_lane0.res_valid !== 1'b0 || pce_tb.dut.u_lane0.res_sof !== 1'b0)
                seen[0].push_back('{edge_count + 1, pce_tb.dut.u_lane0.res_valid === 1'b1, pce_tb.dut.u_lane0.res_sof === 1'b1});
            if (pce_tb.dut.u_lane1.res_valid !== 1'b0 || pce_tb.dut.u_lane1.res_sof !== 1'b0)
                seen[1].push_back('{edge_count + 1, pce_tb.dut.u_lane1.res_valid === 1'b1, pce_tb.dut.u_lane1.res_sof === 1'b1});
            if (pce_tb.dut.u_lane2.res_valid !== 1'b0 || pce_tb.dut.u_lane2.res_sof !== 1'b0)
                seen[2].push_back('{edge_count + 1, pce_tb.dut.u_lane2.res_valid === 1'b1, pce_tb.dut.u_lane2.res_sof === 1'b1});
            if (pce_tb.dut.u_lane3.res_valid !== 1'b0 || pce_tb.dut.u_lane3.res_sof !== 1'b0)
                seen[3].push_back('{edge_count + 1, pce_tb.dut.u_lane3.res_valid === 1'b1, pce_tb.dut.u_lane3.res_sof === 1'b1});
        end
    end

    // A value for cycle c is forced at the falling edge inside c. The next cycle gets the
    // scheduled value by force too, and the release follows in the cycle after that, where the
    // schedule has not changed, since a variable keeps a released value until it is next assigned.
    initial begin
        string test_name;
        lane_result_check check;
        step_t steps[$];
        longint cycle;
        if ($value$plusargs("test=%s", test_name) && test_name == "lane_result") begin
            check = new();
            extra_checks.push_back(check);
            wait (pce_tb.epoch_open);
            active = 1;

            // plan slot j is pin slot epoch_first - 1 + j
            foreach (pce_tb.stimulus.result_forces[i]) begin
                cycle = pce_tb.epoch_first - 1 + pce_tb.stimulus.result_forces[i].frame_slot +
                        pce_tb.stimulus.result_forces[i].offset;
                add_step(steps, cycle - 1, pce_tb.stimulus.result_forces[i], pce_tb.stimulus.result_forces[i].value, 0, 1);
                add_step(steps, cycle, pce_tb.stimulus.result_forces[i], pce_tb.stimulus.result_forces[i].hold, 0, 0);
                add_step(steps, cycle + 1, pce_tb.stimulus.result_forces[i], 1'b0, 1, 0);
            end

            foreach (steps[i]) begin
                while (edge_count < steps[i].at) @(negedge clk);
                if (edge_count != steps[i].at) $error("the result forces of the run are too close to apply in turn");
                if (steps[i].release_now) begin
                    remove(steps[i].lane, steps[i].sof);
                end else begin
                    apply(steps[i].lane, steps[i].sof, steps[i].value);
                    pce_tb.model.lane_result_force(steps[i].at + 1, steps[i].lane, steps[i].sof, steps[i].value,
                                                   steps[i].counted);
                end
            end
        end
    end

endmodule

bind pce_tb pce_lane_result u_lane_result (
    .clk        (clk),
    .edge_count (edge_count)
);
