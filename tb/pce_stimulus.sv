`timescale 1ns/1ps

// Pin-slot stimulus plans for the top-level testbench runs
package pce_stimulus_pkg;

    import pce_model_pkg::*;

    // An access that the bench presents at a lane's ports itself, in the lane cycle that is
    // offset cycles from the one in which a frame's slot 0 is presented
    typedef struct {
        int frame_slot;
        int offset;
        int lane;
        bit write;
        bit [13:0] address;
        bit [15:0] data;
    } lane_force_t;

    // A value forced on a lane's res_valid or res_sof in the cycle that is offset cycles from a
    // frame's pin slot, and the value forced in the cycle after, which is the scheduled one
    typedef struct {
        int frame_slot;
        int offset;
        int lane;
        bit sof;
        bit value;
        bit hold;
    } result_force_plan_t;

    class pce_stimulus;

        int seed;
        bit [63:0] random_state;
        bit loss_allowed;
        string problems[$];
        lane_force_t lane_forces[$];
        result_force_plan_t result_forces[$];

        // own seeded generator, since gate-level runs reseed $urandom
        function bit [31:0] random_word();
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 7);
            random_state = random_state ^ (random_state << 17);
            return random_state[63:32];
        endfunction

        function int random_below(int limit);
            return int'(random_word() % 32'(limit));
        endfunction

        function int random_between(int low, int high);
            return low + random_below(high - low + 1);
        endfunction

        function bit [63:0] mix64(bit [63:0] value);
            value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
            value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
            return value ^ (value >> 31);
        endfunction

        function int hashed(int lane, int field, int pixel, int salt, int span);
            bit [63:0] key;
            key = {16'(seed), 8'(salt), 8'(lane), 8'(field), 24'(pixel)};
            return int'(mix64(key) % 64'(span));
        endfunction

        function new(int seed_value);
            seed = seed_value;
            random_state = mix64(64'(seed) + 64'h9E37_79B9_7F4A_7C15);
            if (random_state == 0) random_state = 1;
            loss_allowed = 0;
            generator_defaults();
            make_constants();
            plan_new();
        endfunction

        // constants and tracking memory contents to load
        bit [15:0] constant_table[LANES][6][SLOTS];
        bit [31:0] mean_table[LANES][SLOTS];
        bit [31:0] variance_table[LANES][SLOTS];

        function void make_constants();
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
                    mean_table[l][p] = {8'h00, 10'(constant_table[l][0][p][13:0]), 10'h000};
                    variance_table[l][p] = 32'(25 * 256);
                end
            end
        endfunction

        function int pedestal(int lane, int stage, int pixel);
            return int'(constant_table[lane][2 * stage][pixel][13:0]);
        endfunction

        // pixel generation
        int generate_codes;
        int photon_percent;
        int photon_adu;
        int noise_width;
        int fixed_pedestal;
        int pedestal_step;

        function void generator_defaults();
            generate_codes = 1;
            photon_percent = 10;
            photon_adu = 40;
            noise_width = 3;
            fixed_pedestal = -1;
            pedestal_step = 0;
        endfunction

        function bit [15:0] pixel_word(int lane, int pixel);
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

        // stimulus plan, one entry a pin slot; reset entries give the low cycles and a mode
        bit [3:0] plan_valid[];
        bit [3:0] plan_sof[];
        bit [63:0] plan_data[];
        bit plan_cfg[];
        bit plan_ready[];
        int plan_reset[];
        int plan_reset_mode[];
        int plan_size;
        int cursor;

        function void plan_new();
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

        function void plan_grow(int needed);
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

        function void plan_touch(int at);
            plan_grow(at + 1);
            if (at + 1 > plan_size) plan_size = at + 1;
        endfunction

        function void put_word(int at, int lane, bit [15:0] word, bit sof);
            plan_touch(at);
            plan_valid[at][lane] = 1'b1;
            plan_sof[at][lane] = sof;
            plan_data[at][16 * lane +: 16] = word;
            if (lane == 0) plan_cfg[at] = 1'b0;
        endfunction

        function void clear_word(int at, int lane);
            plan_touch(at);
            plan_valid[at][lane] = 1'b0;
            plan_sof[at][lane] = 1'b0;
            plan_data[at][16 * lane +: 16] = 16'h0;
        endfunction

        function int put_config(int at, bit [15:0] word);
            plan_touch(at);
            plan_valid[at][0] = 1'b1;
            plan_sof[at][0] = 1'b0;
            plan_cfg[at] = 1'b1;
            plan_data[at][15:0] = word;
            return at + 1;
        endfunction

        // pix_cfg and pix_sof[0] with pix_valid[0] low, which the top ignores
        function void put_unqualified(int at, bit [15:0] word);
            plan_touch(at);
            plan_valid[at][0] = 1'b0;
            plan_sof[at][0] = 1'b1;
            plan_cfg[at] = 1'b1;
            plan_data[at][15:0] = word;
        endfunction

        function void put_ready(int from, int length, bit value);
            for (int i = from; i < from + length; i++) begin
                plan_touch(i);
                plan_ready[i] = value;
            end
        endfunction

        function void put_lane_force(int frame_slot, int offset, int lane, bit write, int address, bit [15:0] data);
            lane_force_t access;
            access.frame_slot = frame_slot;
            access.offset = offset;
            access.lane = lane;
            access.write = write;
            access.address = 14'(address);
            access.data = data;
            lane_forces.push_back(access);
        endfunction

        // Results are scheduled from offset 34 to 545 of a frame, with res_sof at 34. The force
        // holds the scheduled value through the cycle after, since a released variable keeps
        // the forced value until its next assignment, and that value must last a further cycle.
        function bit scheduled_offset(int offset, bit sof);
            if (sof) return offset == RESULT_START;
            return offset >= RESULT_START && offset < RESULT_START + SLOTS;
        endfunction

        function void put_result_force(int frame_slot, int offset, int lane, bit sof, bit value);
            result_force_plan_t item;
            if (scheduled_offset(offset + 1, sof) != scheduled_offset(offset + 2, sof))
                problems.push_back($sformatf("result force at offset %0d is released on a change of the schedule", offset));
            foreach (result_forces[i]) begin
                if (result_forces[i].lane == lane && result_forces[i].sof == sof &&
                    result_forces[i].frame_slot + result_forces[i].offset > frame_slot + offset - 3 &&
                    result_forces[i].frame_slot + result_forces[i].offset < frame_slot + offset + 3)
                    problems.push_back($sformatf("result forces on lane %0d at offsets %0d and %0d overlap",
                                                 lane, result_forces[i].offset, offset));
            end
            item.frame_slot = frame_slot;
            item.offset = offset;
            item.lane = lane;
            item.sof = sof;
            item.value = value;
            item.hold = scheduled_offset(offset + 1, sof);
            result_forces.push_back(item);
        endfunction

        // mode bit 0 stops the clock while rst_n is low, bit 1 drives random pins, bit 2 raises
        // test_mode for the first cycle of the reset, bit 3 keeps the clock stopped throughout,
        // bit 4 with bit 3 holds test_mode high through the reset and four edges after it
        function void put_reset(int at, int low_cycles, int mode);
            plan_touch(at + 2);
            plan_reset[at] = low_cycles;
            plan_reset_mode[at] = mode;
        endfunction

        function int put_packet(int at, bit [15:0] words[$]);
            foreach (words[i]) void'(put_config(at + i, words[i]));
            return at + words.size();
        endfunction

        function bit [15:0] write_header(int lane, int count);
            return {2'd0, 2'(lane), 12'(count - 1)};
        endfunction

        function bit [15:0] read_header(int lane, int count);
            return {2'd1, 2'(lane), 12'(count - 1)};
        endfunction

        function int put_write(int at, int lane, int address, bit [15:0] data[$]);
            bit [15:0] words[$];
            words.push_back(write_header(lane, data.size()));
            words.push_back({2'b00, 14'(address)});
            foreach (data[i]) words.push_back(data[i]);
            return put_packet(at, words);
        endfunction

        function int put_register(int at, int lane, int index, bit [15:0] value);
            bit [15:0] data[$];
            data.push_back(value);
            return put_write(at, lane, 14'h3E00 + index, data);
        endfunction

        function int put_read(int at, int lane, int address, int count);
            bit [15:0] words[$];
            words.push_back(read_header(lane, count));
            words.push_back({2'b00, 14'(address)});
            return put_packet(at, words);
        endfunction

        function int put_status(int at);
            bit [15:0] words[$];
            words.push_back(16'h8000);
            return put_packet(at, words);
        endfunction

        function bit [15:0] memory_word(int lane, int field, int pixel);
            if (field < 6) return constant_table[lane][field][pixel];
            if (field == 6) return mean_table[lane][pixel][15:0];
            if (field == 7) return mean_table[lane][pixel][31:16];
            if (field == 8) return variance_table[lane][pixel][15:0];
            return variance_table[lane][pixel][31:16];
        endfunction

        // load fields first to last of every pixel of a lane, in packets of at most 4,096 words
        function int put_load(int at, int lane, int first, int last);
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

        function int put_load_all(int at, int first, int last);
            for (int l = 0; l < LANES; l++) at = put_load(at, l, first, last);
            return at;
        endfunction

        function int put_register_all(int at, int index, bit [15:0] value);
            for (int l = 0; l < LANES; l++) at = put_register(at, l, index, value);
            return at;
        endfunction

        // a frame with lane 0's sof at at, lane n shifted by skew[n]
        function int put_frame(int at, int skew[LANES]);
            for (int l = 0; l < LANES; l++) begin
                for (int p = 0; p < SLOTS; p++) put_word(at + skew[l] + p, l, pixel_word(l, p), p == 0);
            end
            return at + SLOTS;
        endfunction

        function int put_plain_frame(int at);
            int skew[LANES] = '{0, 0, 0, 0};
            return put_frame(at, skew);
        endfunction

        // frames at a fixed gap from cursor on, returning their starts
        function void put_frames(int count, int gap, ref int starts[$]);
            for (int i = 0; i < count; i++) begin
                starts.push_back(cursor);
                cursor = put_plain_frame(cursor) + gap;
            end
        endfunction

        function int gap_slot(int start, int gap_cycle);
            return start + SLOTS - 1 + gap_cycle;
        endfunction

        function int put_constant(int at, int lane, int field, int pixel);
            bit [15:0] data[$];
            data.push_back(constant_table[lane][field][pixel]);
            return put_write(at, lane, field * SLOTS + pixel, data);
        endfunction

        function bit [15:0] offset_value(int offset, bit mask);
            return with_parity({mask, 14'(offset)});
        endfunction

        // runs, selected by +test=NAME

        // sustained fastest frame rate on dark frames with mixed gains
        function void test_workload();
            int starts[$];
            cursor = 4;
            cursor = put_load_all(cursor, 0, 9);
            cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
            cursor = put_register_all(cursor, REG_TRACK, 16'h0041);
            cursor += 20;
            put_frames(16, 8, starts);
            void'(put_read(gap_slot(starts[9], 1), 0, 14'h3E00, 4));
            void'(put_status(gap_slot(starts[12], 1)));
        endfunction

        // every kind of address, written and read back, and the status packet
        function void test_config();
            bit [15:0] data[$];
            int counts[8] = '{4, 1, 2, 3, 5, 6, 7, 8};
            int turn;
            generate_codes = 0;
            cursor = 4;

            // reset values and an empty status, around words without pix_valid
            put_unqualified(cursor, 16'h8000);
            put_unqualified(cursor + 2, 16'hC000);
            cursor += 4;
            for (int l = 0; l < LANES; l++) cursor = put_read(cursor, l, 14'h3E00, 8) + 45;
            put_unqualified(cursor, 16'h8000);
            cursor = put_status(cursor + 1) + 45;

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
        endfunction

        // pedestal tracking, a step of 100 ADU, and a pixel with zero variance
        function void test_dark();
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
                mean_table[l][9] = 32'h0;
                variance_table[l][9] = 32'hFFFF_FFFF;
            end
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
            foreach (starts[i]) begin
                for (int l = 0; l < LANES; l++) put_word(starts[i] + 9, l, i % 2 == 0 ? 16'd16383 : 16'd0, 0);
            end

            // a bright frame out of tracking after the gap, dark on lane 2 alone
            cursor += 32;
            cursor = put_register_all(cursor, REG_TRACK, 16'h0020);
            cursor = put_register(cursor, 2, REG_TRACK, 16'h0021);
            cursor += 20;
            put_frames(1, 60, starts);
            for (int l = 0; l < LANES; l++) put_word(starts[starts.size() - 1] + 9, l, 16'd16383, 0);
            for (int l = 0; l < LANES; l++) begin
                for (int f = 6; f < 10; f++) begin
                    cursor = put_read(cursor, l, f * SLOTS, 8) + 45;
                    cursor = put_read(cursor, l, f * SLOTS + 8, 2) + 45;
                end
            end
        endfunction

        // gain codes, the mask bit, count saturation, negative and zero C, and the chain shift point
        function void test_gain();
            int starts[$];
            int sweep[4][4] = '{'{478, 479, 480, 481}, '{482, 484, 486, 488}, '{490, 494, 498, 502}, '{506, 509, 510, 511}};
            for (int p = 0; p < 16; p++) begin
                constant_table[3][0][p] = offset_value(p < 8 ? 0 : 16383, p == 3);
                constant_table[3][1][p] = with_parity(15'h7FFF);
                constant_table[3][0][16 + p] = offset_value(p < 9 ? 0 : 16383, 0);
                constant_table[3][1][16 + p] = with_parity(15'h7FFF);
                constant_table[0][0][16 + p] = offset_value(500, 0);
                constant_table[0][1][16 + p] = with_parity(15'd16384);
            end
            for (int l = 0; l < LANES; l++) constant_table[l][0][60] = offset_value(200, 0);
            constant_table[1][2][40] = offset_value(300, 1);
            constant_table[2][4][41] = offset_value(100, 1);
            photon_adu = 400;
            photon_percent = 20;
            cursor = 4;
            cursor = put_load_all(cursor, 0, 5);
            cursor = put_register(cursor, 0, REG_RECIP, 16'd6554);
            cursor = put_register(cursor, 1, REG_RECIP, 16'hFFFF);
            cursor = put_register(cursor, 2, REG_RECIP, 16'h0001);
            cursor = put_register(cursor, 3, REG_RECIP, 16'hFFFF);
            cursor += 20;
            put_frames(8, 8, starts);

            // lane 2 counts saturate from frame 4 on
            void'(put_register(gap_slot(starts[3], 1), 2, REG_RECIP, 16'hFFFF));
            foreach (starts[i]) begin
                for (int p = 0; p < 16; p++) begin
                    put_word(starts[i] + p, 3, p < 8 ? 16'h3FFF : 16'h0000, p == 0);
                    put_word(starts[i] + 16 + p, 3, p < 9 ? 16'h3FFF : 16'h0000, 0);
                    put_word(starts[i] + 16 + p, 0, 16'd500, 0);
                end
                for (int l = 0; l < LANES; l++) put_word(starts[i] + 60, l, 16'h3FFF, 0);
                put_word(starts[i] + 40, 1, {2'd1, 14'd700}, 0);
                put_word(starts[i] + 41, 2, {2'd2, 14'd900}, 0);
                put_word(starts[i] + 42, 2, {2'd3, 14'd900}, 0);
                if (i % 2 == 0) begin
                    for (int l = 0; l < LANES; l++) clear_word(starts[i] + sweep[i / 2][l], l);
                end
            end
        endfunction

        // the two pixels whose parity the errors run breaks
        function void put_parity_pixels(int start, int skew[LANES]);
            put_word(start + skew[2] + 100, 2, {2'd1, 14'(pedestal(2, 1, 100))}, 0);
            put_word(start + skew[1] + 200, 1, {2'd0, 14'(pedestal(1, 0, 200))}, 0);
        endfunction

        // parity, frame length, alignment and configuration packet errors
        function void test_errors();
            int skew[LANES];
            int skews[14][LANES];
            int starts[14];
            int early;
            int at;
            bit [15:0] data[$];
            bit [15:0] words[$];
            generate_codes = 2;
            foreach (skews[i, l]) skews[i][l] = 0;
            constant_table[2][3][100] = constant_table[2][3][100] ^ 16'h0001;
            constant_table[1][0][200] = constant_table[1][0][200] ^ 16'h0008;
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

            // absorbed skew with delays growing by 2 and 1, and a full queue inside the frame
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

            // a growth of 4 sets lane 2's frame_length flag, then two read packets back to back
            starts[6] = cursor;
            skew = '{0, 1, -2, 2};
            skews[6] = skew;
            cursor = put_frame(cursor, skew) + 100;
            void'(put_read(gap_slot(starts[6], 3), 0, 14'h3E00, 2));
            void'(put_read(gap_slot(starts[6], 5), 1, 14'h3E00, 2));

            // skew of 3 cycles in each direction; lane 3 grows by 3 (flag), then by 2 (no flag)
            starts[7] = cursor;
            skew = '{0, 3, 0, -1};
            skews[7] = skew;
            cursor = put_frame(cursor, skew) + 100;
            starts[8] = cursor;
            skew = '{0, 0, -3, 2};
            skews[8] = skew;
            cursor = put_frame(cursor, skew) + 100;
            starts[9] = cursor;
            cursor = put_plain_frame(cursor) + 100;

            // a read packet cut by a lane 0 pixel word; the next word starts a status packet
            void'(put_config(gap_slot(starts[9], 10), read_header(0, 2)));
            put_word(gap_slot(starts[9], 11), 0, 16'h0789, 0);
            void'(put_status(gap_slot(starts[9], 12)));

            starts[10] = cursor;
            cursor = put_plain_frame(cursor) + 8;

            // At the minimum gap the alignment error of frame 12 belongs in frame 11's trailer.
            starts[11] = cursor;
            cursor = put_plain_frame(cursor) + 8;
            starts[12] = cursor;
            skew = '{0, 0, 0, 3};
            skews[12] = skew;
            cursor = put_frame(cursor, skew) + 8;
            starts[13] = cursor;
            cursor = put_plain_frame(cursor) + 60;

            void'(put_read(cursor, 3, 2 * SLOTS, 8));
            void'(put_read(cursor + 60, 3, 2 * SLOTS + 8, 4));
            cursor = put_status(cursor + 120) + 10;

            // Gain code 2 at slot 479 of lane 0 in frame 10 and at slot 480 of lane 1 in frame 11, on
            // either side of the chain readout. The run loads stage 2 for these two pixels only.
            at = gap_slot(starts[8], 20);
            at = put_constant(at, 0, 4, 479);
            at = put_constant(at, 0, 5, 479);
            at = put_constant(at, 1, 4, 480);
            void'(put_constant(at, 1, 5, 480));
            put_word(starts[10] + 479, 0, {2'd2, 14'(pedestal(0, 2, 479) + 2000)}, 0);
            put_word(starts[11] + 480, 1, {2'd2, 14'(pedestal(1, 2, 480))}, 0);

            for (int i = 0; i < 14; i++) put_parity_pixels(starts[i], skews[i]);
        endfunction

        // random out_ready with every beat checked once and in order
        function void test_ready();
            int starts[$];
            int position;
            int length;
            int skew_early[LANES] = '{0, -2, 0, 0};
            int skew_late[LANES] = '{0, 2, 0, 0};
            int first;
            int second;
            int third;
            generate_codes = 0;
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

            // Two frames at the minimum spacing. A stall of six cycles late in the first leaves a
            // backlog that meets the second's header, and lane 1's delay shrinks from 4 to 0 at the
            // second, past a valid word of lane 1 just before its start.
            cursor += 40;
            first = cursor;
            cursor = put_frame(first, skew_early) + 8;
            second = cursor;
            cursor = put_frame(second, skew_late) + 40;
            put_ready(first + 400, 6, 0);
            put_word(second - 1, 1, 16'h0201, 0);

            // A stall of four cycles in a frame from an empty FIFO. The beat that arrives as the
            // skid buffer fills to four goes to the memories, and from then on each beat of the
            // frame, the trailer too, is at the skid head as it leaves the read register, so it
            // goes straight to the output register.
            third = cursor;
            cursor = put_plain_frame(third) + 40;
            put_ready(third + 200, 4, 0);
        endfunction

        // FIFO overflow mid-frame, a frame dropped whole, and a readback waiting on a full FIFO
        function void test_overflow();
            int starts[$];
            generate_codes = 0;
            loss_allowed = 1;
            cursor = 4;
            cursor = put_load_all(cursor, 0, 1);
            cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
            cursor += 20;
            put_frames(5, 8, starts);
            put_ready(starts[0] + 100, 1000, 0);
            void'(put_read(gap_slot(starts[1], 2), 0, 14'h3E00, 4));
            cursor += 700;
            cursor = put_status(cursor) + 10;
        endfunction

        // settings rewritten at gap cycles 1 and 8 between minimum-spaced frames
        function void test_settings();
            int starts[$];
            bit [15:0] data[$];
            photon_percent = 15;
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
        endfunction

        // configuration against tracking write-back and the next fetch, readback in minimum gaps
        function void test_gaps();
            int starts[$];
            bit [15:0] data[$];
            cursor = 4;
            for (int l = 0; l < LANES; l++) begin
                cursor = put_load(cursor, l, 0, 5);
                cursor = put_load(cursor, l, 6, 9);
            end
            cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
            cursor = put_register_all(cursor, REG_TRACK, 16'h0041);
            cursor += 20;

            // minimum gap after a dark frame: tracking accesses are dropped, the read returns zeros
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

            // unused fields right before a start and inside a frame are never held or dropped
            put_frames(2, 8, starts);
            data.delete();
            data.push_back(16'hBEEF);
            void'(put_write(gap_slot(starts[7], 6), 2, 14'h1A07, data));
            void'(put_read(starts[8] + 200, 1, 14'h2C10, 3));

            // one tracking write after a dark frame: a gap of 13 is enough, 12 is not
            put_frames(1, 13, starts);
            data.delete();
            data.push_back(16'h1234);
            void'(put_write(gap_slot(starts[9], 1), 0, 6 * SLOTS + 20, data));
            put_frames(1, 12, starts);
            data.delete();
            data.push_back(16'h4321);
            void'(put_write(gap_slot(starts[10], 1), 0, 8 * SLOTS + 21, data));
            put_frames(1, 8, starts);

            // eight tracking writes inside a dark frame fill the queue and wait past the next start
            put_frames(1, 8, starts);
            data.delete();
            for (int p = 0; p < 8; p++) data.push_back(16'h0F00 + 16'(p));
            void'(put_write(starts[12] + 100, 3, 8 * SLOTS + 100, data));
            put_frames(1, 8, starts);

            cursor += 92;
            cursor = put_read(cursor, 1, 8, 4) + 45;
            cursor = put_read(cursor, 0, 6 * SLOTS + 4, 4) + 45;
            cursor = put_read(cursor, 0, 7 * SLOTS + 4, 4) + 45;
            cursor = put_read(cursor, 2, 14'h1A06, 3) + 45;
            cursor = put_read(cursor, 0, 6 * SLOTS + 20, 2) + 45;
            cursor = put_read(cursor, 0, 8 * SLOTS + 20, 2) + 45;
            cursor = put_read(cursor, 3, 8 * SLOTS + 100, 8) + 45;
        endfunction

        // reset alone, mid-frame, mid-packet, mid-back-pressure, with the clock stopped
        function void test_reset();
            bit [15:0] words[$];
            int start;
            int at;
            generate_codes = 0;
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
            put_reset(start + 200, 3, 1);
            cursor = put_plain_frame(start + 202) + 40;
            cursor = put_register(cursor, 0, REG_RECIP, 16'd7000) + 20;

            // mid-packet: four of eight words sent, then a reset
            words.push_back(write_header(0, 8));
            words.push_back(14'h0000);
            for (int p = 0; p < 4; p++) words.push_back(offset_value(pedestal(0, 0, p) + 5, 0));
            cursor = put_packet(cursor, words) + 30;
            put_reset(cursor, 2, 4);
            cursor = put_read(cursor + 2, 0, 14'h0000, 8) + 45;
            cursor = put_plain_frame(cursor) + 40;

            // mid-back-pressure
            start = cursor;
            void'(put_plain_frame(start));
            put_ready(start + 100, 200, 0);
            put_reset(start + 300, 2, 0);
            cursor = put_plain_frame(start + 302) + 40;

            // clock stopped in reset while the FIFO drains after back-pressure
            start = cursor;
            void'(put_plain_frame(start));
            put_ready(start + 60, 80, 0);
            put_reset(start + 150, 2, 8);
            cursor = put_plain_frame(start + 152) + 140;

            // the next frame goes through the FIFO memories again
            put_ready(start + 152 + 60, 50, 0);

            // reset while the FIFO memories are read, with the clock running, then with the
            // clock stopped and test_mode high
            for (int k = 0; k < 2; k++) begin
                start = cursor;
                void'(put_plain_frame(start));
                put_ready(start + 60, 80, 0);
                put_reset(start + 150 + k, 2, k == 0 ? 0 : 24);
                for (int i = start + 150; i < start + 160; i++)
                    for (int l = 0; l < LANES; l++) clear_word(i, l);
                cursor = put_plain_frame(start + 160) + 40;
            end

            // reset between the second and third shift of an error chain readout, then a frame
            // with a missing word in every lane, whose flags must reach its trailer
            start = cursor;
            void'(put_plain_frame(start));
            put_reset(start + 530, 2, 0);
            start = start + 540;
            cursor = put_plain_frame(start) + 40;
            for (int l = 0; l < LANES; l++) clear_word(start + 100 + l, l);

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
        endfunction

        // Memory accesses presented at the lanes' ports inside frames and next to them. The top
        // never presents these, so the bench forces them onto the lane ports.
        function void test_frame_access();
            int starts[$];
            generate_codes = 0;
            cursor = 4;
            cursor = put_load_all(cursor, 0, 5);
            cursor = put_load(cursor, 3, 6, 9);
            cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
            cursor = put_register(cursor, 3, REG_TRACK, 16'h0041);
            cursor += 20;
            put_frames(5, 40, starts);

            // dropped inside frame 0: slot 100, slot 0 and slot 511
            put_lane_force(starts[0], 100, 1, 1, 100, ~constant_table[1][0][100]);
            put_lane_force(starts[0], 0, 2, 0, 4 * SLOTS + 7, 16'h0);
            put_lane_force(starts[0], SLOTS - 1, 0, 1, 511, ~constant_table[0][0][511]);

            // carried out one cycle before frame 1's slot 0 and one after its slot 511
            put_lane_force(starts[1], -1, 2, 0, 3, 16'h0);
            put_lane_force(starts[1], SLOTS, 0, 0, 5 * SLOTS + 9, 16'h0);

            // lane 3 tracks: a variance write in the last write-back cycle after frame 2 is dropped,
            // and a mean read one cycle later is carried out
            put_lane_force(starts[2], SLOTS - 1 + TRACK_WRITE_LIMIT, 3, 1, 8 * SLOTS + 4, 16'h5555);
            put_lane_force(starts[2], SLOTS + TRACK_WRITE_LIMIT, 3, 0, 7 * SLOTS + 4, 16'h0);

            // register accesses are never dropped: a reciprocal written in frame 3 applies from frame 4
            put_lane_force(starts[3], 200, 1, 1, 14'h3E00, 16'd9000);
            put_lane_force(starts[3], 250, 2, 0, 14'h3E00, 16'h0);

            cursor += 40;
            cursor = put_read(cursor, 1, 14'h3E00, 2) + 45;
            cursor = put_status(cursor) + 10;
        endfunction

        // random mix; even seeds add random back-pressure
        function void test_random();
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
        endfunction

        // Gain code 2 pixels next to the first shift of the error readout, one lane each, on
        // frames that carry only code 0 otherwise. The spare flag of each must reach the frame's
        // trailer or the next (interface specification, section Error flags).
        function void test_spare_tail();
            int starts[$];
            int slots[LANES] = '{481, 482, 483, 484};
            generate_codes = 0;
            cursor = 4;
            cursor = put_load_all(cursor, 0, 5);
            cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
            cursor += 20;
            put_frames(4, 40, starts);
            for (int l = 0; l < LANES; l++) put_word(starts[0] + slots[l], l, {2'd2, 14'd900}, 0);
            for (int l = 0; l < LANES; l++) put_word(starts[2] + slots[LANES - 1 - l], l, {2'd2, 14'd900}, 0);
        endfunction

        // Each lane's res_valid and res_sof forced off the schedule for one cycle: in a data slot,
        // at slot 0, between frames, in a readout shift cycle, and in the cycle in which a trailer
        // is formed, whose event belongs to the next trailer. Then a force in the cycle before a
        // trailer is formed, and forces to the scheduled value, which are no events. Each case
        // has a trailer of its own, so every event is seen alone.
        function void test_lane_result();
            localparam int DATA = 0;
            localparam int FIRST = 1;
            localparam int BETWEEN = 2;
            localparam int READOUT = 3;
            localparam int FORMED = 4;
            localparam int BEFORE_FORMED = 5;
            localparam int SAME = 6;

            // The RTL presents the readout's four shifts in cycles S + 515 + 8i. The specification
            // leaves that point free, so these forces leave the readout if the RTL moves it.
            localparam int READOUT_FIRST = 515;

            int starts[$];
            int kind[$];
            int lanes[$];
            bit sofs[$];
            int trailer;
            int frame;
            int offset;
            bit value;
            generate_codes = 0;
            cursor = 4;
            cursor = put_load_all(cursor, 0, 1);
            cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
            cursor += 20;

            for (int l = 0; l < LANES; l++) begin
                for (int s = 0; s < 2; s++) begin
                    for (int k = DATA; k <= FORMED; k++) begin
                        kind.push_back(k);
                        lanes.push_back(l);
                        sofs.push_back(s == 1);
                    end
                end
            end
            kind.push_back(BEFORE_FORMED);
            lanes.push_back(0);
            sofs.push_back(0);
            kind.push_back(BEFORE_FORMED);
            lanes.push_back(3);
            sofs.push_back(1);
            for (int l = 0; l < LANES; l++) begin
                kind.push_back(SAME);
                lanes.push_back(l);
                sofs.push_back(l % 2 == 1);
            end

            put_frames(kind.size() + 1, 8, starts);

            // the event of a force at offset 547 belongs to the next frame's trailer
            trailer = 0;
            foreach (kind[i]) begin
                frame = kind[i] == FORMED ? trailer - 1 : trailer;
                case (kind[i])
                    DATA: offset = RESULT_START + 100 + 50 * lanes[i];
                    FIRST: offset = RESULT_START;
                    BETWEEN: offset = RESULT_START - 4;
                    READOUT: offset = READOUT_FIRST + 8 * lanes[i];
                    FORMED: offset = TRAILER_DELAY - 2;
                    BEFORE_FORMED: offset = TRAILER_DELAY - 3;
                    default: offset = lanes[i] < 2 ? RESULT_START + 300 : RESULT_START;
                endcase
                value = !scheduled_offset(offset, sofs[i]);
                if (kind[i] == SAME) value = !value;
                put_result_force(starts[frame], offset, lanes[i], sofs[i], value);
                trailer++;
            end
        endfunction

        // Short back-pressure in minimum-spaced frames, with the FIFO empty before each frame.
        // Three cycles among the data beats, at the header and at the trailer, then one and two
        // cycles and two and one, with one to four ready cycles between them.
        function void test_fifo_stall();
            int starts[$];
            int frames[$] = '{1, 2, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 10, 11};
            int offsets[$] = '{100, 100, 300, 100, 102, 200, 203, 100, 103, 300, 304, 150, 155, 400, 406, 35, 548};
            int lengths[$] = '{3, 3, 3, 1, 2, 1, 2, 2, 1, 2, 1, 1, 2, 2, 1, 3, 3};
            generate_codes = 0;
            cursor = 4;
            cursor = put_load_all(cursor, 0, 1);
            cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
            cursor += 20;
            put_frames(13, 8, starts);
            foreach (frames[i]) put_ready(starts[frames[i]] + offsets[i], lengths[i], 0);
        endfunction

        // Six to eight cycles of back-pressure late in minimum-spaced frames, so that the backlog
        // meets the next frame's header
        function void test_fifo_drain();
            int starts[$];
            int lengths[4] = '{6, 7, 8, 6};
            generate_codes = 0;
            cursor = 4;
            cursor = put_load_all(cursor, 0, 1);
            cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
            cursor += 20;
            put_frames(9, 8, starts);
            for (int i = 0; i < 3; i++) put_ready(starts[2 * i + 1] + 400, lengths[i], 0);
            put_ready(starts[7] + 500, lengths[3], 0);
        endfunction

        // Lane delays that shrink at minimum-spaced starts. A valid word in a pin slot that a shrink
        // skips is outside every frame and sets the lane's frame_length flag in the new frame's
        // trailer. Words sit in each slot that a shrink of 4 skips and in some that shrinks of 3, 2
        // and 1 skip. Frame 9 skips no valid word, and in frame 10 lane 1 keeps delay 0, so its
        // gap word passes on.
        function void test_align_shrink();
            localparam int NONE = 99;
            int starts[$];
            int skews[12][LANES] = '{
                '{0, -2, -2, -2}, '{0, 2, 2, 2}, '{0, -2, -1, -1}, '{0, 2, 1, 1},
                '{0, 0, -2, -2}, '{0, 2, 2, 0}, '{0, -1, -2, 1}, '{0, 1, 0, 2},
                '{0, -2, -2, -2}, '{0, 2, 1, 0}, '{0, 2, 2, 2}, '{0, 0, 0, 0}};
            int words[12][LANES] = '{
                '{NONE, NONE, NONE, NONE}, '{NONE, -2, -1, 0}, '{NONE, NONE, NONE, NONE}, '{NONE, 1, -1, 0},
                '{NONE, NONE, NONE, NONE}, '{NONE, 0, 1, -2}, '{NONE, NONE, NONE, 0}, '{NONE, 0, -1, 1},
                '{NONE, NONE, NONE, NONE}, '{NONE, NONE, NONE, NONE}, '{NONE, -1, NONE, NONE}, '{NONE, NONE, NONE, NONE}};
            generate_codes = 0;
            cursor = 4;
            cursor = put_load_all(cursor, 0, 1);
            cursor = put_register_all(cursor, REG_RECIP, 16'd6554);
            cursor += 20;
            foreach (skews[f]) begin
                starts.push_back(cursor);
                cursor = put_frame(cursor, skews[f]) + 8;
            end
            foreach (words[f, l]) begin
                if (words[f][l] != NONE) put_word(starts[f] + words[f][l], l, 16'h0200 + 16'(16 * f + l), 0);
            end
        endfunction

        function void build(string name);
            case (name)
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
                "frame_access": test_frame_access();
                "spare_tail": test_spare_tail();
                "lane_result": test_lane_result();
                "fifo_stall": test_fifo_stall();
                "fifo_drain": test_fifo_drain();
                "align_shrink": test_align_shrink();
                default: problems.push_back($sformatf("unknown test %s", name));
            endcase
        endfunction

    endclass

endpackage
