`timescale 1ns/1ps

// White-box checks of the memories, clock gates and lane ports against the reference model
package pce_whitebox_pkg;

    import pce_model_pkg::*;
    import pce_scoreboard_pkg::*;

    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
    localparam int REPORTS_PER_TOPIC = 3;

    // memories
    localparam int CONST_A = 0;
    localparam int CONST_B = 1;
    localparam int MEAN = 2;
    localparam int VARIANCE = 3;
    localparam int FIFO = 4;

    // clock gates
    localparam int GATE_CONST_READ = 0;
    localparam int GATE_PIPELINE = 1;
    localparam int GATE_TRACK_READ = 2;
    localparam int GATE_TRACK_ARITHMETIC = 3;
    localparam int GATE_ENTRY = 4;
    localparam int GATE_PORT = 5;
    localparam int GATE_HOLDER = 6;
    localparam int GATE_MARK = 7;
    localparam int GATE_FIFO_READ = 8;
    localparam int GATE_SKID = 9;
    localparam int GATE_CAPTURE = 10;
    localparam int GATE_STATUS = 11;
    localparam int GATE_BEAT = 12;
    localparam int GATE_WRITE = 13;
    localparam int GATE_WRITE_LOW = 14;
    localparam int GATE_BYPASS = 15;
    localparam int GATE_KINDS = 16;

    // Gate windows, in edges. The tracking arithmetic works on a dark slot from the edge after
    // its read data are registered to the edge of its write-back. The packer takes slot 0's
    // results the lane latency after slot 0 reaches the lanes, and a frame's other results on
    // the edges after. A beat read from the FIFO memories reaches the skid buffer two edges
    // after the read.
    localparam int ARITHMETIC_FIRST = 2;
    localparam int ARITHMETIC_LAST = TRACK_WRITE_LIMIT - MEMORY_STAGE;
    localparam int CAPTURE_FIRST = LANE_START + LANE_LATENCY;
    localparam int SKID_AFTER_READ = 2;
    localparam int SKID_ENTRIES = 5;

    // Reset stages, in edges: the top's synchronizer, and the two registers behind it from which
    // the lanes take their reset outside test mode
    localparam int RESET_STAGES = 2;
    localparam int LANE_RESET_STAGES = 2;

    typedef struct {
        longint cycle;
        bit write;
        int address;
        bit [63:0] data;
        bit [63:0] mask;
    } memory_op_t;

    typedef struct {
        longint cycle;
        string text;
    } pin_fault_t;

    typedef struct {
        longint first;
        longint last;
    } interval_t;

    typedef struct {
        longint cycle;
        bit write;
        bit [13:0] address;
        bit [15:0] data;
    } lane_access_t;

    typedef struct {
        longint cycle;
        bit valid;
        bit sof;
        bit [31:0] data;
    } lane_result_t;

    typedef struct {
        longint cycle;
        bit [15:0] data;
    } lane_read_t;

    typedef struct {
        int pixel;
        longint low;
        longint high;
        bit optional;
    } write_back_t;

    class memory_record;
        string path;
        int kind;
        int unit;
        memory_op_t ops[$];
        pin_fault_t faults[$];
    endclass

    class gate_record;
        string path;
        int kind;
        int unit;
        interval_t open[$];
        longint opened;
    endclass

    class lane_record;
        string path;
        int lane;
        longint sof_edges[$];
        lane_access_t accesses[$];
        lane_result_t results[$];
        lane_read_t reads[$];
        longint shift_edges[$];
        bit shift_bits[$];
        bit shift_flags[$];
        longint flag_falls[$];
        longint reset_low[$];
    endclass

    memory_record memories[$];
    gate_record gates[$];
    lane_record lanes[$];
    longint reset_assert[$];
    longint reset_release[$];
    longint lane_assert[$];
    longint lane_release[$];
    bit test_edges[longint];
    longint last_edge;
    int lane_watchers_expected;

    // instance names

    function automatic int find_text(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) return i;
        end
        return -1;
    endfunction

    function automatic int number_after(string text, string part);
        int at;
        int value;
        at = find_text(text, part);
        if (at < 0) return -1;
        at += part.len();
        if (at >= text.len() || text[at] < 8'd48 || text[at] > 8'd57) return -1;
        value = 0;
        while (at < text.len() && text[at] >= 8'd48 && text[at] <= 8'd57) begin
            value = value * 10 + int'(text[at] - 8'd48);
            at++;
        end
        return value;
    endfunction

    function automatic void name_memory(memory_record memory);
        memory.kind = -1;
        memory.unit = -1;
        if (find_text(memory.path, ".u_out_fifo.u_fifo") >= 0) begin
            memory.kind = FIFO;
            memory.unit = number_after(memory.path, ".u_out_fifo.u_fifo");
            return;
        end
        memory.unit = number_after(memory.path, ".u_lane");
        if (find_text(memory.path, ".u_const_a.") >= 0) memory.kind = CONST_A;
        else if (find_text(memory.path, ".u_const_b.") >= 0) memory.kind = CONST_B;
        else if (find_text(memory.path, ".u_mean.") >= 0) memory.kind = MEAN;
        else if (find_text(memory.path, ".u_var.") >= 0) memory.kind = VARIANCE;
    endfunction

    function automatic void name_gate(gate_record gate);
        int lane;
        gate.kind = -1;
        gate.unit = 0;
        lane = number_after(gate.path, ".u_lane");
        if (lane >= 0) begin
            gate.unit = lane;
            if (find_text(gate.path, ".u_const_fetch.u_gate.") >= 0) gate.kind = GATE_CONST_READ;
            else if (find_text(gate.path, ".u_calibrate.u_gate.") >= 0) gate.kind = GATE_PIPELINE;
            else if (find_text(gate.path, ".u_cm_median.u_gate.") >= 0) gate.kind = GATE_PIPELINE;
            else if (find_text(gate.path, ".u_discretize.u_gate.") >= 0) gate.kind = GATE_PIPELINE;
            else if (find_text(gate.path, ".u_track.u_read_gate.") >= 0) gate.kind = GATE_TRACK_READ;
            else if (find_text(gate.path, ".u_track.u_arithmetic_gate.") >= 0) gate.kind = GATE_TRACK_ARITHMETIC;
        end else if (find_text(gate.path, ".u_cfg_loader.g_entry[") >= 0) begin
            gate.kind = GATE_ENTRY;
            gate.unit = number_after(gate.path, ".u_cfg_loader.g_entry[");
        end else if (find_text(gate.path, ".u_cfg_loader.g_port[") >= 0) begin
            gate.kind = GATE_PORT;
            gate.unit = number_after(gate.path, ".u_cfg_loader.g_port[");
        end else if (find_text(gate.path, ".u_cfg_loader.u_gate_holder.") >= 0) begin
            gate.kind = GATE_HOLDER;
        end else if (find_text(gate.path, ".u_out_fifo.g_mark[") >= 0) begin
            gate.kind = GATE_MARK;
            gate.unit = number_after(gate.path, ".u_out_fifo.g_mark[");
        end else if (find_text(gate.path, ".u_out_fifo.u_gate_read.") >= 0) begin
            gate.kind = GATE_FIFO_READ;
        end else if (find_text(gate.path, ".u_out_fifo.g_skid[") >= 0) begin
            gate.kind = GATE_SKID;
            gate.unit = number_after(gate.path, ".u_out_fifo.g_skid[");
        end else if (find_text(gate.path, ".u_packer.u_gate_capture.") >= 0) begin
            gate.kind = GATE_CAPTURE;
        end else if (find_text(gate.path, ".u_packer.u_gate_status.") >= 0) begin
            gate.kind = GATE_STATUS;
        end else if (find_text(gate.path, ".u_packer.u_gate_beat.") >= 0) begin
            gate.kind = GATE_BEAT;
        end else if (find_text(gate.path, ".u_packer.u_gate_write.") >= 0) begin
            gate.kind = GATE_WRITE;
        end else if (find_text(gate.path, ".u_packer.u_gate_write_low.") >= 0) begin
            gate.kind = GATE_WRITE_LOW;
        end else if (find_text(gate.path, ".u_packer.u_gate_bypass.") >= 0) begin
            gate.kind = GATE_BYPASS;
        end
    endfunction

    // Gates of each kind: how many, for each unit, and the units there are
    function automatic int gates_per_unit(int kind);
        return kind == GATE_PIPELINE ? 3 : 1;
    endfunction

    function automatic int gate_units(int kind);
        case (kind)
            GATE_CONST_READ, GATE_PIPELINE, GATE_TRACK_READ, GATE_TRACK_ARITHMETIC, GATE_PORT: return LANES;
            GATE_SKID: return SKID_ENTRIES;
            GATE_ENTRY: return QUEUE_DEPTH;
            GATE_MARK: return 16;
            default: return 1;
        endcase
    endfunction

    // Resets and epochs. Edges are numbered as the bench numbers its cycles, so a pin slot is
    // the edge that samples it, and a watcher records the values just before each edge.
    // Outside test mode the lanes' reset asserts and releases two edges after the top's, so the
    // lanes run on for two edges after rst_n falls. Their memories, clock gates and outputs are
    // judged with the lanes' reset edges (argument lane set), everything else with the top's.

    function automatic longint assert_edge(int k, bit lane);
        if (lane) return lane_assert[k];
        return reset_assert[k];
    endfunction

    function automatic longint release_edge(int k, bit lane);
        if (lane) return lane_release[k];
        return reset_release[k];
    endfunction

    // last edge of epoch e: the one before the next reset is applied
    function automatic longint epoch_cut(int e, bit lane = 0);
        if (e + 1 < reset_assert.size()) return assert_edge(e + 1, lane);
        return NEVER;
    endfunction

    // first edge that is judged in epoch e
    function automatic longint epoch_low(int e, bit lane = 0);
        longint first;
        first = assert_edge(0, lane) + 2;
        return release_edge(e, lane) + 1 > first ? release_edge(e, lane) + 1 : first;
    endfunction

    // epoch of an edge: -2 before the first reset has acted, -1 inside a reset
    function automatic int epoch_of(longint cycle, bit lane = 0);
        if (reset_assert.size() == 0 || cycle <= assert_edge(0, lane) + 1) return -2;
        for (int e = 0; e < reset_release.size(); e++) begin
            if (cycle > release_edge(e, lane) && cycle <= epoch_cut(e, lane)) return e;
        end
        return -1;
    endfunction

    function automatic bit lane_memory(memory_record memory);
        return memory.kind >= CONST_A && memory.kind <= VARIANCE;
    endfunction

    function automatic bit lane_gate(gate_record gate);
        return gate.kind >= GATE_CONST_READ && gate.kind <= GATE_TRACK_ARITHMETIC;
    endfunction

    // The lane memories' control registers have no reset, so the access they hold when the lanes'
    // reset asserts is done at the next edge, in the reset or at the first edge after a stopped
    // clock restarts. That operation is judged with the epoch that the reset cut off.
    function automatic int operation_epoch(memory_record memory, longint cycle);
        if (lane_memory(memory)) begin
            for (int k = 1; k < lane_assert.size(); k++) begin
                if (cycle == lane_assert[k] + 1) return k - 1;
            end
        end
        return epoch_of(cycle, lane_memory(memory));
    endfunction

    // names for messages, built without a conditional operator, which would pad the shorter one
    function automatic string memory_name(int kind);
        case (kind)
            CONST_A: return "u_const_a";
            CONST_B: return "u_const_b";
            MEAN: return "u_mean";
            VARIANCE: return "u_var";
            default: return "u_fifo";
        endcase
    endfunction

    function automatic string operation_name(bit write);
        if (write) return "write";
        return "read";
    endfunction

    function automatic int memory_of_field(int field);
        if (field <= 3) return CONST_A;
        if (field <= 5) return CONST_B;
        if (field <= 7) return MEAN;
        return VARIANCE;
    endfunction

    // what each lane's memories must do in one epoch
    class lane_schedule;
        int const_read[longint];
        int track_read[longint];
        bit track_needed[longint];
        write_back_t writes[$];
        applied_access_t requests[4][$];
        applied_access_t accesses[$];
    endclass

    class pce_whitebox_check extends pce_extra_check;

        pce_model model;
        pce_scoreboard board;
        int topic_count[string];
        int unreported;

        // The scoreboard prints its first mismatches only, so faults beyond a few of each kind are
        // counted apart and added at the end, to leave room for the first of every other kind.
        function void fault(string topic, string text);
            if (!topic_count.exists(topic)) topic_count[topic] = 0;
            topic_count[topic]++;
            if (topic_count[topic] <= REPORTS_PER_TOPIC) board.mismatch($sformatf("white-box: %s", text));
            else unreported++;
        endfunction

        function memory_record find_memory(int kind, int unit);
            foreach (memories[i]) if (memories[i].kind == kind && memories[i].unit == unit) return memories[i];
            return null;
        endfunction

        function lane_record find_lane(int lane);
            foreach (lanes[i]) if (lanes[i].lane == lane) return lanes[i];
            return null;
        endfunction

        function void find_gates(int kind, int unit, ref gate_record found[$]);
            found.delete();
            foreach (gates[i]) if (gates[i].kind == kind && gates[i].unit == unit) found.push_back(gates[i]);
        endfunction

        function void open_edges(gate_record gate, int e, ref bit edges[longint]);
            longint low;
            longint high;
            longint first;
            longint cut;
            edges.delete();
            first = epoch_low(e, lane_gate(gate));
            cut = epoch_cut(e, lane_gate(gate));
            foreach (gate.open[i]) begin
                low = gate.open[i].first > first ? gate.open[i].first : first;
                high = gate.open[i].last < cut ? gate.open[i].last : cut;
                for (longint n = low; n <= high; n++) edges[n] = 1;
            end
        endfunction

        function int count_opens(gate_record gate, int e);
            bit edges[longint];
            open_edges(gate, e, edges);
            return edges.num();
        endfunction

        // every watcher in place, and every one of them known
        function void check_instances();
            int count[int];
            int key;
            foreach (memories[i]) begin
                if (memories[i].kind < 0 || memories[i].unit < 0) begin
                    fault("instances", $sformatf("memory %s is none that the checks know", memories[i].path));
                    continue;
                end
                key = 100 * memories[i].kind + memories[i].unit;
                count[key] = count.exists(key) ? count[key] + 1 : 1;
            end
            for (int kind = CONST_A; kind <= FIFO; kind++) begin
                for (int unit = 0; unit < 4; unit++) begin
                    key = 100 * kind + unit;
                    if (!count.exists(key) || count[key] != 1)
                        fault("instances", $sformatf("memory %0d of unit %0d is watched %0d times, not once", kind, unit,
                                                     count.exists(key) ? count[key] : 0));
                end
            end
            count.delete();
            foreach (gates[i]) begin
                if (gates[i].kind < 0 || gates[i].unit < 0) begin
                    fault("instances", $sformatf("clock gate %s is none that the checks know", gates[i].path));
                    continue;
                end
                key = 100 * gates[i].kind + gates[i].unit;
                count[key] = count.exists(key) ? count[key] + 1 : 1;
            end
            for (int kind = 0; kind < GATE_KINDS; kind++) begin
                for (int unit = 0; unit < gate_units(kind); unit++) begin
                    key = 100 * kind + unit;
                    if (!count.exists(key) || count[key] != gates_per_unit(kind))
                        fault("instances", $sformatf("clock gate kind %0d unit %0d is watched %0d times, not %0d", kind, unit,
                                                     count.exists(key) ? count[key] : 0, gates_per_unit(kind)));
                end
            end
            if (lanes.size() != lane_watchers_expected)
                fault("instances", $sformatf("%0d lanes' ports are watched, not %0d", lanes.size(), lane_watchers_expected));
            foreach (lanes[i]) begin
                if (lanes[i].lane < 0 || lanes[i].lane >= LANES || find_lane(lanes[i].lane) != lanes[i])
                    fault("instances", $sformatf("lane watcher %s has no lane of its own", lanes[i].path));
            end
        endfunction

        // schedule of one lane in one epoch, from the model
        function lane_schedule lane_plan(int e, int lane);
            lane_schedule plan;
            epoch_result epoch;
            expected_frame frame;
            write_back_t write_back;
            longint cut;
            longint cycle;
            plan = new();
            epoch = model.epochs[e];
            cut = epoch_cut(e, 1);
            foreach (epoch.frames[k]) begin
                frame = epoch.frames[k];
                if (frame.start + LANE_START > epoch_cut(e)) continue;
                for (int p = 0; p < SLOTS; p++) begin
                    cycle = frame.start + LANE_START + MEMORY_STAGE + p;
                    if (cycle - 1 > cut) break;
                    plan.const_read[cycle] = p;
                    if (frame.lane_dark[lane]) begin
                        plan.track_read[cycle] = p;
                        plan.track_needed[cycle] = frame.present[lane][p];
                        if (frame.present[lane][p]) begin
                            write_back.pixel = p;
                            write_back.low = cycle + 1;
                            write_back.high = frame.start + LANE_START + p + TRACK_WRITE_LIMIT;
                            write_back.optional = write_back.high - 1 > cut;
                            plan.writes.push_back(write_back);
                        end
                    end
                end
            end
            foreach (epoch.applied[i]) begin
                if (epoch.applied[i].access.lane != lane) continue;
                plan.accesses.push_back(epoch.applied[i]);
                if (epoch.applied[i].access.memory && !epoch.applied[i].dropped)
                    plan.requests[memory_of_field(epoch.applied[i].access.address[13:9])].push_back(epoch.applied[i]);
            end
            return plan;
        endfunction

        function bit config_matches(applied_access_t item, memory_op_t op, int kind);
            int half;
            bit [63:0] mask;
            if (item.access.write != op.write || int'(item.access.address[8:0]) != op.address) return 0;
            if (!op.write) return 1;
            half = int'(item.access.address[13:9]) - (kind == CONST_A ? 0 : kind == CONST_B ? 4 : kind == MEAN ? 6 : 8);
            mask = 64'hFFFF << (16 * half);
            return op.mask == mask && op.data[16 * half +: 16] == item.access.data;
        endfunction

        // the last edge at which an access may still reach its memory, MEMORY_STAGE edges after
        // the lane's ports
        function longint access_due(applied_access_t item);
            if (item.forced) return item.lane_cycle + MEMORY_STAGE;
            return item.cycle + LANE_START + 1 + MEMORY_STAGE + 8;
        endfunction

        // Every memory operation of a lane is asked for by a slot, a configuration access or a
        // tracking write-back, and every one that these ask for takes place.
        function void check_lane_memories(int e, int lane, lane_schedule plan);
            memory_record memory;
            memory_op_t op;
            string name;
            int next_write;
            int next_config;
            bit seen[longint];
            longint cut;
            longint top_cut;
            cut = epoch_cut(e, 1);
            top_cut = epoch_cut(e);
            for (int kind = CONST_A; kind <= VARIANCE; kind++) begin
                memory = find_memory(kind, lane);
                if (memory == null) continue;
                name = $sformatf("lane %0d %s", lane, memory_name(kind));
                next_write = 0;
                next_config = 0;
                seen.delete();
                foreach (memory.ops[i]) begin
                    op = memory.ops[i];
                    if (operation_epoch(memory, op.cycle) != e) continue;
                    if (!op.write && kind <= CONST_B && plan.const_read.exists(op.cycle) && plan.const_read[op.cycle] == op.address) begin
                        seen[op.cycle] = 1;
                        continue;
                    end
                    if (!op.write && kind >= MEAN && plan.track_read.exists(op.cycle) && plan.track_read[op.cycle] == op.address) begin
                        seen[op.cycle] = 1;
                        continue;
                    end
                    if (op.write && kind >= MEAN && next_write < plan.writes.size() && plan.writes[next_write].pixel == op.address &&
                        op.cycle >= plan.writes[next_write].low && op.cycle <= plan.writes[next_write].high &&
                        op.mask == 64'hFFFF_FFFF) begin
                        next_write++;
                        continue;
                    end
                    if (next_config < plan.requests[kind].size() && config_matches(plan.requests[kind][next_config], op, kind)) begin
                        next_config++;
                        continue;
                    end
                    fault($sformatf("memory %s", name), $sformatf("%s %s of address %0d at edge %0d (epoch %0d), which no slot, access or write-back asks for",
                                                         name, operation_name(op.write), op.address, op.cycle, e));
                end
                if (kind <= CONST_B) begin
                    foreach (plan.const_read[cycle]) begin
                        if (!seen.exists(cycle))
                            fault($sformatf("memory %s", name), $sformatf("%s has no read of pixel %0d at edge %0d (epoch %0d)",
                                                                 name, plan.const_read[cycle], cycle, e));
                    end
                end else begin
                    foreach (plan.track_read[cycle]) begin
                        if (plan.track_needed[cycle] && !seen.exists(cycle))
                            fault($sformatf("memory %s", name), $sformatf("%s has no tracking read of pixel %0d at edge %0d (epoch %0d)",
                                                                 name, plan.track_read[cycle], cycle, e));
                    end
                    for (int w = next_write; w < plan.writes.size(); w++) begin
                        if (!plan.writes[w].optional)
                            fault($sformatf("memory %s", name), $sformatf("%s has no write-back of pixel %0d by edge %0d (epoch %0d)",
                                                                 name, plan.writes[w].pixel, plan.writes[w].high, e));
                    end
                end
                // An access reaches the lane's ports only before the top's reset.
                for (int c = next_config; c < plan.requests[kind].size(); c++) begin
                    if (access_due(plan.requests[kind][c]) - MEMORY_STAGE <= top_cut && access_due(plan.requests[kind][c]) - 1 <= cut)
                        fault($sformatf("memory %s", name), $sformatf("%s never carries out the %s of lane address %h decided at %0d (epoch %0d)",
                                                             name, operation_name(plan.requests[kind][c].access.write),
                                                             plan.requests[kind][c].access.address, plan.requests[kind][c].cycle, e));
                end
            end
        endfunction

        // memory reads of one lane in an epoch, by edge
        function void lane_reads(int e, int lane, int first_kind, int last_kind, ref bit edges[longint]);
            memory_record memory;
            edges.delete();
            for (int kind = first_kind; kind <= last_kind; kind++) begin
                memory = find_memory(kind, lane);
                if (memory == null) continue;
                // A read held through a reset whose clock was stopped lands in this epoch. Its read
                // register may still be in reset at the next edge, so the read is allowed, not needed.
                foreach (memory.ops[i]) begin
                    if (memory.ops[i].write) continue;
                    if (operation_epoch(memory, memory.ops[i].cycle) == e) edges[memory.ops[i].cycle] = 1;
                    else if (epoch_of(memory.ops[i].cycle, 1) == e) edges[memory.ops[i].cycle] = 0;
                end
            end
        endfunction

        // A gate that opens exactly a given number of edges after each of a set of edges (a cause of
        // value 0 allows an opening and needs none)
        function void gate_follows(gate_record gate, int e, ref bit cause[longint], input int delay, input string what);
            bit opens[longint];
            longint cut;
            cut = epoch_cut(e, lane_gate(gate));
            open_edges(gate, e, opens);
            foreach (opens[n]) begin
                if (!cause.exists(n - delay))
                    fault($sformatf("gate %s", gate.path), $sformatf("clock gate %s is open at edge %0d (epoch %0d) without %s",
                                                           gate.path, n, e, what));
            end
            foreach (cause[n]) begin
                if (cause[n] && n + delay <= cut && !opens.exists(n + delay))
                    fault($sformatf("gate %s", gate.path), $sformatf("clock gate %s is closed at edge %0d (epoch %0d) after %s",
                                                           gate.path, n + delay, e, what));
            end
        endfunction

        // A gate that opens only inside a set of allowed edges
        function void gate_within(gate_record gate, int e, ref bit allowed[longint], input string what);
            bit opens[longint];
            open_edges(gate, e, opens);
            foreach (opens[n]) begin
                if (!allowed.exists(n))
                    fault($sformatf("gate %s", gate.path), $sformatf("clock gate %s is open at edge %0d (epoch %0d), %s",
                                                           gate.path, n, e, what));
            end
        endfunction

        function void check_lane_gates(int e, int lane, lane_schedule plan);
            gate_record found[$];
            bit reads[longint];
            bit allowed[longint];
            epoch_result epoch;
            epoch = model.epochs[e];

            // read registers load on the edge after a read of their memories
            lane_reads(e, lane, CONST_A, CONST_B, reads);
            find_gates(GATE_CONST_READ, lane, found);
            foreach (found[i]) gate_follows(found[i], e, reads, 1, "a constant read on the edge before");
            lane_reads(e, lane, MEAN, VARIANCE, reads);
            find_gates(GATE_TRACK_READ, lane, found);
            foreach (found[i]) gate_follows(found[i], e, reads, 1, "a tracking read on the edge before");

            // the tracking arithmetic runs only while a dark slot is in it
            allowed.delete();
            foreach (plan.track_read[cycle]) begin
                for (longint n = cycle + ARITHMETIC_FIRST; n <= cycle + ARITHMETIC_LAST; n++) allowed[n] = 1;
            end
            find_gates(GATE_TRACK_ARITHMETIC, lane, found);
            foreach (found[i]) gate_within(found[i], e, allowed, "with no dark slot in the tracking arithmetic");

            // pipeline stages run only while a frame is in the lane
            allowed.delete();
            foreach (epoch.frames[k]) begin
                if (epoch.frames[k].start + LANE_START > epoch_cut(e)) continue;
                for (longint n = epoch.frames[k].start + LANE_START + 1;
                     n < epoch.frames[k].start + LANE_START + SLOTS + LANE_LATENCY; n++) allowed[n] = 1;
            end
            find_gates(GATE_PIPELINE, lane, found);
            foreach (found[i]) gate_within(found[i], e, allowed, "with no frame in the lane's pipeline");
        endfunction

        // a gate is never open while a reset is applied
        function void check_gates_in_reset();
            longint low;
            longint high;
            bit lane;
            foreach (gates[g]) begin
                lane = lane_gate(gates[g]);
                foreach (gates[g].open[i]) begin
                    for (int k = 0; k < reset_release.size(); k++) begin
                        low = assert_edge(k, lane) + 1 > assert_edge(0, lane) + 2 ? assert_edge(k, lane) + 1 : assert_edge(0, lane) + 2;
                        high = release_edge(k, lane);
                        if (gates[g].open[i].first <= high && gates[g].open[i].last >= low)
                            fault($sformatf("gate %s", gates[g].path), $sformatf("clock gate %s is open in the reset from edge %0d to %0d",
                                                                       gates[g].path, low, high));
                    end
                end
            end
        endfunction

        // Every lane's rst_n before each edge: rst_n itself in test mode, and otherwise the top's
        // synchronized reset LANE_RESET_STAGES edges later. The lanes' stages are unknown until
        // the first reset has reached them.
        function void check_lane_resets();
            bit expected[longint];
            bit low[longint];
            longint rise;
            longint first;
            if (reset_assert.size() == 0) return;
            for (int k = 0; k < reset_assert.size(); k++) begin
                rise = k < reset_release.size() ? reset_release[k] : last_edge;
                for (longint n = reset_assert[k] + 1; n <= rise + RESET_STAGES + LANE_RESET_STAGES && n <= last_edge; n++) begin
                    if (test_edges.exists(n) ? n <= rise : n > reset_assert[k] + LANE_RESET_STAGES) expected[n] = 1;
                end
            end
            first = reset_assert[0] + LANE_RESET_STAGES + 1;
            foreach (lanes[l]) begin
                low.delete();
                foreach (lanes[l].reset_low[i]) low[lanes[l].reset_low[i]] = 1;
                foreach (expected[n]) begin
                    if (n >= first && !low.exists(n))
                        fault($sformatf("lane %0d reset high", lanes[l].lane), $sformatf("lane %0d: rst_n is high at edge %0d, inside the lanes' reset",
                                                                                         lanes[l].lane, n));
                end
                foreach (low[n]) begin
                    if (n >= first && !expected.exists(n))
                        fault($sformatf("lane %0d reset low", lanes[l].lane), $sformatf("lane %0d: rst_n is low at edge %0d, outside the lanes' reset",
                                                                                        lanes[l].lane, n));
                end
            end
        endfunction

        // FIFO memories: in step, written and read in turn, with the beats that leave the block
        function void check_fifo(int e);
            memory_record fifo[4];
            memory_op_t ops[4][$];
            bit [127:0] beat;
            bit [127:0] written[$];
            bit [127:0] seen[$];
            int writes;
            int reads;
            int at;
            gate_record found[$];
            bit edges[longint];
            bit shared[longint];
            bit read_at[longint];
            int opened;
            bit cause[longint];
            longint cut;
            cut = epoch_cut(e);
            for (int m = 0; m < 4; m++) begin
                fifo[m] = find_memory(FIFO, m);
                if (fifo[m] == null) return;
                foreach (fifo[m].ops[i]) if (epoch_of(fifo[m].ops[i].cycle) == e) ops[m].push_back(fifo[m].ops[i]);
            end
            for (int m = 1; m < 4; m++) begin
                if (ops[m].size() != ops[0].size()) begin
                    fault("fifo step", $sformatf("u_fifo%0d has %0d operations and u_fifo0 %0d (epoch %0d)", m, ops[m].size(), ops[0].size(), e));
                    return;
                end
                foreach (ops[0][i]) begin
                    if (ops[m][i].cycle != ops[0][i].cycle || ops[m][i].write != ops[0][i].write || ops[m][i].address != ops[0][i].address) begin
                        fault("fifo step", $sformatf("u_fifo%0d leaves u_fifo0 at edge %0d (epoch %0d)", m, ops[0][i].cycle, e));
                        return;
                    end
                end
            end
            writes = 0;
            reads = 0;
            foreach (ops[0][i]) begin
                if (ops[0][i].write) begin
                    if (ops[0][i].address != writes % 512)
                        fault("fifo order", $sformatf("FIFO write at edge %0d to entry %0d, expected %0d", ops[0][i].cycle, ops[0][i].address, writes % 512));
                    if (writes - reads >= 512)
                        fault("fifo order", $sformatf("FIFO write at edge %0d into a full FIFO", ops[0][i].cycle));
                    for (int m = 0; m < 4; m++) begin
                        if (ops[m][i].mask[31:0] != 32'hFFFF_FFFF) fault("fifo order", $sformatf("FIFO write at edge %0d with a partial mask", ops[0][i].cycle));
                        beat[32 * m +: 32] = ops[m][i].data[31:0];
                    end
                    written.push_back(beat);
                    writes++;
                end else begin
                    if (ops[0][i].address != reads % 512)
                        fault("fifo order", $sformatf("FIFO read at edge %0d of entry %0d, expected %0d", ops[0][i].cycle, ops[0][i].address, reads % 512));
                    if (reads >= writes)
                        fault("fifo order", $sformatf("FIFO read at edge %0d of an entry not written", ops[0][i].cycle));
                    reads++;
                end
            end
            if (cut == NEVER && reads != writes)
                fault("fifo order", $sformatf("%0d beats written to the FIFO memories and %0d read by the end (epoch %0d)", writes, reads, e));

            // every written beat leaves the block, in order
            if (e < board.observed.size()) begin
                foreach (board.observed[e].packets[p]) foreach (board.observed[e].packets[p].beats[b]) seen.push_back(board.observed[e].packets[p].beats[b]);
                at = 0;
                foreach (written[w]) begin
                    while (at < seen.size() && seen[at] !== written[w]) at++;
                    if (at >= seen.size()) begin
                        if (w < reads && (cut == NEVER || w + 8 < reads)) fault("fifo data", $sformatf("FIFO beat %0d of epoch %0d never leaves on out_data in order: %h", w, e, written[w]));
                        break;
                    end
                    at++;
                end
            end

            // gates of the FIFO: the read register on the edge after a read, a mark group with its writes
            cause.delete();
            foreach (ops[0][i]) if (!ops[0][i].write) cause[ops[0][i].cycle] = 1;
            find_gates(GATE_FIFO_READ, 0, found);
            foreach (found[i]) gate_follows(found[i], e, cause, 1, "a FIFO read on the edge before");
            for (int group = 0; group < 16; group++) begin
                cause.delete();
                foreach (ops[0][i]) if (ops[0][i].write && ops[0][i].address / 32 == group) cause[ops[0][i].cycle] = 1;
                find_gates(GATE_MARK, group, found);
                foreach (found[i]) gate_follows(found[i], e, cause, 0, $sformatf("a FIFO write to entries %0d to %0d", 32 * group, 32 * group + 31));
            end

            // a beat read from the memories enters the skid buffer, and a packer beat can enter
            // another entry at the same edge
            edges.delete();
            shared.delete();
            read_at.delete();
            foreach (ops[0][i]) if (!ops[0][i].write) read_at[ops[0][i].cycle] = 1;
            opened = 0;
            for (int s = 0; s < SKID_ENTRIES; s++) begin
                bit opens[longint];
                find_gates(GATE_SKID, s, found);
                foreach (found[i]) begin
                    open_edges(found[i], e, opens);
                    foreach (opens[n]) begin
                        if (edges.exists(n) && (shared.exists(n) || !read_at.exists(n - SKID_AFTER_READ)))
                            fault("gate skid", $sformatf("skid entry gates are open at edge %0d for more than a FIFO read and a packer beat", n));
                        if (edges.exists(n)) shared[n] = 1;
                        edges[n] = 1;
                        opened++;
                    end
                end
            end
            foreach (ops[0][i]) begin
                if (!ops[0][i].write && ops[0][i].cycle + SKID_AFTER_READ <= cut && !edges.exists(ops[0][i].cycle + SKID_AFTER_READ))
                    fault("gate skid", $sformatf("no skid entry gate is open at edge %0d for the FIFO read at %0d", ops[0][i].cycle + SKID_AFTER_READ, ops[0][i].cycle));
            end
            if (cut == NEVER && e < board.observed.size() && opened != seen.size())
                fault("gate skid", $sformatf("skid entry gates open %0d times for %0d beats that leave (epoch %0d)", opened, seen.size(), e));

            // The write register's upper half loads every formed beat, one edge after the beat register.
            // Its lower half loads a beat that the memories write at the next edge, and the bypass
            // register every other beat, never both.
            find_gates(GATE_BEAT, 0, found);
            if (found.size() == 1) begin
                bit beats[longint];
                bit later[longint];
                bit lower[longint];
                bit bypassed[longint];
                bit memory_writes[longint];
                bit bypass_cause[longint];
                gate_record lower_gate[$];
                gate_record bypass_gate[$];
                open_edges(found[0], e, beats);
                find_gates(GATE_WRITE, 0, found);
                find_gates(GATE_WRITE_LOW, 0, lower_gate);
                find_gates(GATE_BYPASS, 0, bypass_gate);
                if (found.size() != 1 || lower_gate.size() != 1 || bypass_gate.size() != 1) begin
                    fault("gate write", $sformatf("%0d write, %0d lower write and %0d bypass register gates, not one each",
                                                  found.size(), lower_gate.size(), bypass_gate.size()));
                end else begin
                    gate_follows(found[0], e, beats, 1, "a beat formed on the edge before");
                    open_edges(found[0], e, later);
                    open_edges(lower_gate[0], e, lower);
                    open_edges(bypass_gate[0], e, bypassed);
                    foreach (ops[0][i]) if (ops[0][i].write) memory_writes[ops[0][i].cycle - 1] = 1;
                    // a reset can cut off the memory write of a beat in the write register
                    foreach (beats[n]) begin
                        bypass_cause[n] = !memory_writes.exists(n + 1) && n + 2 <= cut;
                        if (n + 2 > cut && !memory_writes.exists(n + 1)) memory_writes[n + 1] = 0;
                    end
                    gate_follows(lower_gate[0], e, memory_writes, 0, "a FIFO write on the edge after");
                    gate_follows(bypass_gate[0], e, bypass_cause, 1, "a bypassed beat formed on the edge before");
                    foreach (bypassed[n]) begin
                        if (lower.exists(n))
                            fault("gate bypass", $sformatf("lower write and bypass registers both loaded at edge %0d", n));
                    end
                    foreach (ops[0][i]) begin
                        if (ops[0][i].write && (!later.exists(ops[0][i].cycle - 1) || !lower.exists(ops[0][i].cycle - 1)))
                            fault("gate write", $sformatf("FIFO write at edge %0d with no beat in the write register", ops[0][i].cycle));
                    end
                end
                if (cut == NEVER && e < board.observed.size() && beats.num() != seen.size())
                    fault("gate beat", $sformatf("the beat register is clocked %0d times for %0d beats that leave (epoch %0d)", beats.num(), seen.size(), e));
            end
        endfunction

        // count of a gate's openings against what the model asks for
        function void gate_count(gate_record gate, int e, int wanted, string what);
            int opens;
            opens = count_opens(gate, e);
            if (opens > wanted || (epoch_cut(e) == NEVER && opens != wanted))
                fault($sformatf("gate %s", gate.path), $sformatf("clock gate %s opens %0d times in epoch %0d for %0d %s",
                                                       gate.path, opens, e, wanted, what));
        endfunction

        function void check_top_gates(int e);
            epoch_result epoch;
            gate_record found[$];
            bit allowed[longint];
            bit opens[longint];
            int entry_at[longint];
            int order;
            int wanted;
            int reads;
            epoch = model.epochs[e];

            // the packer takes results only while a frame's are presented
            allowed.delete();
            foreach (epoch.frames[k]) begin
                for (longint n = epoch.frames[k].start + CAPTURE_FIRST; n <= epoch.frames[k].start + CAPTURE_FIRST + SLOTS; n++) allowed[n] = 1;
            end
            find_gates(GATE_CAPTURE, 0, found);
            foreach (found[i]) gate_within(found[i], e, allowed, "with no frame's results presented to the packer");

            find_gates(GATE_STATUS, 0, found);
            foreach (found[i]) gate_count(found[i], e, epoch.statuses.size(), "status packets taken");

            // the queue's entries fill in turn, one for each request the decoder passes on
            order = 0;
            entry_at.delete();
            for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
                find_gates(GATE_ENTRY, entry, found);
                foreach (found[i]) begin
                    open_edges(found[i], e, opens);
                    foreach (opens[n]) begin
                        if (entry_at.exists(n)) fault("gate entry", $sformatf("two queue entry gates are open at edge %0d", n));
                        entry_at[n] = entry;
                    end
                end
            end
            foreach (entry_at[n]) begin
                if (entry_at[n] != order % QUEUE_DEPTH)
                    fault("gate entry", $sformatf("queue entry gate %0d is open at edge %0d (epoch %0d), where entry %0d is next",
                                                  entry_at[n], n, e, order % QUEUE_DEPTH));
                order++;
            end
            if (entry_at.num() > epoch.pushes || (epoch_cut(e) == NEVER && entry_at.num() != epoch.pushes))
                fault("gate entry", $sformatf("queue entry gates open %0d times in epoch %0d for %0d requests queued", entry_at.num(), e, epoch.pushes));

            // each lane port register loads once for each access sent to the lane
            reads = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                wanted = 0;
                foreach (epoch.applied[i]) begin
                    if (epoch.applied[i].forced || epoch.applied[i].access.lane != lane) continue;
                    wanted++;
                    if (!epoch.applied[i].access.write && epoch.applied[i].access.readback >= 0) reads++;
                end
                find_gates(GATE_PORT, lane, found);
                foreach (found[i]) gate_count(found[i], e, wanted, $sformatf("accesses sent to lane %0d", lane));
            end

            // the readback holder loads once for each read packet and once for each word
            find_gates(GATE_HOLDER, 0, found);
            foreach (found[i]) gate_count(found[i], e, epoch.readbacks.size() + reads, "read packets and words returned");
        endfunction

        // Ports of one lane against the model. The top drives in_sof, the accesses and err_shift,
        // so these end with the top's epoch, and the lane's outputs with its own.
        function void check_lane_ports(int e, int lane, lane_schedule plan);
            lane_record watcher;
            epoch_result epoch;
            expected_frame frame;
            longint cut;
            longint top_cut;
            longint cycle;
            bit [32:0] due[longint];
            bit taken[longint];
            bit [16:0] read_due[longint];
            bit read_taken[longint];
            bit sof_seen[longint];
            applied_access_t queued[$];
            applied_access_t forced[$];
            lane_access_t presented[$];
            lane_access_t access;
            int next_queued;
            int group;
            int first;
            bit [3:0] bits;
            bit [3:0] definite;
            bit [3:0] maybe;
            bit [3:0] expected;
            bit [3:0] limit;
            bit [3:0] tail;
            int readouts;
            int frames_read;
            memory_record memory;
            bit operations[4][longint];
            bit found;
            bit dropped;
            bit [15:0] value;

            watcher = find_lane(lane);
            if (watcher == null) return;
            epoch = model.epochs[e];
            cut = epoch_cut(e, 1);
            top_cut = epoch_cut(e);

            // each memory operation of the lane by edge, kind and address
            for (int kind = CONST_A; kind <= VARIANCE; kind++) begin
                memory = find_memory(kind, lane);
                if (memory == null) continue;
                foreach (memory.ops[m]) begin
                    if (operation_epoch(memory, memory.ops[m].cycle) == e)
                        operations[kind][1024 * memory.ops[m].cycle + 512 * memory.ops[m].write + memory.ops[m].address] = 1;
                end
            end

            // slot 0 of every accepted frame is presented
            foreach (watcher.sof_edges[i]) sof_seen[watcher.sof_edges[i]] = 1;
            foreach (epoch.frames[k]) begin
                cycle = epoch.frames[k].start + LANE_START;
                if (cycle <= top_cut && !sof_seen.exists(cycle))
                    fault($sformatf("lane %0d sof", lane), $sformatf("lane %0d: no in_sof at edge %0d for the frame with pin slot %0d",
                                                            lane, cycle, epoch.frames[k].start));
            end

            // results: 512 on consecutive edges, the lane latency after slot 0, as the model has them
            foreach (epoch.frames[k]) begin
                frame = epoch.frames[k];
                for (int p = 0; p < SLOTS; p++) begin
                    cycle = frame.start + LANE_START + LANE_LATENCY + p;
                    if (cycle > cut) break;
                    due[cycle] = {p == 0, frame.result[lane][p]};
                end
            end
            foreach (watcher.results[i]) begin
                if (epoch_of(watcher.results[i].cycle, 1) != e) continue;
                cycle = watcher.results[i].cycle;
                if (model.result_forced(cycle, lane)) continue;
                if (!watcher.results[i].valid) begin
                    fault($sformatf("lane %0d results", lane), $sformatf("lane %0d: res_sof without res_valid at edge %0d", lane, cycle));
                    continue;
                end
                if (!due.exists(cycle)) begin
                    fault($sformatf("lane %0d results", lane), $sformatf("lane %0d: res_valid at edge %0d (epoch %0d) with no result due",
                                                                lane, cycle, e));
                    continue;
                end
                taken[cycle] = 1;
                if (watcher.results[i].sof != due[cycle][32] || watcher.results[i].data != due[cycle][31:0])
                    fault($sformatf("lane %0d results", lane), $sformatf("lane %0d: result %h sof %b at edge %0d, expected %h sof %b",
                                                                lane, watcher.results[i].data, watcher.results[i].sof, cycle,
                                                                due[cycle][31:0], due[cycle][32]));
            end
            foreach (due[n]) begin
                if (!taken.exists(n) && !model.result_forced(n, lane))
                    fault($sformatf("lane %0d results", lane), $sformatf("lane %0d: no result at edge %0d (epoch %0d)", lane, n, e));
            end

            // accesses at the ports: those of the queue in the model's order, and the forced ones
            foreach (plan.accesses[i]) begin
                if (plan.accesses[i].forced) forced.push_back(plan.accesses[i]);
                else queued.push_back(plan.accesses[i]);
            end
            foreach (watcher.accesses[i]) if (epoch_of(watcher.accesses[i].cycle) == e) presented.push_back(watcher.accesses[i]);
            next_queued = 0;
            foreach (presented[i]) begin
                access = presented[i];
                found = 0;
                dropped = 0;
                value = 16'h0;
                foreach (forced[f]) begin
                    if (forced[f].lane_cycle == access.cycle) begin
                        found = 1;
                        dropped = forced[f].dropped;
                        value = forced[f].value;
                        if (forced[f].access.write != access.write || forced[f].access.address != access.address)
                            fault($sformatf("lane %0d accesses", lane), $sformatf("lane %0d: forced access at edge %0d arrived altered", lane, access.cycle));
                    end
                end
                if (!found) begin
                    if (next_queued >= queued.size()) begin
                        fault($sformatf("lane %0d accesses", lane), $sformatf("lane %0d: access to %h at edge %0d (epoch %0d) that the model does not send",
                                                                     lane, access.address, access.cycle, e));
                        continue;
                    end
                    if (queued[next_queued].access.write != access.write || queued[next_queued].access.address != access.address ||
                        (access.write && queued[next_queued].access.data != access.data))
                        fault($sformatf("lane %0d accesses", lane), $sformatf("lane %0d: access %s %h at edge %0d, the model sends %s %h",
                                                                     lane, operation_name(access.write), access.address, access.cycle,
                                                                     operation_name(queued[next_queued].access.write),
                                                                     queued[next_queued].access.address));
                    value = queued[next_queued].value;
                    next_queued++;
                end

                // Reads answer after the lane's read latency. The data of a dropped read are not specified.
                if (!access.write) read_due[access.cycle + LANE_READ_LATENCY] = {!dropped, value};

                // a memory access that is kept reaches its memory at the slots' memory stage
                if (access.address[13:9] <= 5'd9 && !dropped) begin
                    found = operations[memory_of_field(access.address[13:9])].exists(
                        1024 * (access.cycle + MEMORY_STAGE) + 512 * access.write + access.address[8:0]);
                    if (!found && access.cycle + MEMORY_STAGE - 1 <= cut)
                        fault($sformatf("lane %0d accesses", lane), $sformatf("lane %0d: access to %h presented at edge %0d is not at its memory at edge %0d",
                                                                     lane, access.address, access.cycle, access.cycle + MEMORY_STAGE));
                end
            end
            if (cut == NEVER && next_queued != queued.size())
                fault($sformatf("lane %0d accesses", lane), $sformatf("lane %0d: %0d accesses presented of the %0d that the model sends (epoch %0d)",
                                                             lane, next_queued, queued.size(), e));
            foreach (forced[f]) begin
                found = 0;
                foreach (presented[i]) if (presented[i].cycle == forced[f].lane_cycle) found = 1;
                if (!found && forced[f].lane_cycle <= top_cut)
                    fault($sformatf("lane %0d accesses", lane), $sformatf("lane %0d: the forced access at edge %0d did not reach the port",
                                                                 lane, forced[f].lane_cycle));
            end

            // read data
            foreach (watcher.reads[i]) begin
                cycle = watcher.reads[i].cycle;
                if (epoch_of(cycle, 1) != e) continue;
                if (!read_due.exists(cycle)) begin
                    fault($sformatf("lane %0d reads", lane), $sformatf("lane %0d: rb_valid at edge %0d (epoch %0d) with no read due", lane, cycle, e));
                    continue;
                end
                read_taken[cycle] = 1;
                if (read_due[cycle][16] && watcher.reads[i].data != read_due[cycle][15:0])
                    fault($sformatf("lane %0d reads", lane), $sformatf("lane %0d: rb_data %h at edge %0d, expected %h",
                                                              lane, watcher.reads[i].data, cycle, read_due[cycle][15:0]));
            end
            foreach (read_due[n]) begin
                if (n <= cut && !read_taken.exists(n))
                    fault($sformatf("lane %0d reads", lane), $sformatf("lane %0d: no rb_valid at edge %0d (epoch %0d)", lane, n, e));
            end

            // error chain, read out by four shifts a frame, with err_flag after the first as the OR of all four bits
            first = -1;
            readouts = 0;
            definite = 4'h0;
            maybe = 4'h0;
            for (int i = 0; i < watcher.shift_edges.size(); i++) begin
                if (epoch_of(watcher.shift_edges[i]) != e || watcher.shift_edges[i] + 2 > cut) continue;
                if (i >= watcher.shift_flags.size()) break;
                if (first < 0) first = i;
                if ((i - first) % 4 != 3) continue;
                group = i - 3;
                for (int j = 0; j < 4; j++) bits[3 - j] = watcher.shift_bits[group + j];
                if (watcher.shift_flags[group] != (|bits))
                    fault($sformatf("lane %0d chain", lane), $sformatf("lane %0d: err_flag %b after the shift at edge %0d, while the chain holds %b",
                                                              lane, watcher.shift_flags[group], watcher.shift_edges[group] + 1, bits));
                if (readouts < epoch.frames.size()) begin
                    frame = epoch.frames[readouts];
                    tail = frame.lane_tail[4 * lane +: 4];
                    expected = definite | frame.lane_flags[4 * lane +: 4];
                    limit = expected | maybe | tail;
                    if ((expected & ~bits) != 0 || (bits & ~limit) != 0)
                        fault($sformatf("lane %0d chain", lane), $sformatf("lane %0d: chain %b read out for frame %0d (epoch %0d), expected %b (up to %b)",
                                                                  lane, bits, readouts, e, expected, limit));
                    definite = tail & ~bits;
                    maybe = tail & bits;
                end
                readouts++;
            end
            frames_read = 0;
            foreach (epoch.frames[k]) if (epoch.frames[k].start + LANE_START + SLOTS + LANE_LATENCY <= top_cut) frames_read++;
            if (readouts > epoch.frames.size() || readouts < frames_read)
                fault($sformatf("lane %0d chain", lane), $sformatf("lane %0d: %0d chain readouts in epoch %0d for %0d frames", lane, readouts, e,
                                                          epoch.frames.size()));

            // err_flag falls only while a readout shifts the flags out
            foreach (watcher.flag_falls[i]) begin
                cycle = watcher.flag_falls[i];
                if (epoch_of(cycle, 1) != e || cycle <= release_edge(e, 1) + 1) continue;
                found = 0;
                for (int s = 0; s + 3 < watcher.shift_edges.size(); s++) begin
                    if (cycle >= watcher.shift_edges[s] + 2 && cycle <= watcher.shift_edges[s + 3] + 3) found = 1;
                end
                if (!found)
                    fault($sformatf("lane %0d chain", lane), $sformatf("lane %0d: err_flag falls at edge %0d outside a readout", lane, cycle));
            end
        endfunction

        virtual function void finish(pce_model model_in, pce_scoreboard board_in);
            lane_schedule plan;
            model = model_in;
            board = board_in;
            foreach (gates[g]) begin
                if (gates[g].opened >= 0) begin
                    gates[g].open.push_back('{gates[g].opened, last_edge});
                    gates[g].opened = -1;
                end
            end
            check_instances();
            check_lane_resets();
            if (reset_release.size() != model.epochs.size())
                fault("epochs", $sformatf("%0d resets ended and the model has %0d epochs", reset_release.size(), model.epochs.size()));
            foreach (memories[m]) begin
                foreach (memories[m].faults[i]) begin
                    if (epoch_of(memories[m].faults[i].cycle, lane_memory(memories[m])) >= -1)
                        fault($sformatf("pins %s", memories[m].path), $sformatf("%s at edge %0d: %s", memories[m].path,
                                                                      memories[m].faults[i].cycle, memories[m].faults[i].text));
                end
                foreach (memories[m].ops[i]) begin
                    if (operation_epoch(memories[m], memories[m].ops[i].cycle) == -1)
                        fault($sformatf("pins %s", memories[m].path), $sformatf("%s is enabled at edge %0d in a reset",
                                                                      memories[m].path, memories[m].ops[i].cycle));
                end
            end
            check_gates_in_reset();
            for (int e = 0; e < model.epochs.size() && e < reset_release.size(); e++) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    plan = lane_plan(e, lane);
                    check_lane_memories(e, lane, plan);
                    check_lane_gates(e, lane, plan);
                    check_lane_ports(e, lane, plan);
                end
                check_fifo(e);
                check_top_gates(e);
            end
            summary();
            board.mismatches += unreported;
        endfunction

        function void summary();
            longint operations;
            longint openings;
            longint events;
            operations = 0;
            openings = 0;
            events = 0;
            foreach (memories[m]) operations += memories[m].ops.size();
            foreach (gates[g]) foreach (gates[g].open[i]) openings += gates[g].open[i].last - gates[g].open[i].first + 1;
            foreach (lanes[l]) events += lanes[l].accesses.size() + lanes[l].results.size() + lanes[l].reads.size() + lanes[l].shift_edges.size();
            $display("white-box: %0d memories, %0d clock gates and %0d lanes watched; %0d memory operations, %0d gate cycles and %0d lane port events judged",
                     memories.size(), gates.size(), lanes.size(), operations, openings, events);
        endfunction

    endclass

endpackage

// One memory macro: the enabled ports at every edge, with the pin rules of each kind
module pce_memory_watch #(
    parameter int WIDTH = 64,
    parameter bit TWO_PORT = 0
) (
    input logic             clk,
    input logic             a_enable,
    input logic             a_write,
    input logic             a_read,
    input logic [8:0]       a_address,
    input logic [WIDTH-1:0] a_data,
    input logic [WIDTH-1:0] a_mask,
    input logic             b_enable,
    input logic             b_write,
    input logic             b_read,
    input logic [8:0]       b_address,
    input logic [WIDTH-1:0] b_data,
    input logic [WIDTH-1:0] b_mask,
    input logic             bist_enable
);

    import pce_whitebox_pkg::*;

    memory_record record;
    longint edge_number = 0;

    function automatic void note(string text);
        pin_fault_t item;
        item.cycle = edge_number;
        item.text = text;
        record.faults.push_back(item);
    endfunction

    function automatic void add(bit write, logic [8:0] address, logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
        memory_op_t op;
        op.cycle = edge_number;
        op.write = write;
        op.address = int'(address);
        op.data = 64'(data);
        op.mask = 64'(mask);
        record.ops.push_back(op);
    endfunction

    initial begin
        record = new();
        record.path = $sformatf("%m");
        name_memory(record);
        memories.push_back(record);
    end

    always @(posedge clk) begin
        edge_number++;
        if (bist_enable !== 1'b0) note("BIST enabled");
        if (!TWO_PORT) begin
            // A single-port macro that is read while it writes gives no defined read data.
            if (a_enable === 1'b1) begin
                if (a_write === 1'b1 && a_read !== 1'b0) note("read enable high during a write");
                else if (a_write !== 1'b1 && a_read !== 1'b1) note("enabled with neither a read nor a write");
                else add(a_write, a_address, a_data, a_mask);
            end else if (a_enable !== 1'b0) begin
                note("enable unknown");
            end
        end else begin
            if (a_enable === 1'b1) begin
                if (a_write !== 1'b0 || a_read !== 1'b1) note("read port enabled without a plain read");
                else add(1'b0, a_address, a_data, a_mask);
            end else if (a_enable !== 1'b0) begin
                note("read port enable unknown");
            end
            if (b_enable === 1'b1) begin
                if (b_write !== 1'b1 || b_read !== 1'b0) note("write port enabled without a plain write");
                else add(1'b1, b_address, b_data, b_mask);
                if (a_enable === 1'b1 && a_address === b_address) note("read and write of one address in one cycle");
            end else if (b_enable !== 1'b0) begin
                note("write port enable unknown");
            end
        end
    end

endmodule

// One clock gate cell: the edges at which it passes the clock
module pce_gate_watch (
    input logic clk,
    input logic enable,
    input logic test_enable
);

    import pce_whitebox_pkg::*;

    gate_record record;
    longint edge_number = 0;
    logic open;

    initial begin
        record = new();
        record.path = $sformatf("%m");
        record.opened = -1;
        name_gate(record);
        gates.push_back(record);
    end

    always @(posedge clk) begin
        edge_number++;
        open = enable === 1'b1 || test_enable === 1'b1;
        if (open && record.opened < 0) begin
            record.opened = edge_number;
        end else if (!open && record.opened >= 0) begin
            record.open.push_back('{record.opened, edge_number - 1});
            record.opened = -1;
        end
    end

endmodule

// Ports of one lane partition
module pce_lane_watch (
    input logic        clk,
    input logic        rst_n,
    input logic        in_sof,
    input logic        res_valid,
    input logic        res_sof,
    input logic [31:0] res_data,
    input logic        cfg_valid,
    input logic        cfg_write,
    input logic [13:0] cfg_addr,
    input logic [15:0] cfg_wdata,
    input logic        rb_valid,
    input logic [15:0] rb_data,
    input logic        err_shift,
    input logic        err_out,
    input logic        err_flag
);

    import pce_whitebox_pkg::*;

    lane_record record;
    longint edge_number = 0;
    logic [1:0] shift_delay = 2'b00;
    logic last_flag = 1'b0;

    initial begin
        record = new();
        record.path = $sformatf("%m");
        record.lane = number_after(record.path, ".u_lane");
        lanes.push_back(record);
    end

    // values as presented in the cycle that ends at this edge
    always @(posedge clk) begin
        edge_number++;
        if (rst_n !== 1'b1) record.reset_low.push_back(edge_number);
        if (in_sof === 1'b1) record.sof_edges.push_back(edge_number);
        if (cfg_valid === 1'b1) record.accesses.push_back('{edge_number, cfg_write, cfg_addr, cfg_wdata});
        if (res_valid === 1'b1 || res_sof === 1'b1) record.results.push_back('{edge_number, res_valid === 1'b1, res_sof === 1'b1, res_data});
        if (rb_valid === 1'b1) record.reads.push_back('{edge_number, rb_data});

        // A shift presented at edge n moves the chain at edge n + 1, so the bit it takes out is
        // err_out before that edge, and err_flag after it shows the OR of the four flags.
        if (shift_delay[0]) record.shift_bits.push_back(err_out === 1'b1);
        if (shift_delay[1]) record.shift_flags.push_back(err_flag === 1'b1);
        shift_delay = {shift_delay[0], err_shift === 1'b1};
        if (err_shift === 1'b1) record.shift_edges.push_back(edge_number);
        if (last_flag === 1'b1 && err_flag !== 1'b1) record.flag_falls.push_back(edge_number);
        last_flag = err_flag;
    end

endmodule

// The bench's resets, and the checks themselves
module pce_whitebox (
    input logic   clk,
    input logic   rst_n,
    input logic   test_mode,
    input longint edge_count
);

    import pce_whitebox_pkg::*;
    import pce_scoreboard_pkg::*;

    pce_whitebox_check check;

    // In test mode rst_n reaches the lanes at once.
    function automatic void note_assert(longint at);
        reset_assert.push_back(at);
        lane_assert.push_back(test_mode === 1'b1 ? at : at + LANE_RESET_STAGES);
    endfunction

    initial begin
        check = new();
        extra_checks.push_back(check);
        @(posedge clk);
        if (rst_n !== 1'b1 && reset_assert.size() == 0) note_assert(0);
    end

    always @(negedge rst_n) note_assert(edge_count);

    always @(posedge rst_n) begin
        if (reset_assert.size() > reset_release.size()) begin
            reset_release.push_back(edge_count);
            lane_release.push_back(test_mode === 1'b1 ? edge_count : edge_count + LANE_RESET_STAGES);
        end
    end

    always @(posedge clk) begin
        last_edge = edge_count + 1;
        if (test_mode === 1'b1) test_edges[edge_count + 1] = 1;
    end

endmodule
