`timescale 1ns/1ps

// Self-checking top-level testbench of pce_top against pce_model_pkg
module pce_tb;

    import pce_model_pkg::*;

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
    int mismatches;
    bit loss_allowed;
    pce_model model;

    int checking_epoch;

    function automatic void mismatch(string text);
        mismatches++;
        if (mismatches > 40) return;
        if (checking_epoch >= 0) $display("MISMATCH in epoch %0d: %s", checking_epoch, text);
        else $display("MISMATCH at edge %0d: %s", edge_count, text);
    endfunction

    // own seeded generator, since gate-level runs reseed $urandom
    bit [63:0] random_state;

    function automatic bit [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % 32'(limit));
    endfunction

    function automatic int random_between(int low, int high);
        return low + random_below(high - low + 1);
    endfunction

    function automatic bit [63:0] mix64(bit [63:0] value);
        value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
        value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
        return value ^ (value >> 31);
    endfunction

    function automatic int hashed(int lane, int field, int pixel, int salt, int span);
        bit [63:0] key;
        key = {16'(seed), 8'(salt), 8'(lane), 8'(field), 24'(pixel)};
        return int'(mix64(key) % 64'(span));
    endfunction

    // constants and tracking memory contents to load
    bit [15:0] constant_table[LANES][6][SLOTS];
    bit [31:0] mean_table[LANES][SLOTS];
    bit [31:0] variance_table[LANES][SLOTS];

    function automatic void make_constants();
        int offset_low[3] = '{200, 100, 50};
        int offset_span[3] = '{1000, 600, 350};
        int gain_low[3] = '{12000, 24000, 28000};
        int gain_span[3] = '{8000, 8000, 4700};
        bit [14:0] offset;
        bit [14:0] gain;
        for (int l = 0; l < LANES; l++) begin
            for (int p = 0; p < SLOTS; p++) begin
                for (int s = 0; s < 3; s++) begin
                    offset = 15'(offset_low[s] + hashed(l, s, p, 1, offset_span[s]));
                    offset[14] = hashed(l, s, p, 2, 150) == 3;
                    gain = 15'(gain_low[s] + hashed(l, s, p, 3, gain_span[s]));
                    constant_table[l][2 * s][p] = with_parity(offset);
                    constant_table[l][2 * s + 1][p] = with_parity(gain);
                end
                mean_table[l][p] = {8'h00, 10'(constant_table[l][0][p][13:0]), 10'h000} ;
                variance_table[l][p] = 32'(25 * 256);
            end
        end
    endfunction

    function automatic int pedestal(int lane, int stage, int pixel);
        return int'(constant_table[lane][2 * stage][pixel][13:0]);
    endfunction

    // pixel generation
    int generate_codes;
    int photon_percent;
    int photon_adu;
    int noise_width;
    int fixed_pedestal;
    int pedestal_step;

    function automatic void generator_defaults();
        generate_codes = 1;
        photon_percent = 10;
        photon_adu = 40;
        noise_width = 3;
        fixed_pedestal = -1;
        pedestal_step = 0;
    endfunction

    function automatic bit [15:0] pixel_word(int lane, int pixel);
        int code;
        int pick;
        int stage;
        int sample;
        int noise;
        code = 0;
        if (generate_codes == 1) begin
            pick = random_below(100);
            code = pick < 60 ? 0 : (pick < 80 ? 1 : (pick < 85 ? 2 : 3));
        end else if (generate_codes == 2) begin
            code = random_below(2);
        end
        stage = code == 0 ? 0 : (code == 1 ? 1 : 2);
        sample = fixed_pedestal >= 0 ? fixed_pedestal : pedestal(lane, stage, pixel);
        noise = 0;
        for (int i = 0; i < 4; i++) noise += random_between(-noise_width, noise_width);
        sample = sample + pedestal_step + noise / 2;
        if (random_below(100) < photon_percent) sample += photon_adu * random_between(1, 4);
        if (sample < 0) sample = 0;
        if (sample > 16383) sample = 16383;
        return {2'(code), 14'(sample)};
    endfunction

    // stimulus plan, one entry a pin slot
    bit [3:0] plan_valid[];
    bit [3:0] plan_sof[];
    bit [63:0] plan_data[];
    bit plan_cfg[];
    bit plan_ready[];
    int plan_reset[];
    int plan_reset_mode[];
    int plan_size;
    int cursor;

    function automatic void plan_new();
        plan_size = 0;
        cursor = 0;
        plan_valid = new[0];
        plan_sof = new[0];
        plan_data = new[0];
        plan_cfg = new[0];
        plan_ready = new[0];
        plan_reset = new[0];
        plan_reset_mode = new[0];
    endfunction

    function automatic void plan_grow(int needed);
        int old;
        int size;
        if (needed <= plan_valid.size()) return;
        old = plan_valid.size();
        size = needed + 4096;
        plan_valid = new[size](plan_valid);
        plan_sof = new[size](plan_sof);
        plan_data = new[size](plan_data);
        plan_cfg = new[size](plan_cfg);
        plan_ready = new[size](plan_ready);
        plan_reset = new[size](plan_reset);
        plan_reset_mode = new[size](plan_reset_mode);
        for (int i = old; i < size; i++) begin
            plan_valid[i] = 4'h0;
            plan_sof[i] = 4'h0;
            plan_data[i] = 64'h0;
            plan_cfg[i] = 1'b0;
            plan_ready[i] = 1'b1;
            plan_reset[i] = 0;
            plan_reset_mode[i] = 0;
        end
    endfunction

    function automatic void plan_touch(int at);
        plan_grow(at + 1);
        if (at + 1 > plan_size) plan_size = at + 1;
    endfunction

    function automatic void put_word(int at, int lane, bit [15:0] word, bit sof);
        plan_touch(at);
        plan_valid[at][lane] = 1'b1;
        plan_sof[at][lane] = sof;
        plan_data[at][16 * lane +: 16] = word;
        if (lane == 0) plan_cfg[at] = 1'b0;
    endfunction

    function automatic void clear_word(int at, int lane);
        plan_touch(at);
        plan_valid[at][lane] = 1'b0;
        plan_sof[at][lane] = 1'b0;
        plan_data[at][16 * lane +: 16] = 16'h0;
    endfunction

    function automatic int put_config(int at, bit [15:0] word);
        plan_touch(at);
        plan_valid[at][0] = 1'b1;
        plan_sof[at][0] = 1'b0;
        plan_cfg[at] = 1'b1;
        plan_data[at][15:0] = word;
        return at + 1;
    endfunction

    function automatic void put_ready(int from, int length, bit value);
        for (int i = from; i < from + length; i++) begin
            plan_touch(i);
            plan_ready[i] = value;
        end
    endfunction

    function automatic void put_reset(int at, int low_cycles, int mode);
        plan_touch(at + 2);
        plan_reset[at] = low_cycles;
        plan_reset_mode[at] = mode;
    endfunction

    function automatic int put_packet(int at, bit [15:0] words[$]);
        foreach (words[i]) void'(put_config(at + i, words[i]));
        return at + words.size();
    endfunction

    function automatic bit [15:0] write_header(int lane, int count);
        return {2'd0, 2'(lane), 12'(count - 1)};
    endfunction

    function automatic bit [15:0] read_header(int lane, int count);
        return {2'd1, 2'(lane), 12'(count - 1)};
    endfunction

    function automatic int put_write(int at, int lane, int address, bit [15:0] data[$]);
        bit [15:0] words[$];
        words.push_back(write_header(lane, data.size()));
        words.push_back({2'b00, 14'(address)});
        foreach (data[i]) words.push_back(data[i]);
        return put_packet(at, words);
    endfunction

    function automatic int put_register(int at, int lane, int index, bit [15:0] value);
        bit [15:0] data[$];
        data.push_back(value);
        return put_write(at, lane, 14'h3E00 + index, data);
    endfunction

    function automatic int put_read(int at, int lane, int address, int count);
        bit [15:0] words[$];
        words.push_back(read_header(lane, count));
        words.push_back({2'b00, 14'(address)});
        return put_packet(at, words);
    endfunction

    function automatic int put_status(int at);
        bit [15:0] words[$];
        words.push_back(16'h8000);
        return put_packet(at, words);
    endfunction

    function automatic bit [15:0] memory_word(int lane, int field, int pixel);
        if (field < 6) return constant_table[lane][field][pixel];
        if (field == 6) return mean_table[lane][pixel][15:0];
        if (field == 7) return mean_table[lane][pixel][31:16];
        if (field == 8) return variance_table[lane][pixel][15:0];
        return variance_table[lane][pixel][31:16];
    endfunction

    // load fields first to last of every pixel of a lane, in packets of at most 4,096 words
    function automatic int put_load(int at, int lane, int first, int last);
        bit [15:0] data[$];
        int address;
        address = first * SLOTS;
        for (int f = first; f <= last; f++) begin
            for (int p = 0; p < SLOTS; p++) begin
                data.push_back(memory_word(lane, f, p));
                if (data.size() == 4096) begin
                    at = put_write(at, lane, address, data);
                    address += 4096;
                    data.delete();
                end
            end
        end
        if (data.size() > 0) at = put_write(at, lane, address, data);
        return at;
    endfunction

    function automatic int put_load_all(int at, int first, int last);
        for (int l = 0; l < LANES; l++) at = put_load(at, l, first, last);
        return at;
    endfunction

    function automatic int put_register_all(int at, int index, bit [15:0] value);
        for (int l = 0; l < LANES; l++) at = put_register(at, l, index, value);
        return at;
    endfunction

    // a frame with lane 0's sof at at, lane n shifted by skew[n]
    function automatic int put_frame(int at, int skew[LANES]);
        for (int l = 0; l < LANES; l++) begin
            for (int p = 0; p < SLOTS; p++) put_word(at + skew[l] + p, l, pixel_word(l, p), p == 0);
        end
        return at + SLOTS;
    endfunction

    function automatic int put_plain_frame(int at);
        int skew[LANES] = '{0, 0, 0, 0};
        return put_frame(at, skew);
    endfunction

    // frames at a fixed gap from cursor on, returning their starts
    function automatic void put_frames(int count, int gap, ref int starts[$]);
        for (int i = 0; i < count; i++) begin
            starts.push_back(cursor);
            cursor = put_plain_frame(cursor) + gap;
        end
    endfunction

    // driver and monitor
    bit monitor_on;
    bit in_reset;
    longint reset_end_edge;
    bit epoch_open;
    longint epoch_first;
    bit holding;
    bit [127:0] held_data;
    bit held_last;
    longint held_cycle;
    observed_epoch observed[$];
    observed_epoch observing;
    observed_packet packet_open;

    function automatic void drive_idle();
        pix_valid = 4'h0;
        pix_sof = 4'h0;
        pix_data = 64'h0;
        pix_cfg = 1'b0;
    endfunction

    function automatic void drive_random();
        pix_valid = 4'(random_word());
        pix_sof = 4'(random_word());
        pix_data[63:32] = random_word();
        pix_data[31:0] = random_word();
        pix_cfg = random_word() % 2 == 1;
    endfunction

    task automatic sample_outputs();
        if (!monitor_on) return;
        if (in_reset || edge_count < reset_end_edge) begin
            if (out_valid !== 1'b0) mismatch("out_valid is not low during reset");
            return;
        end
        if ($isunknown(out_valid)) begin
            mismatch("out_valid is unknown");
            return;
        end
        if (holding) begin
            if (out_valid !== 1'b1 || out_data !== held_data || out_last !== held_last)
                mismatch("output beat changed or fell while out_ready was low");
        end else if (out_valid === 1'b1) begin
            if ($isunknown(out_data) || $isunknown(out_last)) mismatch("out_data or out_last unknown with out_valid high");
            holding = 1;
            held_data = out_data;
            held_last = out_last;
            held_cycle = edge_count;
        end
    endtask

    task automatic commit_beat();
        if (!holding || out_ready !== 1'b1) return;
        holding = 0;
        if (packet_open == null) begin
            packet_open = new();
            packet_open.complete = 0;
        end
        packet_open.beats.push_back(held_data);
        packet_open.cycles.push_back(held_cycle);
        if (held_last) begin
            packet_open.complete = 1;
            observing.packets.push_back(packet_open);
            packet_open = null;
        end
    endtask

    task automatic drive_slot(int j);
        longint cycle;
        pix_valid = plan_valid[j];
        pix_sof = plan_sof[j];
        pix_data = plan_data[j];
        pix_cfg = plan_cfg[j];
        out_ready = plan_ready[j];
        cycle = edge_count + 1;
        if (epoch_open && cycle >= epoch_first) begin
            model.add_slot(cycle, plan_valid[j], plan_sof[j], plan_data[j], plan_cfg[j]);
            if (!plan_ready[j]) model.back_pressure();
        end
    endtask

    function automatic void close_epoch(longint last_seen, bit by_reset);
        if (!epoch_open) return;
        epoch_open = 0;
        model.end_epoch(last_seen);
        if (packet_open != null) begin
            observing.packets.push_back(packet_open);
            packet_open = null;
        end
        observing.end_cycle = last_seen;
        observing.ended_by_reset = by_reset;
        observing.loss_allowed = loss_allowed;
        observed.push_back(observing);
        observing = null;
        holding = 0;
    endfunction

    function automatic void open_epoch(longint release_edge);
        epoch_open = 1;
        epoch_first = release_edge + 3;
        reset_end_edge = release_edge + 2;
        model.begin_epoch(epoch_first);
        observing = new();
        packet_open = null;
        holding = 0;
    endfunction

    // mode bit 0 stops the clock while rst_n is low, bit 1 drives random pins
    task automatic reset_now(int low_cycles, int mode);
        close_epoch(edge_count - 1, 1);
        if (mode[0]) clock_running = 1'b0;
        rst_n = 1'b0;
        in_reset = 1;
        monitor_on = 1;
        #(period_ns / 8.0);
        if (out_valid !== 1'b0) mismatch("out_valid did not fall at once when rst_n fell");
        if (mode[0]) begin
            #(3.0 * period_ns);
            if (out_valid !== 1'b0) mismatch("out_valid rose with the clock stopped in reset");
            clock_running = 1'b1;
        end
        repeat (low_cycles) begin
            @(negedge clk);
            if (out_valid !== 1'b0) mismatch("out_valid is not low during reset");
            if (mode[1]) drive_random();
            else drive_idle();
            out_ready = mode[1] ? random_word() % 2 == 1 : 1'b1;
        end
        rst_n = 1'b1;
        in_reset = 0;
        open_epoch(edge_count);
    endtask

    task automatic play();
        for (int j = 0; j < plan_size; j++) begin
            @(negedge clk);
            if (plan_reset[j] > 0) reset_now(plan_reset[j], plan_reset_mode[j]);
            sample_outputs();
            drive_slot(j);
            commit_beat();
        end
    endtask

    task automatic drain(int cycles);
        plan_new();
        plan_touch(cycles - 1);
        play();
    endtask

    // scoreboard

    int header_numbers[$];
    int header_cycles[$];
    int worst_latency;
    function automatic void check_frames(epoch_result expected, observed_epoch seen, observed_packet frames[$]);
        bit [15:0] lane_definite;
        bit [15:0] lane_maybe;
        bit [15:0] lane_expected;
        bit [15:0] lane_limit;
        bit [15:0] lane_seen;
        bit overflow_pending;
        int next_number;
        int number;
        int data_beats;
        bit early;
        bit [127:0] trailer;
        bit [127:0] written[$];
        expected_frame frame;
        observed_packet packet;
        longint write_cycle;
        int event_state[];
        bit definite;
        bit maybe;
        bit seen_flag;
        bit [127:0] zero_mask;
        int latency;

        lane_definite = 16'h0;
        lane_maybe = 16'h0;
        overflow_pending = 0;
        next_number = 0;
        event_state = new[expected.top_events.size()];
        foreach (event_state[i]) event_state[i] = 0;
        zero_mask = ~(TRAILER_NUMBER_MASK | TRAILER_FLAG_MASK | {8'hFF, 88'h0, 32'hFFFF_FFFF});

        foreach (frames[f]) begin
            packet = frames[f];
            number = int'(packet.beats[0][111:96]);
            if (number < next_number || number >= expected.frames.size()) begin
                mismatch($sformatf("frame packet with number %0d, expected %0d of %0d frames",
                                   number, next_number, expected.frames.size()));
                return;
            end
            for (int d = next_number; d < number; d++) begin
                if (!seen.loss_allowed)
                    mismatch($sformatf("frame %0d (sof at %0d) is missing from the output", d, expected.frames[d].start));
                lane_definite |= expected.frames[d].lane_flags | expected.frames[d].lane_tail;
                overflow_pending = 1;
            end
            next_number = number + 1;
            frame = expected.frames[number];

            if (packet.beats[0] !== frame.beats[0])
                mismatch($sformatf("frame %0d header %h, expected %h", number, packet.beats[0], frame.beats[0]));
            if (expected.ready_high) begin
                foreach (packet.cycles[i]) begin
                    if (packet.cycles[i] != frame.start + HEADER_DELAY + i) begin
                        mismatch($sformatf("frame %0d beat %0d presented at edge %0d, expected %0d",
                                           number, i, packet.cycles[i], frame.start + HEADER_DELAY + i));
                        break;
                    end
                end
            end
            if (expected.ready_high) begin
                header_numbers.push_back(number);
                header_cycles.push_back(int'(packet.cycles[0]));
            end

            if (!packet.complete) begin
                // cut by a reset
                for (int i = 1; i < packet.beats.size() && i < FRAME_BEATS - 1; i++) begin
                    if (packet.beats[i] !== frame.beats[i]) begin
                        mismatch($sformatf("frame %0d data beat %0d %h, expected %h", number, i - 1, packet.beats[i], frame.beats[i]));
                        break;
                    end
                end
                if (packet.beats.size() >= FRAME_BEATS) mismatch($sformatf("frame %0d has no out_last", number));
                if (!seen.ended_by_reset) mismatch($sformatf("frame %0d ended without out_last", number));
                return;
            end

            data_beats = packet.beats.size() - 2;
            trailer = packet.beats[packet.beats.size() - 1];
            early = trailer[TRAILER_EARLY];
            if (trailer[127:120] != TYPE_TRAILER)
                mismatch($sformatf("frame %0d last beat type %h is not a trailer", number, trailer[127:120]));
            if (early) begin
                if (!seen.loss_allowed) mismatch($sformatf("frame %0d closed early without back-pressure", number));
                if (data_beats >= SLOTS) mismatch($sformatf("frame %0d marked closed early with all data beats", number));
            end else if (data_beats != SLOTS) begin
                mismatch($sformatf("frame %0d has %0d data beats and is not marked closed early", number, data_beats));
            end
            for (int i = 1; i <= data_beats && i < FRAME_BEATS - 1; i++) begin
                if (packet.beats[i] !== frame.beats[i]) begin
                    mismatch($sformatf("frame %0d data beat %0d is %h, expected %h", number, i - 1, packet.beats[i], frame.beats[i]));
                    for (int l = 0; l < LANES; l++) begin
                        if (packet.beats[i][32 * l +: 32] !== frame.beats[i][32 * l +: 32])
                            mismatch($sformatf("  lane %0d slot %0d result %h, expected %h", l, i - 1,
                                               packet.beats[i][32 * l +: 32], frame.beats[i][32 * l +: 32]));
                    end
                    break;
                end
            end

            // trailer fields
            written.delete();
            for (int i = 0; i < packet.beats.size() - 1; i++) written.push_back(packet.beats[i]);
            if (trailer[31:0] !== crc32_packet(written))
                mismatch($sformatf("frame %0d CRC %h, expected %h", number, trailer[31:0], crc32_packet(written)));
            if ((trailer & TRAILER_NUMBER_MASK) !== (frame.beats[FRAME_BEATS - 1] & TRAILER_NUMBER_MASK))
                mismatch($sformatf("frame %0d trailer frame number bits %h", number, trailer[111:96]));
            if ((trailer & zero_mask) !== 128'h0)
                mismatch($sformatf("frame %0d trailer has unused bits set: %h", number, trailer & zero_mask));

            // lane chains
            lane_seen = trailer[TRAILER_LANE_FLAGS +: 16];
            if (!early) begin
                lane_expected = lane_definite | frame.lane_flags;
                lane_limit = lane_expected | lane_maybe | frame.lane_tail;
                lane_definite = frame.lane_tail & ~lane_seen;
                lane_maybe = frame.lane_tail & lane_seen;
            end else if (data_beats < 440) begin
                lane_expected = lane_definite;
                lane_limit = lane_definite | lane_maybe;
                lane_definite = frame.lane_flags;
                lane_maybe = frame.lane_tail;
            end else begin
                lane_expected = lane_definite;
                lane_limit = lane_definite | lane_maybe | frame.lane_flags | frame.lane_tail;
                lane_definite = frame.lane_flags & ~lane_seen;
                lane_maybe = (frame.lane_flags & lane_seen) | frame.lane_tail;
            end
            if ((lane_expected & ~lane_seen) != 0 || (lane_seen & ~lane_limit) != 0)
                mismatch($sformatf("frame %0d trailer lane flags %h, expected %h (up to %h)",
                                   number, lane_seen, lane_expected, lane_limit));

            // top flags
            if (trailer[TRAILER_TOP_FLAGS + FLAG_OVERFLOW] !== (early || overflow_pending))
                mismatch($sformatf("frame %0d trailer overflow flag %b, expected %b",
                                   number, trailer[TRAILER_TOP_FLAGS + FLAG_OVERFLOW], early || overflow_pending));
            overflow_pending = 0;
            if (trailer[TRAILER_TOP_FLAGS + 3] !== 1'b0) mismatch($sformatf("frame %0d top spare flag set", number));
            write_cycle = early ? frame.start + HEADER_DELAY + 1 + data_beats : frame.start + TRAILER_DELAY;
            for (int j = FLAG_ALIGN; j <= FLAG_PACKET; j++) begin
                definite = 0;
                maybe = 0;
                foreach (expected.top_events[e]) begin
                    if (expected.top_events[e].flag != j) continue;
                    if (event_state[e] == 3) definite = 1;
                    if (event_state[e] == 1) maybe = 1;
                    if (event_state[e] == 0 && expected.top_events[e].cycle <= write_cycle - TOP_FLAG_SETTLE) definite = 1;
                    if (event_state[e] == 0 && expected.top_events[e].cycle > write_cycle - TOP_FLAG_SETTLE &&
                        expected.top_events[e].cycle <= write_cycle) maybe = 1;
                end
                seen_flag = trailer[TRAILER_TOP_FLAGS + j];
                if (definite && !seen_flag)
                    mismatch($sformatf("frame %0d trailer top flag %0d is 0, expected 1", number, j));
                if (!definite && !maybe && seen_flag)
                    mismatch($sformatf("frame %0d trailer top flag %0d is 1, expected 0", number, j));
                foreach (expected.top_events[e]) begin
                    if (expected.top_events[e].flag != j) continue;
                    if (event_state[e] == 3 || event_state[e] == 1) event_state[e] = 2;
                    else if (event_state[e] == 0 && expected.top_events[e].cycle <= write_cycle - TOP_FLAG_SETTLE) event_state[e] = 2;
                    else if (event_state[e] == 0 && expected.top_events[e].cycle <= write_cycle) event_state[e] = seen_flag ? 1 : 3;
                end
            end

            // latency from the pin slot of each lane's pixel
            if (expected.ready_high) begin
                for (int i = 1; i <= data_beats; i++) begin
                    for (int l = 0; l < LANES; l++) begin
                        latency = int'(packet.cycles[i] - (frame.start + 2 - frame.delay[l] + (i - 1)));
                        if (latency > worst_latency) worst_latency = latency;
                    end
                end
            end
        end

        // frames never seen
        for (int d = next_number; d < expected.frames.size(); d++) begin
            frame = expected.frames[d];
            if (seen.loss_allowed) continue;
            if (seen.ended_by_reset && frame.start + HEADER_DELAY > seen.end_cycle) continue;
            if (seen.ended_by_reset && !expected.ready_high) continue;
            mismatch($sformatf("frame %0d (sof at %0d) never appeared", d, frame.start));
        end
    endfunction

    function automatic void check_readbacks(epoch_result expected, observed_epoch seen, observed_packet packets[$]);
        expected_readback wanted[$];
        foreach (expected.readbacks[r]) if (!expected.readbacks[r].cancelled) wanted.push_back(expected.readbacks[r]);
        foreach (packets[i]) begin
            if (i >= wanted.size()) begin
                mismatch($sformatf("unexpected readback packet %h", packets[i].beats[0]));
                continue;
            end
            if (packets[i].beats.size() != 2 || !packets[i].complete) begin
                if (!(seen.ended_by_reset && !packets[i].complete))
                    mismatch($sformatf("readback packet of %0d beats", packets[i].beats.size()));
                continue;
            end
            if (packets[i].beats[0] !== wanted[i].header)
                mismatch($sformatf("readback header %h, expected %h (request at %0d)", packets[i].beats[0], wanted[i].header, wanted[i].request));
            if (packets[i].beats[1] !== wanted[i].body)
                mismatch($sformatf("readback data %h, expected %h (request at %0d)", packets[i].beats[1], wanted[i].body, wanted[i].request));
            if (packets[i].cycles[0] <= wanted[i].request)
                mismatch($sformatf("readback packet at %0d before its request at %0d", packets[i].cycles[0], wanted[i].request));
            if (expected.ready_high && packets[i].cycles[1] != packets[i].cycles[0] + 1)
                mismatch("readback packet beats not on consecutive cycles");
        end
        for (int i = packets.size(); i < wanted.size(); i++) begin
            if (seen.ended_by_reset && wanted[i].last_issue + 1200 > seen.end_cycle) continue;
            mismatch($sformatf("readback for the request at %0d never appeared", wanted[i].request));
        end
    endfunction

    function automatic void check_statuses(epoch_result expected, observed_epoch seen, observed_packet packets[$],
                                           observed_packet frames[$]);
        bit [127:0] header;
        bit [127:0] body;
        int dropped;
        int closed;
        int number;
        int last_number;
        bit fate_known;
        header = '0;
        header[127:120] = TYPE_STATUS;
        foreach (packets[i]) begin
            if (i >= expected.statuses.size()) begin
                mismatch("unexpected status packet");
                continue;
            end
            if (packets[i].beats.size() != 2 || !packets[i].complete) begin
                if (!(seen.ended_by_reset && !packets[i].complete)) mismatch("status packet is not two beats");
                continue;
            end
            body = packets[i].beats[1];
            if (packets[i].beats[0] !== header) mismatch($sformatf("status header %h", packets[i].beats[0]));
            if (body[15:0] != 16'(expected.statuses[i].accepted))
                mismatch($sformatf("status accepted frames %0d, expected %0d", body[15:0], expected.statuses[i].accepted));
            if (body[63:48] != 16'(expected.statuses[i].completed) && body[63:48] != 16'(expected.statuses[i].completed - 1))
                mismatch($sformatf("status completed packets %0d, expected %0d or %0d", body[63:48],
                                   expected.statuses[i].completed - 1, expected.statuses[i].completed));
            if (body[79:64] != 16'(expected.statuses[i].errors))
                mismatch($sformatf("status packet errors %0d, expected %0d", body[79:64], expected.statuses[i].errors));
            if (body[127:80] !== '0) mismatch("status body has unused bits set");

            // frame fates from the observed stream, when they are settled at the request
            dropped = 0;
            closed = 0;
            fate_known = 1;
            last_number = -1;
            foreach (frames[f]) begin
                number = int'(frames[f].beats[0][111:96]);
                if (number >= expected.frames.size()) continue;
                if (expected.frames[number].start + TRAILER_DELAY + 20 >= expected.statuses[i].request) continue;
                dropped += number - last_number - 1;
                last_number = number;
                if (frames[f].complete && frames[f].beats[frames[f].beats.size() - 1][TRAILER_EARLY]) closed++;
            end
            foreach (expected.frames[f]) begin
                if (expected.frames[f].start + HEADER_DELAY - 10 <= expected.statuses[i].request &&
                    expected.frames[f].start + TRAILER_DELAY + 20 >= expected.statuses[i].request && seen.loss_allowed)
                    fate_known = 0;
            end
            if (fate_known) begin
                if (body[31:16] != 16'(dropped)) mismatch($sformatf("status frames dropped %0d, expected %0d", body[31:16], dropped));
                if (body[47:32] != 16'(closed)) mismatch($sformatf("status frames closed early %0d, expected %0d", body[47:32], closed));
            end
            if (expected.ready_high && packets[i].cycles[1] != packets[i].cycles[0] + 1)
                mismatch("status packet beats not on consecutive cycles");
        end
        for (int i = packets.size(); i < expected.statuses.size(); i++) begin
            if (seen.ended_by_reset && expected.statuses[i].request + 1200 > seen.end_cycle) continue;
            mismatch($sformatf("status packet for the request at %0d never appeared", expected.statuses[i].request));
        end
    endfunction

    function automatic void check_epoch(epoch_result expected, observed_epoch seen);
        observed_packet frames[$];
        observed_packet readbacks[$];
        observed_packet statuses[$];
        bit [7:0] kind;
        foreach (seen.packets[i]) begin
            kind = seen.packets[i].beats[0][127:120];
            if (kind == TYPE_FRAME) frames.push_back(seen.packets[i]);
            else if (kind == TYPE_READBACK) readbacks.push_back(seen.packets[i]);
            else if (kind == TYPE_STATUS) statuses.push_back(seen.packets[i]);
            else mismatch($sformatf("packet starts with type %h at edge %0d", kind, seen.packets[i].cycles[0]));
        end
        check_frames(expected, seen, frames);
        check_readbacks(expected, seen, readbacks);
        check_statuses(expected, seen, statuses, frames);
    endfunction

    function automatic void print_expected();
        epoch_result r;
        foreach (model.epochs[e]) begin
            r = model.epochs[e];
            $display("epoch %0d from %0d to %0d, ready %0d", e, r.first_cycle, r.end_cycle, r.ready_high);
            foreach (r.frames[f])
                $display("  frame %0d sof %0d dark %0d delays %0d %0d %0d %0d lane flags %h tail %h", f, r.frames[f].start,
                         r.frames[f].dark, r.frames[f].delay[0], r.frames[f].delay[1], r.frames[f].delay[2],
                         r.frames[f].delay[3], r.frames[f].lane_flags, r.frames[f].lane_tail);
            foreach (r.rejected[i]) $display("  rejected start %0d", r.rejected[i]);
            foreach (r.top_events[i]) $display("  top flag %0d event at %0d", r.top_events[i].flag, r.top_events[i].cycle);
            foreach (r.readbacks[i])
                $display("  read at %0d lane %0d address %h count %0d cancelled %0d body %h", r.readbacks[i].request,
                         r.readbacks[i].lane, r.readbacks[i].address, r.readbacks[i].count, r.readbacks[i].cancelled,
                         r.readbacks[i].body);
            foreach (r.statuses[i])
                $display("  status at %0d accepted %0d completed %0d errors %0d", r.statuses[i].request,
                         r.statuses[i].accepted, r.statuses[i].completed, r.statuses[i].errors);
        end
    endfunction

    function automatic void summarize();
        int counts[8];
        int beats;
        bit [7:0] kind;
        foreach (counts[i]) counts[i] = 0;
        beats = 0;
        foreach (observed[e]) begin
            foreach (observed[e].packets[i]) begin
                kind = observed[e].packets[i].beats[0][127:120];
                beats += observed[e].packets[i].beats.size();
                if (kind < 8) counts[kind]++;
                if (kind == TYPE_FRAME && observed[e].packets[i].complete &&
                    observed[e].packets[i].beats[observed[e].packets[i].beats.size() - 1][TRAILER_EARLY])
                    counts[0]++;
            end
        end
        $display("observed %0d beats: %0d frame packets (%0d closed early), %0d readback, %0d status, %0d resets",
                 beats, counts[TYPE_FRAME], counts[0], counts[TYPE_READBACK], counts[TYPE_STATUS], observed.size() - 1);
    endfunction

    task automatic finish_run();
        close_epoch(edge_count - 1, 0);
        if ($test$plusargs("verbose")) print_expected();
        foreach (model.problems[i]) begin
            mismatch($sformatf("stimulus: %s", model.problems[i]));
        end
        if (model.epochs.size() != observed.size()) mismatch("epoch count differs between model and monitor");
        summarize();
        foreach (observed[e]) begin
            checking_epoch = e;
            if (e < model.epochs.size()) check_epoch(model.epochs[e], observed[e]);
        end
        checking_epoch = -1;
    endtask

    // runs, selected by +test=NAME

    function automatic int gap_slot(int start, int gap_cycle);
        return start + SLOTS - 1 + gap_cycle;
    endfunction

    function automatic bit [15:0] offset_value(int offset, bit mask);
        return with_parity({mask, 14'(offset)});
    endfunction

    // sustained fastest frame rate on dark frames with mixed gains
    task automatic test_workload();
        int starts[$];
        plan_new();
        cursor = 4;
        cursor = put_load_all(cursor, 0, 9);
        cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
        cursor = put_register_all(cursor, REG_TRACK, 16'h0041);
        cursor += 20;
        put_frames(16, 8, starts);
        void'(put_read(gap_slot(starts[9], 1), 0, 14'h3E00, 4));
        void'(put_status(gap_slot(starts[12], 1)));
        play();
        drain(1200);
    endtask

    // every kind of address, written and read back, and the status packet
    task automatic test_config();
        bit [15:0] data[$];
        int counts[8] = '{4, 1, 2, 3, 5, 6, 7, 8};
        int turn;
        generate_codes = 0;
        plan_new();
        cursor = 4;

        // reset values and an empty status
        for (int l = 0; l < LANES; l++) cursor = put_read(cursor, l, 14'h3E00, 8) + 45;
        cursor = put_status(cursor) + 45;

        // memory fields at both ends of the pixel range
        for (int l = 0; l < LANES; l++) begin
            for (int f = 0; f < 10; f++) begin
                if (f < 2) begin
                    for (int p = 0; p < 8; p++) constant_table[l][f][504 + p] = 16'(random_word());
                end
                for (int half = 0; half < 2; half++) begin
                    data.delete();
                    for (int p = 0; p < 8; p++) begin
                        if (f < 2) data.push_back(constant_table[l][f][half * 504 + p]);
                        else data.push_back(16'(random_word()));
                    end
                    cursor = put_write(cursor, l, f * SLOTS + half * 504, data);
                end
            end
        end

        // registers, with bits that do not exist
        for (int l = 0; l < LANES; l++) begin
            cursor = put_register(cursor, l, REG_RECIP, 16'h1234 + 16'(l));
            cursor = put_register(cursor, l, REG_CLIP_K, 16'hABCD);
            cursor = put_register(cursor, l, REG_CLIP_MIN, 16'hFFFF - 16'(l));
            cursor = put_register(cursor, l, REG_TRACK, 16'hFFFF);
            cursor = put_register(cursor, l, 4, 16'h5555);
            cursor = put_register(cursor, l, 511, 16'h7777);
            data.delete();
            data.push_back(16'hAAAA);
            data.push_back(16'h5555);
            cursor = put_write(cursor, l, 14'h1400, data);
            cursor = put_write(cursor, l, 14'h3C05, data);
        end
        cursor += 10;

        // readbacks of every region, with every count
        turn = 0;
        for (int l = 0; l < LANES; l++) begin
            for (int f = 0; f < 10; f++) begin
                cursor = put_read(cursor, l, f * SLOTS, counts[turn % 8]) + 45;
                turn++;
                cursor = put_read(cursor, l, f * SLOTS + 504, 8) + 45;
            end
            cursor = put_read(cursor, l, 14'h3E00, 8) + 45;
            cursor = put_read(cursor, l, 14'h1400, 8) + 45;
            cursor = put_read(cursor, l, 14'h3C04, 3) + 45;
            cursor = put_read(cursor, l, 14'h3E04, 4) + 45;
        end

        // address wrap at 14 bits, in a write and in a read
        data.delete();
        data.push_back(16'h1111);
        data.push_back(constant_table[2][0][0] ^ 16'h8001);
        data.push_back(constant_table[2][0][1] ^ 16'h8003);
        cursor = put_write(cursor, 2, 14'h3FFF, data);
        cursor = put_read(cursor, 2, 14'h3FFC, 8) + 45;
        cursor = put_status(cursor) + 45;

        // one frame, then a packet error, then status
        cursor = put_load_all(cursor, 0, 1);
        cursor = put_register_all(cursor, REG_TRACK, 16'h0040);
        cursor += 10;
        cursor = put_plain_frame(cursor) + 60;
        cursor = put_config(cursor, 16'hC000) + 45;
        cursor = put_status(cursor) + 45;
        play();
        drain(1200);
    endtask

    // pedestal tracking, a step of 100 ADU, and a pixel with zero variance
    task automatic test_dark();
        int starts[$];
        bit [15:0] step_word;
        fixed_pedestal = 1000;
        noise_width = 8;
        photon_percent = 0;
        generate_codes = 0;
        for (int l = 0; l < LANES; l++) begin
            for (int p = 0; p < SLOTS; p++) begin
                mean_table[l][p] = 32'(1000) << 10;
                variance_table[l][p] = p == 7 ? 32'h0 : 32'(25 * 256);
            end
        end
        plan_new();
        cursor = 4;
        for (int l = 0; l < LANES; l++) begin
            cursor = put_load(cursor, l, 0, 1);
            cursor = put_load(cursor, l, 6, 9);
        end
        cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
        cursor = put_register_all(cursor, REG_TRACK, 16'h0021);
        cursor = put_register_all(cursor, REG_CLIP_K, 16'h0040);
        cursor = put_register_all(cursor, REG_CLIP_MIN, 16'h0010);
        cursor += 20;
        put_frames(4, 8, starts);
        pedestal_step = 100;
        put_frames(10, 8, starts);
        foreach (starts[i]) begin
            step_word = 16'(i < 4 ? 1003 : 1102);
            for (int l = 0; l < LANES; l++) put_word(starts[i] + 7, l, step_word, 0);
        end

        // a bright frame out of tracking after the gap
        cursor += 32;
        cursor = put_register_all(cursor, REG_TRACK, 16'h0020);
        cursor += 20;
        put_frames(1, 60, starts);
        for (int l = 0; l < LANES; l++) begin
            for (int f = 6; f < 10; f++) cursor = put_read(cursor, l, f * SLOTS, 8) + 45;
        end
        play();
        drain(1200);
    endtask

    // the dark run is only meaningful if tracking followed the step and clipped the flat pixel
    function automatic void check_dark_intent();
        int mean_adu;
        for (int l = 0; l < LANES; l++) begin
            for (int p = 0; p < 7; p++) begin
                mean_adu = int'(model.mean_memory[l][p][23:10]);
                if (mean_adu < 1085 || mean_adu > 1115)
                    mismatch($sformatf("stimulus: lane %0d pixel %0d mean %0d ADU did not follow the step", l, p, mean_adu));
            end
            if (model.epochs.size() > 0 && model.epochs[0].frames.size() > 0 && !model.epochs[0].frames[0].result[l][7][4])
                mismatch($sformatf("stimulus: lane %0d zero-variance pixel was not clipped", l));
        end
    endfunction

    // gain codes, the mask bit, count saturation, negative and zero C, and the chain shift point
    task automatic test_gain();
        int starts[$];
        int sweep[4][4] = '{'{478, 479, 480, 481}, '{482, 484, 486, 488}, '{490, 494, 498, 502}, '{506, 509, 510, 511}};
        for (int p = 0; p < 16; p++) begin
            constant_table[3][0][p] = offset_value(p < 8 ? 0 : 16383, p == 3);
            constant_table[3][1][p] = with_parity(15'h7FFF);
            constant_table[0][0][16 + p] = offset_value(500, 0);
            constant_table[0][1][16 + p] = with_parity(15'd16384);
        end
        constant_table[1][2][40] = offset_value(300, 1);
        constant_table[2][4][41] = offset_value(100, 1);
        photon_adu = 400;
        photon_percent = 20;
        plan_new();
        cursor = 4;
        cursor = put_load_all(cursor, 0, 5);
        cursor = put_register(cursor, 0, REG_RECIP, 16'd6554);
        cursor = put_register(cursor, 1, REG_RECIP, 16'hFFFF);
        cursor = put_register(cursor, 2, REG_RECIP, 16'h0001);
        cursor = put_register(cursor, 3, REG_RECIP, 16'hFFFF);
        cursor += 20;
        put_frames(8, 8, starts);
        foreach (starts[i]) begin
            for (int p = 0; p < 16; p++) begin
                put_word(starts[i] + p, 3, p < 8 ? 16'h3FFF : 16'h0000, p == 0);
                put_word(starts[i] + 16 + p, 0, 16'd500, 0);
            end
            put_word(starts[i] + 40, 1, {2'd1, 14'd700}, 0);
            put_word(starts[i] + 41, 2, {2'd2, 14'd900}, 0);
            put_word(starts[i] + 42, 2, {2'd3, 14'd900}, 0);
            if (i % 2 == 0) begin
                for (int l = 0; l < LANES; l++) clear_word(starts[i] + sweep[i / 2][l], l);
            end
        end
        play();
        drain(1200);
    endtask

    // the two pixels whose parity the errors run breaks
    function automatic void put_parity_pixels(int start, int skew[LANES]);
        put_word(start + skew[2] + 100, 2, {2'd1, 14'(pedestal(2, 1, 100))}, 0);
        put_word(start + skew[1] + 200, 1, {2'd0, 14'(pedestal(1, 0, 200))}, 0);
    endfunction

    // parity, frame length, alignment and configuration packet errors
    task automatic test_errors();
        int skew[LANES];
        int skews[12][LANES];
        int starts[12];
        int early;
        bit [15:0] data[$];
        bit [15:0] words[$];
        generate_codes = 2;
        foreach (skews[i, l]) skews[i][l] = 0;
        constant_table[2][3][100] = constant_table[2][3][100] ^ 16'h0001;
        constant_table[1][0][200] = constant_table[1][0][200] ^ 16'h0008;
        plan_new();
        cursor = 4;
        cursor = put_load_all(cursor, 0, 3);
        cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
        cursor += 20;

        // parity from the loaded fields, then an operation 3 header
        starts[0] = cursor;
        cursor = put_plain_frame(cursor) + 100;
        void'(put_config(gap_slot(starts[0], 3), 16'hC000));

        // gap inside a frame, then an address word with bits 15:14 set
        starts[1] = cursor;
        cursor = put_plain_frame(cursor) + 100;
        for (int p = 300; p < 304; p++) clear_word(starts[1] + p, 1);
        words.delete();
        words.push_back(write_header(0, 1));
        words.push_back(16'hC000);
        void'(put_packet(gap_slot(starts[1], 3), words));

        // words 0 to 299, then a new sof; a read with c above 7 after it
        starts[2] = cursor;
        void'(put_plain_frame(cursor));
        early = cursor + 300;
        cursor = put_plain_frame(early) + 8;

        // corrected parity fields, then words outside a frame
        starts[3] = cursor;
        cursor = put_plain_frame(cursor) + 100;
        constant_table[2][3][100] = constant_table[2][3][100] ^ 16'h0001;
        constant_table[1][0][200] = constant_table[1][0][200] ^ 16'h0008;
        data.delete();
        data.push_back(constant_table[2][3][100]);
        void'(put_write(gap_slot(starts[3], 20), 2, 3 * SLOTS + 100, data));
        data.delete();
        data.push_back(constant_table[1][0][200]);
        void'(put_write(gap_slot(starts[3], 30), 1, 200, data));
        put_word(gap_slot(starts[3], 3), 3, 16'h0123, 0);
        put_word(gap_slot(starts[3], 50), 0, 16'h0456, 0);
        void'(put_config(gap_slot(starts[3], 70), read_header(0, 9)));

        // a write packet still open at the next frame start
        starts[4] = cursor;
        words.delete();
        words.push_back(write_header(1, 4));
        words.push_back(14'h3E00);
        words.push_back(16'h2000);
        words.push_back(16'h0050);
        void'(put_packet(starts[4] - 4, words));
        cursor = put_plain_frame(cursor) + 100;

        // absorbed skew, and a full queue inside the frame
        starts[5] = cursor;
        skew = '{0, -2, 2, -1};
        skews[5] = skew;
        cursor = put_frame(cursor, skew) + 100;
        data.delete();
        for (int p = 0; p < 12; p++) begin
            constant_table[3][2][p] = offset_value(150 + p, 0);
            data.push_back(constant_table[3][2][p]);
        end
        void'(put_write(starts[5] + 100, 3, 2 * SLOTS, data));

        // absorbed skew, then two read packets back to back
        starts[6] = cursor;
        skew = '{0, 1, -2, 2};
        skews[6] = skew;
        cursor = put_frame(cursor, skew) + 100;
        void'(put_read(gap_slot(starts[6], 3), 0, 14'h3E00, 2));
        void'(put_read(gap_slot(starts[6], 5), 1, 14'h3E00, 2));

        // skew of 3 cycles in each direction
        starts[7] = cursor;
        skew = '{0, 3, 0, 0};
        skews[7] = skew;
        cursor = put_frame(cursor, skew) + 100;
        starts[8] = cursor;
        skew = '{0, 0, -3, 0};
        skews[8] = skew;
        cursor = put_frame(cursor, skew) + 100;
        starts[9] = cursor;
        cursor = put_plain_frame(cursor) + 100;
        starts[10] = cursor;
        cursor = put_plain_frame(cursor) + 60;
        void'(put_read(cursor, 3, 2 * SLOTS, 8));
        void'(put_read(cursor + 60, 3, 2 * SLOTS + 8, 4));
        cursor = put_status(cursor + 120) + 10;

        for (int i = 0; i <= 10; i++) put_parity_pixels(starts[i], skews[i]);
        play();
        drain(1200);
    endtask

    // random out_ready with every beat checked once and in order
    task automatic test_ready();
        int starts[$];
        int position;
        int length;
        generate_codes = 0;
        plan_new();
        cursor = 4;
        cursor = put_load_all(cursor, 0, 1);
        cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
        cursor += 20;
        put_frames(10, 600, starts);
        void'(put_read(gap_slot(starts[2], 5), 1, 14'h3E00, 4));
        void'(put_read(gap_slot(starts[7], 5), 2, 0, 8));
        void'(put_status(gap_slot(starts[9], 200)));
        position = starts[0];
        while (position < cursor) begin
            length = random_between(1, 40);
            put_ready(position, length, random_below(100) < 70);
            position += length;
        end
        play();
        drain(1500);
    endtask

    // FIFO overflow mid-frame, a frame dropped whole, and a readback waiting on a full FIFO
    task automatic test_overflow();
        int starts[$];
        generate_codes = 0;
        loss_allowed = 1;
        plan_new();
        cursor = 4;
        cursor = put_load_all(cursor, 0, 1);
        cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
        cursor += 20;
        put_frames(5, 8, starts);
        put_ready(starts[0] + 100, 1000, 0);
        void'(put_read(gap_slot(starts[1], 2), 0, 14'h3E00, 4));
        cursor += 700;
        cursor = put_status(cursor) + 10;
        play();
        drain(1500);
    endtask

    // settings rewritten at gap cycles 1 and 8 between minimum-spaced frames
    task automatic test_settings();
        int starts[$];
        bit [15:0] data[$];
        photon_percent = 15;
        plan_new();
        cursor = 4;
        for (int l = 0; l < LANES; l++) begin
            cursor = put_load(cursor, l, 0, 5);
            cursor = put_load(cursor, l, 6, 9);
        end
        cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
        cursor = put_register_all(cursor, REG_TRACK, 16'h0021);
        cursor += 20;
        put_frames(7, 8, starts);
        void'(put_register(gap_slot(starts[0], 1), 0, REG_RECIP, 16'd3000));
        void'(put_register(gap_slot(starts[0], 6), 0, REG_CLIP_K, 16'h0008));
        void'(put_register(gap_slot(starts[1], 1), 1, REG_RECIP, 16'd12000));
        void'(put_register(gap_slot(starts[1], 4), 2, REG_CLIP_MIN, 16'h0100));
        data.push_back(16'd2000);
        data.push_back(16'h0010);
        void'(put_write(gap_slot(starts[2], 5), 3, 14'h3E00, data));
        void'(put_register(gap_slot(starts[3], 1), 0, REG_RECIP, 16'd9000));
        void'(put_read(gap_slot(starts[3], 4), 3, 14'h3E00, 2));
        void'(put_register(gap_slot(starts[4], 6), 1, REG_CLIP_K, 16'h0020));
        cursor += 40;
        for (int l = 0; l < LANES; l++) cursor = put_read(cursor, l, 14'h3E00, 4) + 45;
        play();
        drain(1200);
    endtask

    // configuration against tracking write-back and the next fetch, readback in minimum gaps
    task automatic test_gaps();
        int starts[$];
        bit [15:0] data[$];
        plan_new();
        cursor = 4;
        for (int l = 0; l < LANES; l++) begin
            cursor = put_load(cursor, l, 0, 5);
            cursor = put_load(cursor, l, 6, 9);
        end
        cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
        cursor = put_register_all(cursor, REG_TRACK, 16'h0041);
        cursor += 20;

        // minimum gap after a dark frame: tracking accesses are dropped
        put_frames(1, 8, starts);
        data.push_back(16'h1234);
        void'(put_write(gap_slot(starts[0], 1), 0, 6 * SLOTS + 5, data));
        void'(put_read(gap_slot(starts[0], 4), 1, 8 * SLOTS, 4));

        // a gap of 40 after a dark frame: they wait and are applied
        put_frames(1, 40, starts);
        data.delete();
        data.push_back(16'h0003);
        void'(put_write(gap_slot(starts[1], 1), 0, 7 * SLOTS + 5, data));
        void'(put_read(gap_slot(starts[1], 4), 0, 7 * SLOTS + 4, 4));

        // constant write ending on the last idle cycle before sof
        put_frames(1, 8, starts);
        data.delete();
        data.push_back(offset_value(pedestal(1, 0, 9) + 60, 0));
        data.push_back(offset_value(pedestal(1, 0, 10) + 60, 0));
        data.push_back(offset_value(pedestal(1, 0, 11) + 60, 0));
        void'(put_write(gap_slot(starts[2], 4), 1, 9, data));

        // readbacks and status in minimum gaps
        put_frames(4, 8, starts);
        void'(put_read(gap_slot(starts[3], 1), 2, 14'h3E00, 4));
        void'(put_read(gap_slot(starts[4], 1), 3, 1 * SLOTS, 4));
        void'(put_status(gap_slot(starts[5], 1)));
        void'(put_read(gap_slot(starts[6], 2), 0, 14'h3E00, 1));
        cursor += 92;
        cursor = put_read(cursor, 1, 8, 4) + 45;
        cursor = put_read(cursor, 0, 6 * SLOTS + 4, 4) + 45;
        cursor = put_read(cursor, 0, 7 * SLOTS + 4, 4) + 45;
        play();
        drain(1200);
    endtask

    // reset alone, mid-frame, mid-packet, mid-back-pressure, with the clock stopped
    task automatic test_reset();
        bit [15:0] words[$];
        int start;
        int at;
        generate_codes = 0;
        plan_new();
        cursor = 4;
        cursor = put_load_all(cursor, 0, 1);
        cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
        cursor += 20;
        cursor = put_plain_frame(cursor) + 40;

        // minimum length while idle, then a frame in the first pin slot taken
        put_reset(cursor, 2, 0);
        cursor = put_plain_frame(cursor + 2) + 30;
        cursor = put_read(cursor, 0, 14'h3E00, 4) + 45;
        cursor = put_register_all(cursor, REG_RECIP, 16'd5000) + 10;

        // mid-frame
        start = cursor;
        void'(put_plain_frame(start));
        put_reset(start + 200, 3, 0);
        cursor = put_plain_frame(start + 202) + 40;
        cursor = put_register(cursor, 0, REG_RECIP, 16'd7000) + 20;

        // mid-packet: four of eight words sent, then a reset
        words.push_back(write_header(0, 8));
        words.push_back(14'h0000);
        for (int p = 0; p < 4; p++) words.push_back(offset_value(pedestal(0, 0, p) + 5, 0));
        cursor = put_packet(cursor, words) + 30;
        put_reset(cursor, 2, 0);
        cursor = put_read(cursor + 2, 0, 14'h0000, 8) + 45;
        cursor = put_plain_frame(cursor) + 40;

        // mid-back-pressure
        start = cursor;
        void'(put_plain_frame(start));
        put_ready(start + 100, 200, 0);
        put_reset(start + 300, 2, 0);
        cursor = put_plain_frame(start + 302) + 40;

        // clock stopped in reset, with out_valid high before it
        start = cursor;
        void'(put_plain_frame(start));
        put_ready(start + 60, 90, 0);
        put_reset(start + 150, 2, 1);
        cursor = put_plain_frame(start + 152) + 40;

        // random pins during reset and in the two slots before the first one taken
        at = cursor;
        put_reset(at, 2, 2);
        for (int i = 0; i < 2; i++) begin
            plan_touch(at + i);
            plan_valid[at + i] = 4'hF;
            plan_sof[at + i] = 4'hF;
            plan_data[at + i][63:32] = random_word();
            plan_data[at + i][31:0] = random_word();
            plan_cfg[at + i] = i == 1;
        end
        cursor = put_plain_frame(at + 2) + 8;
        cursor = put_plain_frame(cursor) + 8;
        play();
        drain(1200);
    endtask

    // random mix; even seeds add random back-pressure
    task automatic test_random();
        int starts[$];
        int gaps[6] = '{8, 9, 12, 20, 40, 100};
        int skew[LANES];
        int gap;
        int start;
        int last_read;
        bit lossy;
        bit dark;
        int position;
        int length;
        int lane;
        int index;
        int address;
        int count;
        bit [15:0] value;
        lossy = seed % 2 == 0;
        loss_allowed = lossy;
        plan_new();
        cursor = 4;
        cursor = put_load_all(cursor, 0, 9);
        for (int l = 0; l < LANES; l++) cursor = put_register(cursor, l, REG_RECIP, 16'(random_between(1000, 20000)));
        cursor += 20;
        last_read = -100000;
        dark = 0;
        for (int i = 0; i < 14; i++) begin
            skew = '{0, 0, 0, 0};
            if (random_below(100) < 30) for (int l = 1; l < LANES; l++) skew[l] = random_between(-2, 2);
            start = cursor;
            starts.push_back(start);
            void'(put_frame(start, skew));
            if (random_below(100) < 25) begin
                for (int m = random_between(1, 5); m > 0; m--) begin
                    lane = random_below(LANES);
                    clear_word(start + skew[lane] + random_between(1, SLOTS - 1), lane);
                end
            end
            gap = gaps[random_below(6)];
            cursor = start + SLOTS + gap;
            if (gap >= 40 && random_below(100) < 40) begin
                dark = !dark;
                void'(put_register_all(gap_slot(start, 6), REG_TRACK, dark ? 16'h0031 : 16'h0040));
            end else if (gap >= 12) begin
                lane = random_below(LANES);
                index = random_between(0, 2);
                value = 16'(random_word());
                void'(put_register(gap_slot(start, 3), lane, index, value));
            end
            if (gap >= 20 && !lossy && start - last_read > 1200) begin
                lane = random_below(LANES);
                address = random_below(2) == 0 ? 14'h3E00 : random_below(6 * SLOTS - 8);
                count = random_between(1, 8);
                void'(put_read(gap_slot(start, gap - 12), lane, address, count));
                last_read = start;
            end
        end
        cursor += 100;
        cursor = put_status(cursor) + 10;
        if (lossy) begin
            position = starts[0];
            while (position < cursor) begin
                length = random_below(100) < 3 ? 700 : random_between(1, 60);
                put_ready(position, length, random_below(100) < 85);
                position += length;
            end
        end
        play();
        drain(1500);
    endtask

    task automatic run_test();
        case (test_name)
            "workload": test_workload();
            "config": test_config();
            "dark": test_dark();
            "gain": test_gain();
            "errors": test_errors();
            "ready": test_ready();
            "overflow": test_overflow();
            "settings": test_settings();
            "gaps": test_gaps();
            "reset": test_reset();
            "random": test_random();
            default: mismatch($sformatf("unknown test %s", test_name));
        endcase
    endtask

    task automatic report_figures();
        int steady;
        int spacing;
        if (test_name == "dark") check_dark_intent();
        if (test_name != "workload") return;
        steady = 0;
        for (int i = 1; i < header_numbers.size(); i++) begin
            if (header_numbers[i] == header_numbers[i - 1] + 1 && header_numbers[i] >= 3) begin
                spacing = header_cycles[i] - header_cycles[i - 1];
                if (spacing > steady) steady = spacing;
            end
        end
        if (steady == 0) mismatch("no steady-state frame spacing was measured");
        $display("FIGURE frame_cycles %0d", steady);
        $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random_state = mix64(64'(seed) + 64'h9E37_79B9_7F4A_7C15);
        if (random_state == 0) random_state = 1;
        model = new();
        mismatches = 0;
        checking_epoch = -1;
        loss_allowed = 0;
        worst_latency = 0;
        monitor_on = 0;
        in_reset = 0;
        epoch_open = 0;
        holding = 0;
        reset_end_edge = 0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 20'h0;
        out_ready = 1'b1;
        drive_idle();
        generator_defaults();
        make_constants();

        if (test_name == "reset") begin
            // random start state, outputs not judged before reset acts
            rst_n = 1'b1;
            repeat (30) begin
                @(negedge clk);
                drive_random();
                out_ready = random_word() % 2 == 1;
            end
            reset_now(2, 2);
        end else begin
            rst_n = 1'b0;
            in_reset = 1;
            monitor_on = 1;
            #(period_ns / 8.0);
            if (out_valid !== 1'b0) mismatch("out_valid is not low in reset");
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
            in_reset = 0;
            open_epoch(edge_count);
        end

        run_test();
        finish_run();
        report_figures();

        if (mismatches > 0) $display("BENCH FAIL %s: %0d mismatches", test_name, mismatches);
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
