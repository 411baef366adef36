--- a/tb/four_state/four_state_tb.sv
+++ b/tb/four_state/four_state_tb.sv
@@ -6,11 +6,16 @@
     parameter real PERIOD = 8.695;
     parameter int RESET_CYCLES = 2;
     parameter int IDLE_CYCLES = 400;
+    parameter int FRAME_SLOTS = 512;
+    parameter int TRAILER_WAIT = 700;
 
     logic         clk;
     logic         test_clk;
     logic         test_clock_on;
     logic         rst_n;
+    logic [3:0]   pix_valid;
+    logic [3:0]   pix_sof;
+    logic [63:0]  pix_data;
 
     // functional mode, with the clock running through the reset
     logic         out_valid;
@@ -29,9 +34,9 @@
     pce_top dut (
         .clk       (clk),
         .rst_n     (rst_n),
-        .pix_valid (4'd0),
-        .pix_sof   (4'd0),
-        .pix_data  (64'd0),
+        .pix_valid (pix_valid),
+        .pix_sof   (pix_sof),
+        .pix_data  (pix_data),
         .pix_cfg   (1'b0),
         .out_valid (out_valid),
         .out_ready (1'b1),
@@ -46,9 +51,9 @@
     pce_top dut_test (
         .clk       (test_clk),
         .rst_n     (rst_n),
-        .pix_valid (4'd0),
-        .pix_sof   (4'd0),
-        .pix_data  (64'd0),
+        .pix_valid (pix_valid),
+        .pix_sof   (pix_sof),
+        .pix_data  (pix_data),
         .pix_cfg   (1'b0),
         .out_valid (test_out_valid),
         .out_ready (1'b1),
@@ -75,6 +80,25 @@
     int cycle;
     bit started_unknown [2];
 
+    // Trailers, known only after a frame: top flag 3 leaves the block as bit 99 of a trailer
+    int trailers [2];
+    int unknown_trailers [2];
+
+    always @(posedge clk) begin
+        if (checking && out_valid === 1'b1 && out_last === 1'b1) begin
+            trailers[0]++;
+            $display("%t: trailer out_valid %b out_last %b type %h bit 99 %b", $realtime, out_valid, out_last,
+                     out_data[127:120], out_data[99]);
+            if ($isunknown(out_data[99])) unknown_trailers[0]++;
+        end
+        if (checking && test_out_valid === 1'b1 && test_out_last === 1'b1) begin
+            trailers[1]++;
+            $display("%t: test mode trailer out_valid %b out_last %b type %h bit 99 %b", $realtime, test_out_valid,
+                     test_out_last, test_out_data[127:120], test_out_data[99]);
+            if ($isunknown(test_out_data[99])) unknown_trailers[1]++;
+        end
+    end
+
     // Every change of a control output
     always @(out_valid or out_last) begin
         if (checking && $isunknown({out_valid, out_last})) begin
@@ -121,8 +145,13 @@
             unknown_changes[i] = 0;
             unknown_samples[i] = 0;
             first_unknown[i] = -1;
+            trailers[i] = 0;
+            unknown_trailers[i] = 0;
         end
         rst_n = 1'b1;
+        pix_valid = 4'h0;
+        pix_sof = 4'h0;
+        pix_data = 64'h0;
         test_clock_on = 1'b0;
 
         // Reset at its minimum length, from a falling clock edge
@@ -148,18 +177,43 @@
         test_clock_on = 1'b1;
 
         repeat (IDLE_CYCLES) @(posedge clk);
+
+        // one frame of known words, gain code 0, on every lane
         @(negedge clk);
-        $display("reset %0d cycles, then %0d idle cycles with out_ready high; in test mode the clock stops for the reset",
-                 RESET_CYCLES, IDLE_CYCLES);
+        for (int slot = 0; slot < FRAME_SLOTS; slot++) begin
+            pix_valid = 4'hF;
+            pix_sof = slot == 0 ? 4'hF : 4'h0;
+            pix_data = {4{16'(1000 + slot)}};
+            @(negedge clk);
+        end
+        pix_valid = 4'h0;
+        pix_sof = 4'h0;
+        pix_data = 64'h0;
+        repeat (TRAILER_WAIT) @(negedge clk);
+        $display("reset %0d cycles, then %0d idle cycles, one frame and %0d idle cycles with out_ready high; in test mode the clock stops for the reset",
+                 RESET_CYCLES, IDLE_CYCLES, TRAILER_WAIT);
         $display("%0d cycles checked, %0d with an unknown control output (first %0d), %0d unknown changes",
                  cycle, unknown_samples[0], first_unknown[0], unknown_changes[0]);
         $display("test mode: %0d cycles checked, %0d with an unknown control output (first %0d), %0d unknown changes",
                  cycle, unknown_samples[1], first_unknown[1], unknown_changes[1]);
         if (!started_unknown[0] || !started_unknown[1]) begin
             $error("FOUR STATE FAIL: out_valid was known before reset, so the registers did not start unknown");
-        end else if (unknown_samples[0] == 0 && unknown_changes[0] == 0 && unknown_samples[1] == 0 && unknown_changes[1] == 0) begin
+        end else if (unknown_samples[0] == 0 && unknown_changes[0] == 0 && unknown_samples[1] == 0 && unknown_changes[1] == 0 &&
+                     trailers[0] == 1 && trailers[1] == 1 && unknown_trailers[0] == 0 && unknown_trailers[1] == 0) begin
             $display("FOUR STATE PASS");
         end
+        if (trailers[0] != 1) begin
+            $error("FOUR STATE FAIL: %0d trailers left in functional mode, expected 1", trailers[0]);
+        end
+        if (trailers[1] != 1) begin
+            $error("FOUR STATE FAIL: %0d trailers left in test mode, expected 1", trailers[1]);
+        end
+        if (unknown_trailers[0] != 0) begin
+            $error("FOUR STATE FAIL: trailer bit 99 unknown in functional mode");
+        end
+        if (unknown_trailers[1] != 0) begin
+            $error("FOUR STATE FAIL: trailer bit 99 unknown in test mode");
+        end
         if (unknown_samples[0] != 0 || unknown_changes[0] != 0) begin
             $error("FOUR STATE FAIL: functional mode");
         end
--- /dev/null
+++ b/tb/pce_lane_result.sv
@@ -0,0 +1,185 @@
+`timescale 1ns/1ps
+
+// Forces on the lanes' res_valid and res_sof for the lane_result run
+package pce_lane_result_pkg;
+
+    import pce_model_pkg::*;
+    import pce_scoreboard_pkg::*;
+
+    typedef struct {
+        longint cycle;
+        bit valid;
+        bit sof;
+    } result_seen_t;
+
+    result_seen_t seen[LANES][$];
+
+    // What each lane presented, against the model's schedule and the forced values
+    class lane_result_check extends pce_extra_check;
+
+        virtual function void finish(pce_model model, pce_scoreboard board);
+            bit [1:0] due[longint];
+            bit [1:0] got[longint];
+            epoch_result epoch;
+            longint start;
+            int shown;
+            shown = 0;
+            for (int lane = 0; lane < LANES; lane++) begin
+                foreach (model.epochs[e]) begin
+                    epoch = model.epochs[e];
+                    due.delete();
+                    got.delete();
+                    foreach (epoch.frames[k]) begin
+                        start = epoch.frames[k].start + RESULT_START;
+                        for (int p = 0; p < SLOTS; p++) due[start + p] = {p == 0, 1'b1};
+                    end
+                    foreach (epoch.result_forces[i]) begin
+                        if (epoch.result_forces[i].lane != lane) continue;
+                        if (!due.exists(epoch.result_forces[i].cycle)) due[epoch.result_forces[i].cycle] = 2'b00;
+                        due[epoch.result_forces[i].cycle][epoch.result_forces[i].sof] = epoch.result_forces[i].value;
+                    end
+                    foreach (seen[lane][i]) begin
+                        if (seen[lane][i].cycle >= epoch.first_cycle && seen[lane][i].cycle <= epoch.end_cycle)
+                            got[seen[lane][i].cycle] = {seen[lane][i].sof, seen[lane][i].valid};
+                    end
+                    foreach (due[n]) if (!got.exists(n) && n <= epoch.end_cycle) got[n] = 2'b00;
+                    foreach (got[n]) begin
+                        if (!due.exists(n)) due[n] = 2'b00;
+                        if (got[n] != due[n] && shown < 20) begin
+                            board.mismatch($sformatf("lane %0d res_valid %b res_sof %b at edge %0d, expected %b %b",
+                                                     lane, got[n][0], got[n][1], n, due[n][0], due[n][1]));
+                            shown++;
+                        end
+                    end
+                end
+            end
+        endfunction
+
+    endclass
+
+endpackage
+
+module pce_lane_result (
+    input logic   clk,
+    input longint edge_count
+);
+
+    import pce_model_pkg::*;
+    import pce_stimulus_pkg::*;
+    import pce_scoreboard_pkg::*;
+    import pce_lane_result_pkg::*;
+
+    typedef struct {
+        longint at;
+        int lane;
+        bit sof;
+        bit value;
+        bit release_now;
+        bit counted;
+    } step_t;
+
+    bit active = 0;
+    logic [LANES-1:0] valid_level;
+    logic [LANES-1:0] sof_level;
+
+    // A force statement needs a fixed target, so each port has its own.
+    task automatic apply(int lane, bit sof, bit value);
+        if (sof) sof_level[lane] = value;
+        else valid_level[lane] = value;
+        case (2 * lane + int'(sof))
+            0: force pce_tb.dut.u_lane0.res_valid = valid_level[0];
+            1: force pce_tb.dut.u_lane0.res_sof = sof_level[0];
+            2: force pce_tb.dut.u_lane1.res_valid = valid_level[1];
+            3: force pce_tb.dut.u_lane1.res_sof = sof_level[1];
+            4: force pce_tb.dut.u_lane2.res_valid = valid_level[2];
+            5: force pce_tb.dut.u_lane2.res_sof = sof_level[2];
+            6: force pce_tb.dut.u_lane3.res_valid = valid_level[3];
+            default: force pce_tb.dut.u_lane3.res_sof = sof_level[3];
+        endcase
+    endtask
+
+    task automatic remove(int lane, bit sof);
+        case (2 * lane + int'(sof))
+            0: release pce_tb.dut.u_lane0.res_valid;
+            1: release pce_tb.dut.u_lane0.res_sof;
+            2: release pce_tb.dut.u_lane1.res_valid;
+            3: release pce_tb.dut.u_lane1.res_sof;
+            4: release pce_tb.dut.u_lane2.res_valid;
+            5: release pce_tb.dut.u_lane2.res_sof;
+            6: release pce_tb.dut.u_lane3.res_valid;
+            default: release pce_tb.dut.u_lane3.res_sof;
+        endcase
+    endtask
+
+    function automatic void add_step(ref step_t steps[$], input longint at, input result_force_plan_t item,
+                                     input bit value, input bit release_now, input bit counted);
+        step_t step;
+        int j;
+        step.at = at;
+        step.lane = item.lane;
+        step.sof = item.sof;
+        step.value = value;
+        step.release_now = release_now;
+        step.counted = counted;
+        j = steps.size();
+        while (j > 0 && steps[j - 1].at > at) j--;
+        steps.insert(j, step);
+    endfunction
+
+    // values as presented in the cycle that ends at this edge
+    always @(posedge clk) begin
+        if (active) begin
+            if (pce_tb.dut.u_lane0.res_valid !== 1'b0 || pce_tb.dut.u_lane0.res_sof !== 1'b0)
+                seen[0].push_back('{edge_count + 1, pce_tb.dut.u_lane0.res_valid === 1'b1, pce_tb.dut.u_lane0.res_sof === 1'b1});
+            if (pce_tb.dut.u_lane1.res_valid !== 1'b0 || pce_tb.dut.u_lane1.res_sof !== 1'b0)
+                seen[1].push_back('{edge_count + 1, pce_tb.dut.u_lane1.res_valid === 1'b1, pce_tb.dut.u_lane1.res_sof === 1'b1});
+            if (pce_tb.dut.u_lane2.res_valid !== 1'b0 || pce_tb.dut.u_lane2.res_sof !== 1'b0)
+                seen[2].push_back('{edge_count + 1, pce_tb.dut.u_lane2.res_valid === 1'b1, pce_tb.dut.u_lane2.res_sof === 1'b1});
+            if (pce_tb.dut.u_lane3.res_valid !== 1'b0 || pce_tb.dut.u_lane3.res_sof !== 1'b0)
+                seen[3].push_back('{edge_count + 1, pce_tb.dut.u_lane3.res_valid === 1'b1, pce_tb.dut.u_lane3.res_sof === 1'b1});
+        end
+    end
+
+    // A value for cycle c is forced at the falling edge inside c. The next cycle gets the
+    // scheduled value by force too, and the release follows in the cycle after that, where the
+    // schedule has not changed, since a variable keeps a released value until it is next assigned.
+    initial begin
+        string test_name;
+        lane_result_check check;
+        step_t steps[$];
+        longint cycle;
+        if ($value$plusargs("test=%s", test_name) && test_name == "lane_result") begin
+            check = new();
+            extra_checks.push_back(check);
+            wait (pce_tb.epoch_open);
+            active = 1;
+
+            // plan slot j is pin slot epoch_first - 1 + j
+            foreach (pce_tb.stimulus.result_forces[i]) begin
+                cycle = pce_tb.epoch_first - 1 + pce_tb.stimulus.result_forces[i].frame_slot +
+                        pce_tb.stimulus.result_forces[i].offset;
+                add_step(steps, cycle - 1, pce_tb.stimulus.result_forces[i], pce_tb.stimulus.result_forces[i].value, 0, 1);
+                add_step(steps, cycle, pce_tb.stimulus.result_forces[i], pce_tb.stimulus.result_forces[i].hold, 0, 0);
+                add_step(steps, cycle + 1, pce_tb.stimulus.result_forces[i], 1'b0, 1, 0);
+            end
+
+            foreach (steps[i]) begin
+                while (edge_count < steps[i].at) @(negedge clk);
+                if (edge_count != steps[i].at) $error("the result forces of the run are too close to apply in turn");
+                if (steps[i].release_now) begin
+                    remove(steps[i].lane, steps[i].sof);
+                end else begin
+                    apply(steps[i].lane, steps[i].sof, steps[i].value);
+                    pce_tb.model.lane_result_force(steps[i].at + 1, steps[i].lane, steps[i].sof, steps[i].value,
+                                                   steps[i].counted);
+                end
+            end
+        end
+    end
+
+endmodule
+
+bind pce_tb pce_lane_result u_lane_result (
+    .clk        (clk),
+    .edge_count (edge_count)
+);
--- a/tb/pce_model.sv
+++ b/tb/pce_model.sv
@@ -43,6 +43,9 @@
     localparam int TRACK_WRITE_LIMIT = 12;
     localparam int LANE_LATENCY = 29;
 
+    // Lane results of slot 0 are presented in cycle S + 34, the cycle in which header_due is high
+    localparam int RESULT_START = LANE_START + LANE_LATENCY;
+
     // packet types
     localparam bit [7:0] TYPE_FRAME = 8'h01;
     localparam bit [7:0] TYPE_TRAILER = 8'h02;
@@ -65,6 +68,7 @@
     localparam int FLAG_OVERFLOW = 0;
     localparam int FLAG_ALIGN = 1;
     localparam int FLAG_PACKET = 2;
+    localparam int FLAG_LANE_RESULT = 3;
 
     // lane flags
     localparam int LANE_PARITY = 0;
@@ -128,6 +132,14 @@
         bit [15:0] data;
     } lane_request_t;
 
+    // A value that the bench forces on a lane's res_valid or res_sof for one cycle
+    typedef struct {
+        longint cycle;
+        int lane;
+        bit sof;
+        bit value;
+    } result_force_t;
+
     // arithmetic
 
     function automatic bit odd_parity(bit [15:0] value);
@@ -349,6 +361,7 @@
         top_event_t top_events[$];
         longint rejected[$];
         applied_access_t applied[$];
+        result_force_t result_forces[$];
         int pushes;
     endclass
 
@@ -822,6 +835,63 @@
             end
         endfunction
 
+        // Values forced on the lanes' res_valid and res_sof. A cycle with a forced value that
+        // breaks the result check is an event of top flag 3; every other cycle follows the schedule.
+        result_force_t result_forces[$];
+        int result_forces_made;
+
+        function void lane_result_force(longint cycle, int lane, bit sof, bit value, bit counted);
+            result_force_t item;
+            item.cycle = cycle;
+            item.lane = lane;
+            item.sof = sof;
+            item.value = value;
+            result_forces.push_back(item);
+            if (counted) result_forces_made++;
+        endfunction
+
+        function bit result_forced(longint cycle, int lane);
+            foreach (result_forces[i]) if (result_forces[i].cycle == cycle && result_forces[i].lane == lane) return 1;
+            return 0;
+        endfunction
+
+        function bit scheduled_result(longint cycle, bit sof);
+            foreach (starts[k]) begin
+                if (sof && cycle == starts[k] + RESULT_START) return 1;
+                if (!sof && cycle >= starts[k] + RESULT_START && cycle < starts[k] + RESULT_START + SLOTS) return 1;
+            end
+            return 0;
+        endfunction
+
+        function void result_events(longint end_cycle);
+            bit valid[LANES];
+            bit sof[LANES];
+            bit header_due;
+            bit broken;
+            longint cycle;
+            foreach (result_forces[i]) begin
+                cycle = result_forces[i].cycle;
+                if (cycle < epoch_first || cycle > end_cycle) continue;
+                current.result_forces.push_back(result_forces[i]);
+                header_due = scheduled_result(cycle, 1);
+                for (int l = 0; l < LANES; l++) begin
+                    valid[l] = scheduled_result(cycle, 0);
+                    sof[l] = header_due;
+                end
+                foreach (result_forces[j]) begin
+                    if (result_forces[j].cycle != cycle) continue;
+                    if (result_forces[j].sof) sof[result_forces[j].lane] = result_forces[j].value;
+                    else valid[result_forces[j].lane] = result_forces[j].value;
+                end
+                broken = 0;
+                for (int l = 0; l < LANES; l++) begin
+                    if (sof[l] != header_due) broken = 1;
+                    if (valid[l] != valid[0]) broken = 1;
+                end
+                if (broken) top_event(cycle, FLAG_LANE_RESULT);
+            end
+        endfunction
+
         function bit may_issue(access_t item, longint cycle);
             if (!item.memory) return 1;
             if (in_frame_window(cycle)) return 0;
@@ -1020,6 +1090,7 @@
             packet_state = 0;
 
             find_frames();
+            result_events(end_cycle);
 
             // time-stepped control
             for (int i = 0; i < slots.size(); i++) begin
--- a/tb/pce_scoreboard.sv
+++ b/tb/pce_scoreboard.sv
@@ -119,6 +119,8 @@
             observed_packet packet;
             longint write_cycle;
             int event_state[];
+            longint formed;
+            bit result_expected;
             bit definite;
             bit maybe;
             bit seen_flag;
@@ -236,7 +238,23 @@
                     mismatch($sformatf("frame %0d trailer overflow flag %b, expected %b",
                                        number, trailer[TRAILER_TOP_FLAGS + FLAG_OVERFLOW], early || overflow_pending));
                 overflow_pending = 0;
-                if (trailer[TRAILER_TOP_FLAGS + 3] !== 1'b0) mismatch($sformatf("frame %0d top spare flag set", number));
+
+                // A beat is formed two cycles before it appears with out_ready high, the header in
+                // cycle S + 34 and each later beat one cycle after the one before, so a trailer
+                // after n data beats is formed in cycle S + 35 + n. The lane result flag is exact:
+                // an event before that cycle is in this trailer, one in it or later in the next.
+                formed = frame.start + HEADER_DELAY - 1 + data_beats;
+                result_expected = 0;
+                foreach (expected.top_events[e]) begin
+                    if (expected.top_events[e].flag != FLAG_LANE_RESULT || event_state[e] == 2) continue;
+                    if (expected.top_events[e].cycle < formed) begin
+                        result_expected = 1;
+                        event_state[e] = 2;
+                    end
+                end
+                if (trailer[TRAILER_TOP_FLAGS + FLAG_LANE_RESULT] !== result_expected)
+                    mismatch($sformatf("frame %0d trailer lane_result flag %b, expected %b (formed in cycle %0d)",
+                                       number, trailer[TRAILER_TOP_FLAGS + FLAG_LANE_RESULT], result_expected, formed));
                 write_cycle = early ? frame.start + HEADER_DELAY + 1 + data_beats : frame.start + TRAILER_DELAY;
                 for (int j = FLAG_ALIGN; j <= FLAG_PACKET; j++) begin
                     definite = 0;
--- a/tb/pce_stimulus.sv
+++ b/tb/pce_stimulus.sv
@@ -16,6 +16,17 @@
         bit [15:0] data;
     } lane_force_t;
 
+    // A value forced on a lane's res_valid or res_sof in the cycle that is offset cycles from a
+    // frame's pin slot, and the value forced in the cycle after, which is the scheduled one
+    typedef struct {
+        int frame_slot;
+        int offset;
+        int lane;
+        bit sof;
+        bit value;
+        bit hold;
+    } result_force_plan_t;
+
     class pce_stimulus;
 
         int seed;
@@ -23,6 +34,7 @@
         bit loss_allowed;
         string problems[$];
         lane_force_t lane_forces[$];
+        result_force_plan_t result_forces[$];
 
         // own seeded generator, since gate-level runs reseed $urandom
         function bit [31:0] random_word();
@@ -237,6 +249,34 @@
             lane_forces.push_back(access);
         endfunction
 
+        // Results are scheduled from offset 34 to 545 of a frame, with res_sof at 34. The force
+        // holds the scheduled value through the cycle after, since a released variable keeps
+        // the forced value until its next assignment, and that value must last a further cycle.
+        function bit scheduled_offset(int offset, bit sof);
+            if (sof) return offset == RESULT_START;
+            return offset >= RESULT_START && offset < RESULT_START + SLOTS;
+        endfunction
+
+        function void put_result_force(int frame_slot, int offset, int lane, bit sof, bit value);
+            result_force_plan_t item;
+            if (scheduled_offset(offset + 1, sof) != scheduled_offset(offset + 2, sof))
+                problems.push_back($sformatf("result force at offset %0d is released on a change of the schedule", offset));
+            foreach (result_forces[i]) begin
+                if (result_forces[i].lane == lane && result_forces[i].sof == sof &&
+                    result_forces[i].frame_slot + result_forces[i].offset > frame_slot + offset - 3 &&
+                    result_forces[i].frame_slot + result_forces[i].offset < frame_slot + offset + 3)
+                    problems.push_back($sformatf("result forces on lane %0d at offsets %0d and %0d overlap",
+                                                 lane, result_forces[i].offset, offset));
+            end
+            item.frame_slot = frame_slot;
+            item.offset = offset;
+            item.lane = lane;
+            item.sof = sof;
+            item.value = value;
+            item.hold = scheduled_offset(offset + 1, sof);
+            result_forces.push_back(item);
+        endfunction
+
         // mode bit 0 stops the clock while rst_n is low, bit 1 drives random pins, bit 2 raises
         // test_mode for the first cycle of the reset, bit 3 keeps the clock stopped throughout,
         // bit 4 with bit 3 holds test_mode high through the reset and four edges after it
@@ -1026,6 +1066,81 @@
             for (int l = 0; l < LANES; l++) put_word(starts[2] + slots[LANES - 1 - l], l, {2'd2, 14'd900}, 0);
         endfunction
 
+        // Each lane's res_valid and res_sof forced off the schedule for one cycle: in a data slot,
+        // at slot 0, between frames, in a readout shift cycle, and in the cycle in which a trailer
+        // is formed, whose event belongs to the next trailer. Then a force in the cycle before a
+        // trailer is formed, and forces to the scheduled value, which are no events. Each case
+        // has a trailer of its own, so every event is seen alone.
+        function void test_lane_result();
+            localparam int DATA = 0;
+            localparam int FIRST = 1;
+            localparam int BETWEEN = 2;
+            localparam int READOUT = 3;
+            localparam int FORMED = 4;
+            localparam int BEFORE_FORMED = 5;
+            localparam int SAME = 6;
+
+            // The RTL presents the readout's four shifts in cycles S + 515 + 8i. The specification
+            // leaves that point free, so these forces leave the readout if the RTL moves it.
+            localparam int READOUT_FIRST = 515;
+
+            int starts[$];
+            int kind[$];
+            int lanes[$];
+            bit sofs[$];
+            int trailer;
+            int frame;
+            int offset;
+            bit value;
+            generate_codes = 0;
+            cursor = 4;
+            cursor = put_load_all(cursor, 0, 1);
+            cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
+            cursor += 20;
+
+            for (int l = 0; l < LANES; l++) begin
+                for (int s = 0; s < 2; s++) begin
+                    for (int k = DATA; k <= FORMED; k++) begin
+                        kind.push_back(k);
+                        lanes.push_back(l);
+                        sofs.push_back(s == 1);
+                    end
+                end
+            end
+            kind.push_back(BEFORE_FORMED);
+            lanes.push_back(0);
+            sofs.push_back(0);
+            kind.push_back(BEFORE_FORMED);
+            lanes.push_back(3);
+            sofs.push_back(1);
+            for (int l = 0; l < LANES; l++) begin
+                kind.push_back(SAME);
+                lanes.push_back(l);
+                sofs.push_back(l % 2 == 1);
+            end
+
+            put_frames(kind.size() + 1, 8, starts);
+
+            // the event of a force at offset 547 belongs to the next frame's trailer
+            trailer = 0;
+            foreach (kind[i]) begin
+                frame = kind[i] == FORMED ? trailer - 1 : trailer;
+                case (kind[i])
+                    DATA: offset = RESULT_START + 100 + 50 * lanes[i];
+                    FIRST: offset = RESULT_START;
+                    BETWEEN: offset = RESULT_START - 4;
+                    READOUT: offset = READOUT_FIRST + 8 * lanes[i];
+                    FORMED: offset = TRAILER_DELAY - 2;
+                    BEFORE_FORMED: offset = TRAILER_DELAY - 3;
+                    default: offset = lanes[i] < 2 ? RESULT_START + 300 : RESULT_START;
+                endcase
+                value = !scheduled_offset(offset, sofs[i]);
+                if (kind[i] == SAME) value = !value;
+                put_result_force(starts[frame], offset, lanes[i], sofs[i], value);
+                trailer++;
+            end
+        endfunction
+
         function void build(string name);
             case (name)
                 "workload": test_workload();
@@ -1041,6 +1156,7 @@
                 "random": test_random();
                 "frame_access": test_frame_access();
                 "spare_tail": test_spare_tail();
+                "lane_result": test_lane_result();
                 default: problems.push_back($sformatf("unknown test %s", name));
             endcase
         endfunction
--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -254,6 +254,9 @@
         if (model.lane_requests_made != stimulus.lane_forces.size())
             board.mismatch($sformatf("the run asks for %0d accesses at the lanes' ports, and %0d were presented",
                                      stimulus.lane_forces.size(), model.lane_requests_made));
+        if (model.result_forces_made != stimulus.result_forces.size())
+            board.mismatch($sformatf("the run asks for %0d forces on the lanes' results, and %0d were applied",
+                                     stimulus.result_forces.size(), model.result_forces_made));
 
         if (board.mismatches > 0) $display("BENCH FAIL %s: %0d mismatches", test_name, board.mismatches);
         else $display("BENCH PASS");
--- a/tb/pce_whitebox.sv
+++ b/tb/pce_whitebox.sv
@@ -843,6 +843,7 @@
             foreach (watcher.results[i]) begin
                 if (epoch_of(watcher.results[i].cycle) != e) continue;
                 cycle = watcher.results[i].cycle;
+                if (model.result_forced(cycle, lane)) continue;
                 if (!watcher.results[i].valid) begin
                     fault($sformatf("lane %0d results", lane), $sformatf("lane %0d: res_sof without res_valid at edge %0d", lane, cycle));
                     continue;
@@ -859,7 +860,7 @@
                                                                 due[cycle][31:0], due[cycle][32]));
             end
             foreach (due[n]) begin
-                if (!taken.exists(n))
+                if (!taken.exists(n) && !model.result_forced(n, lane))
                     fault($sformatf("lane %0d results", lane), $sformatf("lane %0d: no result at edge %0d (epoch %0d)", lane, n, e));
             end
 
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -23,6 +23,7 @@
     "+test=random +seed=1"
     "+test=random +seed=2"
     "+test=spare_tail"
+    "+test=lane_result"
 )
 
 # Runs of the white-box checks alone. They force accesses onto the lane ports, which the
@@ -62,7 +63,7 @@
 cd "$root"
 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
     --top-module pce_tb --Mdir "$build/obj" -o pce_tb \
-    "${models[@]}" "$build/sg13g2_slgcp_1.v" "$@" tb/pce_model.sv tb/pce_stimulus.sv tb/pce_scoreboard.sv tb/pce_tb.sv \
+    "${models[@]}" "$build/sg13g2_slgcp_1.v" "$@" tb/pce_model.sv tb/pce_stimulus.sv tb/pce_scoreboard.sv tb/pce_tb.sv tb/pce_lane_result.sv \
     tb/pce_whitebox.sv tb/pce_whitebox_cells.sv tb/pce_whitebox_lanes.sv > "$build/build.log" 2>&1
 if [ $? -ne 0 ]; then
     tail -30 "$build/build.log"
