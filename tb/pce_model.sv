`timescale 1ns/1ps

// Transaction-level reference model of the calibration engine, driven by pin slots
package pce_model_pkg;

    // sizes
    localparam int LANES = 4;
    localparam int SLOTS = 512;
    localparam int GROUP = 16;
    localparam int FRAME_SPACING = 520;
    localparam int FRAME_BEATS = 514;

    // output timing with out_ready high and the FIFO empty
    localparam int HEADER_DELAY = 36;
    localparam int TRAILER_DELAY = 549;

    // configuration timing
    localparam int CFG_LEAD = 3;
    localparam int DARK_HOLD = 522;
    localparam int QUEUE_DEPTH = 8;

    // Error reporting. Events from slots up to 479 are in the frame's own trailer; the chain
    // readout point is otherwise free, so events from later slots may be in either trailer.
    localparam int LAST_REPORTED_SLOT = 479;

    // A top flag event this many cycles or more before a trailer is formed is certainly in
    // that trailer. Closer events may land in either trailer, since the pipeline from the
    // pins to the flag is not specified.
    localparam int TOP_FLAG_SETTLE = 16;

    // Readback latency allowance. The specification leaves the lane's read latency to the
    // plan, so the model only bounds it.
    localparam int READ_ALLOWANCE = 24;

    // Lane port timing, in cycles. Slot 0 of a frame is presented to the lanes 5 cycles after
    // its pin slot (the plan's latency table: 1 + 1 + 2 + 1). From the cycle in which a slot or
    // an access is presented, the lane's memories act 2 cycles later, a read answers 5 cycles
    // later, a tracking write-back lands at most 12 cycles later, and the result leaves 29
    // cycles later.
    localparam int LANE_START = 5;
    localparam int MEMORY_STAGE = 2;
    localparam int LANE_READ_LATENCY = 5;
    localparam int TRACK_WRITE_LIMIT = 12;
    localparam int LANE_LATENCY = 29;

    // Lane results of slot 0 are presented in cycle S + 34, the cycle in which header_due is high
    localparam int RESULT_START = LANE_START + LANE_LATENCY;

    // packet types
    localparam bit [7:0] TYPE_FRAME = 8'h01;
    localparam bit [7:0] TYPE_TRAILER = 8'h02;
    localparam bit [7:0] TYPE_READBACK = 8'h03;
    localparam bit [7:0] TYPE_STATUS = 8'h04;

    // trailer layout
    localparam int TRAILER_EARLY = 104;
    localparam int TRAILER_LANE_FLAGS = 80;
    localparam int TRAILER_TOP_FLAGS = 96;
    localparam int TRAILER_NUMBER = 64;

    // registers
    localparam int REG_RECIP = 0;
    localparam int REG_CLIP_K = 1;
    localparam int REG_CLIP_MIN = 2;
    localparam int REG_TRACK = 3;

    // top flags
    localparam int FLAG_OVERFLOW = 0;
    localparam int FLAG_ALIGN = 1;
    localparam int FLAG_PACKET = 2;
    localparam int FLAG_LANE_RESULT = 3;

    // lane flags
    localparam int LANE_PARITY = 0;
    localparam int LANE_FRAME_LENGTH = 1;
    localparam int LANE_CFG_IN_FRAME = 2;
    localparam int LANE_SPARE = 3;

    // gain code that masks the pixel
    localparam int MASKED_CODE = 2;

    typedef struct {
        longint cycle;
        bit [3:0] valid;
        bit [3:0] sof;
        bit [63:0] data;
        bit cfg;
    } pin_slot_t;

    typedef struct {
        longint cycle;
        int flag;
    } top_event_t;

    typedef bit [15:0] settings_t[4];

    typedef struct {
        bit memory;
        bit tracking;
        bit write;
        int lane;
        bit [13:0] address;
        bit [15:0] data;
        longint word_cycle;
        int readback;
        int word;
    } access_t;

    typedef struct {
        longint cycle;
        int lane;
        int register_index;
        bit [15:0] value;
    } register_write_t;

    // An access that reached a lane: from the queue at a pin slot, or presented at the lane's
    // ports by the bench itself in a lane cycle, where the lane may drop it.
    typedef struct {
        longint cycle;
        access_t access;
        bit [15:0] value;
        bit forced;
        bit dropped;
        longint lane_cycle;
    } applied_access_t;

    typedef struct {
        longint lane_cycle;
        int lane;
        bit write;
        bit [13:0] address;
        bit [15:0] data;
    } lane_request_t;

    // A value that the bench forces on a lane's res_valid or res_sof for one cycle
    typedef struct {
        longint cycle;
        int lane;
        bit sof;
        bit value;
    } result_force_t;

    // arithmetic

    function automatic bit odd_parity(bit [15:0] value);
        return ^value;
    endfunction

    function automatic bit [15:0] with_parity(bit [14:0] value);
        return {^value, value};
    endfunction

    function automatic int calibrate(int sample, int offset, int gain);
        longint difference;
        longint product;
        difference = longint'(sample) - longint'(offset);
        product = difference * longint'(gain) + 64'sd512;
        return int'(product >>> 10);
    endfunction

    function automatic int saturate20(longint value);
        if (value > 524287) return 524287;
        if (value < -524288) return -524288;
        return int'(value);
    endfunction

    function automatic int lower_median(int values[GROUP]);
        int sorted[GROUP];
        int held;
        int j;
        sorted = values;
        for (int i = 1; i < GROUP; i++) begin
            held = sorted[i];
            j = i - 1;
            while (j >= 0 && sorted[j] > held) begin
                sorted[j + 1] = sorted[j];
                j--;
            end
            sorted[j + 1] = held;
        end
        return sorted[GROUP / 2 - 1];
    endfunction

    function automatic void photon_count(int corrected, int recip, output int count, output bit saturated);
        longint scaled;
        count = 0;
        saturated = 1'b0;
        if (corrected > 0) begin
            scaled = (longint'(corrected) * longint'(recip) + (64'sd1 <<< 21)) >>> 22;
            if (scaled > 255) begin
                count = 255;
                saturated = 1'b1;
            end else begin
                count = int'(scaled);
            end
        end
    endfunction

    // C / 16 as binary16, rounded toward zero
    function automatic bit [15:0] energy_fp16(int corrected);
        int magnitude;
        int top;
        bit [9:0] mantissa;
        bit [4:0] exponent;
        if (corrected == 0) return 16'h0000;
        magnitude = corrected < 0 ? -corrected : corrected;
        top = 0;
        while ((magnitude >> (top + 1)) != 0) top++;
        exponent = 5'(top + 11);
        if (top >= 10) mantissa = 10'((magnitude >> (top - 10)) & 32'h3ff);
        else mantissa = 10'((magnitude << (10 - top)) & 32'h3ff);
        return {corrected < 0, exponent, mantissa};
    endfunction

    function automatic longint isqrt32(longint value);
        longint root;
        longint bit_value;
        root = 0;
        bit_value = 64'sd1 <<< 30;
        while (bit_value > value) bit_value = bit_value >>> 2;
        while (bit_value != 0) begin
            if (value >= root + bit_value) begin
                value = value - (root + bit_value);
                root = (root >>> 1) + bit_value;
            end else begin
                root = root >>> 1;
            end
            bit_value = bit_value >>> 2;
        end
        return root;
    endfunction

    function automatic void track_pixel(int sample, bit [31:0] mean_word, bit [31:0] variance_word,
                                        int clip_k, int clip_min, int shift,
                                        output bit [31:0] new_mean, output bit [31:0] new_variance,
                                        output bit clipped);
        longint mean;
        longint variance;
        longint distance;
        longint sigma;
        longint band;
        longint magnitude;
        longint limited;
        longint mean_next;
        longint deviation;
        longint energy;
        longint variance_next;
        mean = longint'(mean_word[23:0]);
        variance = longint'(variance_word);
        distance = (longint'(sample) <<< 10) - mean;
        sigma = isqrt32(variance);
        band = (longint'(clip_k) * sigma) >>> 4;
        if (band < clip_min) band = clip_min;
        band = band <<< 6;
        magnitude = distance < 0 ? -distance : distance;
        clipped = magnitude > band;
        if (clipped) limited = distance < 0 ? -band : band;
        else limited = distance;
        mean_next = mean + (limited >>> shift);
        deviation = (limited < 0 ? -limited : limited) >>> 6;
        energy = deviation * deviation;
        if (energy > 64'sh0000_0000_FFFF_FFFF) energy = 64'sh0000_0000_FFFF_FFFF;
        variance_next = variance + ((energy - variance) >>> shift);
        new_mean = {8'h00, mean_next[23:0]};
        new_variance = variance_next[31:0];
    endfunction

    function automatic bit [31:0] crc32_beat(bit [31:0] crc, bit [127:0] beat);
        bit [7:0] byte_value;
        for (int b = 0; b < 16; b++) begin
            byte_value = beat[8 * b +: 8];
            crc = crc ^ {24'h0, byte_value};
            for (int i = 0; i < 8; i++) begin
                if (crc[0]) crc = (crc >> 1) ^ 32'hEDB88320;
                else crc = crc >> 1;
            end
        end
        return crc;
    endfunction

    function automatic bit [31:0] crc32_packet(bit [127:0] beats[$]);
        bit [31:0] crc;
        crc = 32'hFFFF_FFFF;
        foreach (beats[i]) crc = crc32_beat(crc, beats[i]);
        return ~crc;
    endfunction

    function automatic bit [15:0] register_mask(int index);
        case (index)
            REG_RECIP: return 16'hFFFF;
            REG_CLIP_K: return 16'h00FF;
            REG_CLIP_MIN: return 16'hFFFF;
            REG_TRACK: return 16'h00F1;
            default: return 16'h0000;
        endcase
    endfunction

    function automatic bit [15:0] register_reset(int index);
        case (index)
            REG_RECIP: return 16'h0000;
            REG_CLIP_K: return 16'h0040;
            REG_CLIP_MIN: return 16'h0010;
            REG_TRACK: return 16'h0040;
            default: return 16'h0000;
        endcase
    endfunction

    // trailer bits that carry neither flags, number, type nor CRC
    function automatic bit [127:0] trailer_spare_bits(bit [127:0] beat);
        beat[127:120] = '0;
        beat[TRAILER_EARLY] = 1'b0;
        beat[99:80] = '0;
        beat[79:64] = '0;
        beat[31:0] = '0;
        return beat;
    endfunction

    // expected packets

    class expected_frame;
        longint start;
        int number;
        bit dark;
        int delay[LANES];
        bit [15:0] lane_flags;
        bit [15:0] lane_tail;
        bit [127:0] beats[FRAME_BEATS];
        bit [31:0] result[LANES][SLOTS];
        bit [3:0] lane_dark;
        bit present[LANES][SLOTS];
    endclass

    class expected_readback;
        longint request;
        int lane;
        bit [13:0] address;
        int count;
        bit [15:0] words[8];
        int done;
        longint last_issue;
        bit cancelled;
        bit [127:0] header;
        bit [127:0] body;
    endclass

    class expected_status;
        longint request;
        int accepted;
        int completed;
        int errors;
        int errors_uncertain;
    endclass

    class epoch_result;
        longint first_cycle;
        longint end_cycle;
        bit ready_high;
        expected_frame frames[$];
        expected_readback readbacks[$];
        expected_status statuses[$];
        top_event_t top_events[$];
        longint rejected[$];
        applied_access_t applied[$];
        result_force_t result_forces[$];
        int pushes;
    endclass

    // observed output stream

    class observed_packet;
        bit [127:0] beats[$];
        longint cycles[$];
        longint taken[$];
        bit complete;
    endclass

    class observed_epoch;
        longint end_cycle;
        bit ended_by_reset;
        bit loss_allowed;
        observed_packet packets[$];
    endclass

    class pce_model;

        // memories keep their contents through reset
        bit [15:0] constants[LANES][6][SLOTS];
        bit constant_known[LANES][6][SLOTS];
        bit [31:0] mean_memory[LANES][SLOTS];
        bit [31:0] variance_memory[LANES][SLOTS];
        bit [1:0] mean_known[LANES][SLOTS];
        bit [1:0] variance_known[LANES][SLOTS];

        // current epoch
        longint epoch_first;
        pin_slot_t slots[$];
        bit epoch_open;
        bit epoch_ready_high;

        epoch_result epochs[$];
        string problems[$];

        function new();
            epoch_open = 0;
            foreach (constant_known[l, f, p]) constant_known[l][f][p] = 0;
            foreach (mean_known[l, p]) begin
                mean_known[l][p] = 2'b00;
                variance_known[l][p] = 2'b00;
            end
        endfunction

        function void problem(string text);
            problems.push_back(text);
        endfunction

        function void begin_epoch(longint first_slot);
            epoch_first = first_slot;
            slots.delete();
            epoch_open = 1;
            epoch_ready_high = 1;
        endfunction

        function void add_slot(longint cycle, bit [3:0] valid, bit [3:0] sof, bit [63:0] data, bit cfg);
            pin_slot_t slot;
            if (!epoch_open) return;
            if (cycle != epoch_first + slots.size()) problem($sformatf("pin slot %0d out of sequence", cycle));
            slot.cycle = cycle;
            slot.valid = valid;
            slot.sof = sof;
            slot.data = data;
            slot.cfg = cfg;
            slots.push_back(slot);
        endfunction

        function void back_pressure();
            epoch_ready_high = 0;
        endfunction

        // epoch processing state
        epoch_result current;
        longint starts[$];
        int frame_delay[$][LANES];
        int frame_reject_slot[$];
        bit [15:0] growth_flags[$];
        bit [3:0] frame_dark[$];
        access_t queue[$];
        register_write_t register_writes[$];
        bit [15:0] pending_registers[LANES][4];
        longint last_dark_start[LANES];
        longint last_any_dark_start;
        int accepted_count;
        int completed_count;
        int error_count;
        int uncertain_error_count;
        int holder_readback;
        longint holder_min;
        longint holder_max;
        longint status_min;
        longint status_max;
        bit status_busy;

        function bit slot_valid(int index, int lane);
            if (index < 0 || index >= slots.size()) return 0;
            if (!slots[index].valid[lane]) return 0;
            if (lane == 0 && slots[index].cfg) return 0;
            return 1;
        endfunction

        function bit slot_sof(int index, int lane);
            return slot_valid(index, lane) && slots[index].sof[lane];
        endfunction

        function void top_event(longint cycle, int flag);
            top_event_t item;
            item.cycle = cycle;
            item.flag = flag;
            current.top_events.push_back(item);
        endfunction

        // frame starts and alignment

        function void find_frames();
            longint last;
            bit have_last;
            int delay[LANES];
            int previous;
            int offsets[5] = '{0, -1, 1, -2, 2};
            int first_index;
            bit found;
            bit [15:0] growth;
            have_last = 0;
            foreach (delay[l]) delay[l] = 2;
            for (int i = 0; i < slots.size(); i++) begin
                if (!slot_sof(i, 0)) continue;
                if (have_last && slots[i].cycle - last < FRAME_SPACING) begin
                    current.rejected.push_back(slots[i].cycle);
                    continue;
                end
                last = slots[i].cycle;
                have_last = 1;
                starts.push_back(last);
                growth = 16'h0;
                for (int l = 1; l < LANES; l++) begin
                    found = 0;
                    previous = delay[l];
                    foreach (offsets[j]) begin
                        if (!found && slot_sof(i + offsets[j], l)) begin
                            delay[l] = 2 - offsets[j];
                            found = 1;
                        end
                    end
                    if (!found) top_event(last + 2, FLAG_ALIGN);

                    // A growth of one or two is caught. Early copies beyond the second, in the order
                    // they leave the delay line, reach the lane as words outside a frame before the
                    // start, so they count in this frame.
                    first_index = i + 2 - delay[l];
                    for (int w = 2; w < delay[l] - previous; w++)
                        if (slot_valid(first_index + w, l)) growth[4 * l + LANE_FRAME_LENGTH] = 1'b1;

                    // A valid word that a shrinking delay skips lies in no frame, so the pass over
                    // words outside every frame counts it against the new frame.
                end
                frame_delay.push_back(delay);
                growth_flags.push_back(growth);
            end
            foreach (starts[k]) begin
                frame_reject_slot.push_back(SLOTS);
                foreach (current.rejected[r]) begin
                    if (current.rejected[r] > starts[k] && current.rejected[r] - starts[k] < frame_reject_slot[k])
                        frame_reject_slot[k] = int'(current.rejected[r] - starts[k]);
                end
            end
        endfunction

        function bit frame_slot(int k, int lane, int p, output int index);
            index = int'(starts[k] - epoch_first) + 2 - frame_delay[k][lane] + p;
            if (p >= frame_reject_slot[k]) return 0;
            return slot_valid(index, lane);
        endfunction

        function int accepted_at(longint cycle);
            foreach (starts[k]) if (starts[k] == cycle) return k;
            return -1;
        endfunction

        function bit in_frame_window(longint cycle);
            foreach (starts[k]) if (cycle >= starts[k] - 2 && cycle <= starts[k] + SLOTS - 1) return 1;
            return 0;
        endfunction

        // first two-beat window at or after a cycle with no frame beat due near it
        function longint free_window(longint from);
            longint position;
            bit clash;
            position = from;
            for (int guard = 0; guard < 100000; guard++) begin
                clash = 0;
                foreach (starts[k]) begin
                    if (position + 2 >= starts[k] + HEADER_DELAY && position - 1 <= starts[k] + TRAILER_DELAY)
                        clash = 1;
                end
                if (!clash) return position;
                position++;
            end
            return position;
        endfunction

        // lane processing of one accepted frame

        function void process_frame(int k, expected_frame frame, ref bit [15:0] flag_events[$]);
            settings_t settings;
            int index;
            bit valid;
            bit [15:0] word;
            int sample;
            int code;
            int stage;
            bit [15:0] offset_field;
            bit [15:0] gain_field;
            bit parity;
            bit masked;
            bit clipped;
            bit missing;
            int energy[SLOTS];
            int group[GROUP];
            int median;
            int corrected;
            int count;
            bit saturated;
            bit [15:0] energy_word;
            bit [31:0] new_mean;
            bit [31:0] new_variance;
            bit [7:0] flags[SLOTS];
            bit dark;
            bit [3:0] lanes_dark;
            int shift;

            frame.lane_tail = 16'h0;
            lanes_dark = 4'h0;
            while (flag_events.size() <= k) flag_events.push_back(16'h0);
            flag_events[k] |= growth_flags[k];
            for (int l = 0; l < LANES; l++) begin
                settings = frame_settings(l, starts[k]);
                dark = settings[REG_TRACK][0];
                shift = settings[REG_TRACK][7:4];
                lanes_dark[l] = dark;
                if (dark) last_dark_start[l] = starts[k];

                for (int p = 0; p < SLOTS; p++) begin
                    valid = frame_slot(k, l, p, index);
                    word = valid ? slots[index].data[16 * l +: 16] : 16'h0000;
                    missing = !valid;
                    sample = word[13:0];
                    code = word[15:14];
                    stage = code == 0 ? 0 : (code == 1 ? 1 : 2);
                    if (!constant_known[l][2 * stage][p] || !constant_known[l][2 * stage + 1][p])
                        problem($sformatf("frame at %0d lane %0d pixel %0d stage %0d uses unloaded constants",
                                          starts[k], l, p, stage));
                    offset_field = constants[l][2 * stage][p];
                    gain_field = constants[l][2 * stage + 1][p];
                    parity = odd_parity(offset_field) || odd_parity(gain_field);
                    masked = offset_field[14] || missing || code == MASKED_CODE;
                    energy[p] = calibrate(sample, offset_field[13:0], gain_field[14:0]);
                    clipped = 0;
                    if (dark && valid) begin
                        if (mean_known[l][p] != 2'b11 || variance_known[l][p] != 2'b11)
                            problem($sformatf("dark frame at %0d lane %0d pixel %0d uses unloaded tracking memory",
                                              starts[k], l, p));
                        track_pixel(sample, mean_memory[l][p], variance_memory[l][p],
                                    settings[REG_CLIP_K], settings[REG_CLIP_MIN], shift,
                                    new_mean, new_variance, clipped);
                        mean_memory[l][p] = new_mean;
                        variance_memory[l][p] = new_variance;
                    end
                    flags[p] = {missing, dark, 1'b0, clipped, parity, masked, 2'(code)};
                    if (p <= LAST_REPORTED_SLOT) begin
                        if (parity) flag_events[k][4 * l + LANE_PARITY] = 1'b1;
                        if (missing) flag_events[k][4 * l + LANE_FRAME_LENGTH] = 1'b1;
                        if (code == MASKED_CODE) flag_events[k][4 * l + LANE_SPARE] = 1'b1;
                    end else begin
                        if (parity) frame.lane_tail[4 * l + LANE_PARITY] = 1'b1;
                        if (missing) frame.lane_tail[4 * l + LANE_FRAME_LENGTH] = 1'b1;
                        if (code == MASKED_CODE) frame.lane_tail[4 * l + LANE_SPARE] = 1'b1;
                    end
                end

                for (int g = 0; g < SLOTS / GROUP; g++) begin
                    for (int i = 0; i < GROUP; i++) group[i] = energy[GROUP * g + i];
                    median = lower_median(group);
                    for (int i = 0; i < GROUP; i++) begin
                        corrected = saturate20(longint'(group[i]) - longint'(median));
                        photon_count(corrected, settings[REG_RECIP], count, saturated);
                        energy_word = energy_fp16(corrected);
                        if (flags[GROUP * g + i][2]) begin
                            count = 0;
                            saturated = 0;
                            energy_word = 16'h0000;
                        end
                        flags[GROUP * g + i][5] = saturated;
                        frame.result[l][GROUP * g + i] = {energy_word, 8'(count), flags[GROUP * g + i]};
                    end
                end
            end
            frame.dark = lanes_dark != 0;
            frame_dark.push_back(lanes_dark);
            if (lanes_dark != 0) last_any_dark_start = starts[k];

            frame.beats[0] = '0;
            frame.beats[0][127:120] = TYPE_FRAME;
            frame.beats[0][111:96] = 16'(frame.number);
            frame.beats[0][88] = frame.dark;
            for (int p = 0; p < SLOTS; p++) begin
                frame.beats[p + 1] = {frame.result[3][p], frame.result[2][p], frame.result[1][p], frame.result[0][p]};
            end
            frame.beats[FRAME_BEATS - 1] = '0;
            frame.beats[FRAME_BEATS - 1][127:120] = TYPE_TRAILER;
            frame.beats[FRAME_BEATS - 1][TRAILER_NUMBER +: 16] = 16'(frame.number);
        endfunction

        function automatic bit [15:0] frame_settings_one(int lane, longint start, int index);
            bit [15:0] value;
            value = register_reset(index);
            foreach (register_writes[i]) begin
                if (register_writes[i].lane == lane && register_writes[i].register_index == index &&
                    register_writes[i].cycle <= start - CFG_LEAD)
                    value = register_writes[i].value;
            end
            return value;
        endfunction

        // the lanes' dark settings and the slots that carry a word, for the white-box checks
        function void describe_slots(int k, expected_frame frame);
            int index;
            frame.lane_dark = frame_dark[k];
            for (int l = 0; l < LANES; l++) begin
                for (int p = 0; p < SLOTS; p++) frame.present[l][p] = frame_slot(k, l, p, index);
            end
        endfunction

        function settings_t frame_settings(int lane, longint start);
            settings_t settings;
            for (int r = 0; r < 4; r++) settings[r] = frame_settings_one(lane, start, r);
            return settings;
        endfunction

        // lane memory and register accesses

        function void read_done(access_t item, longint cycle, bit [15:0] value);
            expected_readback packet;
            packet = current.readbacks[item.readback];
            packet.words[item.word] = value;
            packet.done++;
            packet.last_issue = cycle;
            if (packet.done == packet.count + 1 && holder_readback == item.readback) begin
                holder_min = cycle + 2;
                holder_max = free_window(cycle + READ_ALLOWANCE) + 4;
            end
        endfunction

        function bit [15:0] perform_access(access_t item, longint cycle);
            int field;
            int pixel;
            bit [15:0] value;
            field = item.address[13:9];
            pixel = item.address[8:0];
            value = 16'h0000;
            if (field == 31) begin
                if (item.write) begin
                    register_write_t entry;
                    if (pixel < 4) begin
                        entry.cycle = cycle;
                        entry.lane = item.lane;
                        entry.register_index = pixel;
                        entry.value = item.data & register_mask(pixel);
                        pending_registers[item.lane][pixel] = entry.value;
                        register_writes.push_back(entry);
                    end
                end else if (pixel < 4) begin
                    value = pending_registers[item.lane][pixel];
                end
            end else if (field < 6) begin
                if (item.write) begin
                    constants[item.lane][field][pixel] = item.data;
                    constant_known[item.lane][field][pixel] = 1;
                end else begin
                    if (!constant_known[item.lane][field][pixel])
                        problem($sformatf("read of unloaded constant at %0d", cycle));
                    value = constants[item.lane][field][pixel];
                end
            end else if (field == 6 || field == 7) begin
                if (item.write) begin
                    if (field == 6) mean_memory[item.lane][pixel][15:0] = item.data;
                    else mean_memory[item.lane][pixel][31:16] = item.data;
                    mean_known[item.lane][pixel][field - 6] = 1'b1;
                end else begin
                    if (!mean_known[item.lane][pixel][field - 6]) problem($sformatf("read of unloaded mean at %0d", cycle));
                    value = field == 6 ? mean_memory[item.lane][pixel][15:0] : mean_memory[item.lane][pixel][31:16];
                end
            end else if (field == 8 || field == 9) begin
                if (item.write) begin
                    if (field == 8) variance_memory[item.lane][pixel][15:0] = item.data;
                    else variance_memory[item.lane][pixel][31:16] = item.data;
                    variance_known[item.lane][pixel][field - 8] = 1'b1;
                end else begin
                    if (!variance_known[item.lane][pixel][field - 8]) problem($sformatf("read of unloaded variance at %0d", cycle));
                    value = field == 8 ? variance_memory[item.lane][pixel][15:0] : variance_memory[item.lane][pixel][31:16];
                end
            end
            return value;
        endfunction

        function void apply_access(access_t item, longint cycle);
            applied_access_t record;
            record.cycle = cycle;
            record.access = item;
            record.value = perform_access(item, cycle);
            record.forced = 0;
            record.dropped = 0;
            record.lane_cycle = -1;
            current.applied.push_back(record);
            if (!item.write) read_done(item, cycle, record.value);
        endfunction

        // Accesses that the bench presents at a lane's ports itself, judged by the lane's own
        // drop rule: a memory access in a frame's slots, or a tracking memory access in the
        // write-back cycles after a dark frame, is dropped and flagged.
        lane_request_t lane_requests[$];
        int lane_requests_made;

        function void lane_access(longint lane_cycle, int lane, bit write, bit [13:0] address, bit [15:0] data);
            lane_request_t request;
            request.lane_cycle = lane_cycle;
            request.lane = lane;
            request.write = write;
            request.address = address;
            request.data = data;
            lane_requests.push_back(request);
            lane_requests_made++;
        endfunction

        function void lane_requests_at(longint cycle, ref bit [15:0] flag_events[$]);
            lane_request_t request;
            applied_access_t record;
            int k;
            int slot;
            for (int r = 0; r < lane_requests.size(); r++) begin
                request = lane_requests[r];
                if (request.lane_cycle - LANE_START != cycle) continue;
                record.access = make_access(request.lane, request.address, request.write, request.data, cycle);
                record.forced = 1;
                record.lane_cycle = request.lane_cycle;
                record.cycle = cycle;
                record.value = 16'h0000;
                record.dropped = 0;
                k = -1;
                foreach (starts[f]) if (starts[f] <= cycle) k = f;
                slot = k >= 0 ? int'(cycle - starts[k]) : SLOTS + TRACK_WRITE_LIMIT + 1;
                if (record.access.memory && slot < SLOTS) record.dropped = 1;
                if (record.access.tracking && frame_dark.size() > k && k >= 0 && frame_dark[k][request.lane] &&
                    slot < SLOTS + TRACK_WRITE_LIMIT)
                    record.dropped = 1;
                if (record.dropped) begin
                    while (flag_events.size() <= k + 1) flag_events.push_back(16'h0);
                    if (slot <= LAST_REPORTED_SLOT) flag_events[k][4 * request.lane + LANE_CFG_IN_FRAME] = 1'b1;
                    else current.frames[k].lane_tail[4 * request.lane + LANE_CFG_IN_FRAME] = 1'b1;
                end else begin
                    // a register write presented in lane cycle u counts like a word at pin slot u - 7
                    record.value = perform_access(record.access, request.lane_cycle - LANE_START + 1 - CFG_LEAD);
                end
                current.applied.push_back(record);
            end
        endfunction

        // Values forced on the lanes' res_valid and res_sof. A cycle with a forced value that
        // breaks the result check is an event of top flag 3; every other cycle follows the schedule.
        result_force_t result_forces[$];
        int result_forces_made;

        function void lane_result_force(longint cycle, int lane, bit sof, bit value, bit counted);
            result_force_t item;
            item.cycle = cycle;
            item.lane = lane;
            item.sof = sof;
            item.value = value;
            result_forces.push_back(item);
            if (counted) result_forces_made++;
        endfunction

        function bit result_forced(longint cycle, int lane);
            foreach (result_forces[i]) if (result_forces[i].cycle == cycle && result_forces[i].lane == lane) return 1;
            return 0;
        endfunction

        function bit scheduled_result(longint cycle, bit sof);
            foreach (starts[k]) begin
                if (sof && cycle == starts[k] + RESULT_START) return 1;
                if (!sof && cycle >= starts[k] + RESULT_START && cycle < starts[k] + RESULT_START + SLOTS) return 1;
            end
            return 0;
        endfunction

        function void result_events(longint end_cycle);
            bit valid[LANES];
            bit sof[LANES];
            bit header_due;
            bit broken;
            longint cycle;
            foreach (result_forces[i]) begin
                cycle = result_forces[i].cycle;
                if (cycle < epoch_first || cycle > end_cycle) continue;
                current.result_forces.push_back(result_forces[i]);
                header_due = scheduled_result(cycle, 1);
                for (int l = 0; l < LANES; l++) begin
                    valid[l] = scheduled_result(cycle, 0);
                    sof[l] = header_due;
                end
                foreach (result_forces[j]) begin
                    if (result_forces[j].cycle != cycle) continue;
                    if (result_forces[j].sof) sof[result_forces[j].lane] = result_forces[j].value;
                    else valid[result_forces[j].lane] = result_forces[j].value;
                end
                broken = 0;
                for (int l = 0; l < LANES; l++) begin
                    if (sof[l] != header_due) broken = 1;
                    if (valid[l] != valid[0]) broken = 1;
                end
                if (broken) top_event(cycle, FLAG_LANE_RESULT);
            end
        endfunction

        function bit may_issue(access_t item, longint cycle);
            if (!item.memory) return 1;
            if (in_frame_window(cycle)) return 0;
            if (item.tracking && last_dark_start[item.lane] >= 0 && cycle < last_dark_start[item.lane] + DARK_HOLD)
                return 0;

            // A dark frame on another lane only: whether the hold covers this lane is not specified.
            if (item.tracking && last_any_dark_start >= 0 && cycle < last_any_dark_start + DARK_HOLD &&
                last_dark_start[item.lane] != last_any_dark_start)
                problem($sformatf("tracking access to lane %0d at %0d, after a frame dark on other lanes only",
                                  item.lane, cycle));
            return 1;
        endfunction

        function void enqueue(access_t item, longint cycle);
            if (queue.size() >= QUEUE_DEPTH) begin
                top_event(cycle, FLAG_PACKET);
                return;
            end
            queue.push_back(item);
            current.pushes++;
        endfunction

        function access_t make_access(int lane, bit [13:0] address, bit write, bit [15:0] data, longint cycle);
            access_t item;
            item.lane = lane;
            item.address = address;
            item.write = write;
            item.data = data;
            item.word_cycle = cycle;
            item.memory = address[13:9] < 5'd10;
            item.tracking = address[13:9] >= 6 && address[13:9] <= 9;
            item.readback = -1;
            item.word = 0;
            return item;
        endfunction

        // holder occupancy, with the uncertainty the specification leaves
        function int holder_state(longint cycle, longint minimum, longint maximum, bit busy);
            if (!busy) return 0;
            if (cycle <= minimum) return 1;
            if (!epoch_ready_high && cycle < maximum + 3000) return 2;
            if (cycle > maximum) return 0;
            return 2;
        endfunction

        // configuration packets
        int packet_state;
        int packet_operation;
        int packet_lane;
        int packet_count;
        bit [13:0] packet_address;
        int packet_remaining;

        function void packet_error(longint cycle);
            top_event(cycle, FLAG_PACKET);
            error_count++;
            packet_state = 0;
        endfunction

        function void configuration_word(bit [15:0] word, longint cycle);
            int state;
            case (packet_state)
                0: begin
                    packet_operation = word[15:14];
                    packet_lane = word[13:12];
                    packet_count = word[11:0];
                    if (packet_operation == 3) begin
                        packet_error(cycle);
                    end else if (packet_operation == 2) begin
                        expected_status status;
                        completed_count++;
                        state = holder_state(cycle, status_min, status_max, status_busy);
                        if (state == 2) problem($sformatf("status packet at %0d while the status holder may be occupied", cycle));
                        if (state != 0) begin
                            top_event(cycle, FLAG_PACKET);
                            uncertain_error_count++;
                        end else begin
                            status = new();
                            status.request = cycle;
                            status.accepted = accepted_count;
                            status.completed = completed_count;
                            status.errors = error_count;
                            status.errors_uncertain = uncertain_error_count;
                            current.statuses.push_back(status);
                            status_busy = 1;
                            status_min = cycle + 2;
                            status_max = free_window(cycle + 20) + 4;
                        end
                    end else if (packet_operation == 1 && packet_count > 7) begin
                        packet_error(cycle);
                    end else begin
                        packet_state = 1;
                    end
                end
                1: begin
                    if (word[15:14] != 0) begin
                        packet_error(cycle);
                    end else if (packet_operation == 1) begin
                        packet_state = 0;
                        completed_count++;
                        state = holder_state(cycle, holder_min, holder_max, holder_readback >= 0);
                        if (state == 2) problem($sformatf("read packet at %0d while the readback holder may be occupied", cycle));
                        if (queue.size() + packet_count + 1 > QUEUE_DEPTH)
                            problem($sformatf("read packet at %0d does not fit the access queue", cycle));
                        if (state != 0) begin
                            top_event(cycle, FLAG_PACKET);
                            uncertain_error_count++;
                        end else begin
                            expected_readback packet;
                            packet = new();
                            packet.request = cycle;
                            packet.lane = packet_lane;
                            packet.address = word[13:0];
                            packet.count = packet_count;
                            packet.done = 0;
                            packet.cancelled = 0;
                            foreach (packet.words[i]) packet.words[i] = 16'h0;
                            current.readbacks.push_back(packet);
                            holder_readback = current.readbacks.size() - 1;
                            holder_min = cycle + 1000000;
                            holder_max = cycle + 1000000;
                            current.pushes++;
                            for (int i = 0; i <= packet_count; i++) begin
                                access_t item;
                                item = make_access(packet_lane, 14'(word[13:0] + i), 0, 16'h0, cycle);
                                item.readback = holder_readback;
                                item.word = i;
                                queue.push_back(item);
                            end
                        end
                    end else begin
                        packet_address = word[13:0];
                        packet_remaining = packet_count + 1;
                        packet_state = 2;
                    end
                end
                default: begin
                    enqueue(make_access(packet_lane, packet_address, 1, word, cycle), cycle);
                    packet_address = packet_address + 1;
                    packet_remaining--;
                    if (packet_remaining == 0) begin
                        packet_state = 0;
                        completed_count++;
                    end
                end
            endcase
        endfunction

        // accesses still queued at a frame start are dropped, and dropped reads return 0
        function void drop_queued(longint cycle);
            bit dropped;
            dropped = 0;
            for (int q = 0; q < queue.size(); q++) begin
                if (queue[q].memory) begin
                    if (!queue[q].write) read_done(queue[q], cycle, 16'h0000);
                    dropped = 1;
                end
            end
            for (int q = queue.size() - 1; q >= 0; q--) if (queue[q].memory) queue.delete(q);
            if (dropped) top_event(cycle, FLAG_PACKET);
        endfunction

        function void end_epoch(longint end_cycle);
            bit [15:0] flag_events[$];
            int k;
            int report;
            int index;
            bit consumed[][LANES];
            expected_frame frame;

            if (!epoch_open) return;
            epoch_open = 0;
            current = new();
            current.first_cycle = epoch_first;
            current.end_cycle = end_cycle;
            current.ready_high = epoch_ready_high;
            starts.delete();
            frame_delay.delete();
            frame_reject_slot.delete();
            growth_flags.delete();
            frame_dark.delete();
            queue.delete();
            register_writes.delete();
            for (int l = 0; l < LANES; l++) begin
                for (int r = 0; r < 4; r++) pending_registers[l][r] = register_reset(r);
                last_dark_start[l] = -1;
            end
            last_any_dark_start = -1;
            accepted_count = 0;
            completed_count = 0;
            error_count = 0;
            uncertain_error_count = 0;
            holder_readback = -1;
            status_busy = 0;
            packet_state = 0;

            find_frames();
            result_events(end_cycle);

            // time-stepped control
            for (int i = 0; i < slots.size(); i++) begin
                longint cycle;
                cycle = slots[i].cycle;
                k = accepted_at(cycle);
                if (k >= 0) begin
                    drop_queued(cycle);
                    frame = new();
                    frame.start = cycle;
                    frame.number = k;
                    frame.delay = frame_delay[k];
                    process_frame(k, frame, flag_events);
                    describe_slots(k, frame);
                    current.frames.push_back(frame);
                    accepted_count++;
                end

                lane_requests_at(cycle, flag_events);

                if (slots[i].valid[0] && slots[i].cfg) configuration_word(slots[i].data[15:0], cycle);
                else if (slot_valid(i, 0) && packet_state != 0) packet_error(cycle);

                if (queue.size() > 0 && may_issue(queue[0], cycle)) begin
                    apply_access(queue[0], cycle);
                    queue.pop_front();
                end

                if (status_busy && cycle > status_max) status_busy = 0;
                if (holder_readback >= 0 && cycle > holder_max) holder_readback = -1;
            end

            // words outside every frame
            consumed = new[slots.size()];
            foreach (consumed[i]) foreach (consumed[i][l]) consumed[i][l] = 0;
            foreach (starts[f]) begin
                for (int l = 0; l < LANES; l++) begin
                    for (int p = 0; p < SLOTS; p++) begin
                        index = int'(starts[f] - epoch_first) + 2 - frame_delay[f][l] + p;
                        if (index >= 0 && index < slots.size()) consumed[index][l] = 1;
                    end
                end
            end
            for (int i = 0; i < slots.size(); i++) begin
                for (int l = 0; l < LANES; l++) begin
                    if (slot_valid(i, l) && !consumed[i][l]) begin
                        report = -1;
                        foreach (starts[f]) begin
                            if (report < 0 && starts[f] + 2 - frame_delay[f][l] > slots[i].cycle) report = f;
                        end
                        if (report >= 0) begin
                            while (flag_events.size() <= report) flag_events.push_back(16'h0);
                            flag_events[report][4 * l + LANE_FRAME_LENGTH] = 1'b1;
                        end
                    end
                end
            end
            foreach (current.frames[f]) begin
                current.frames[f].lane_flags = f < flag_events.size() ? flag_events[f] : 16'h0;
            end

            foreach (current.readbacks[r]) begin
                expected_readback packet;
                packet = current.readbacks[r];
                packet.header = '0;
                packet.header[127:120] = TYPE_READBACK;
                packet.header[113:112] = 2'(packet.lane);
                packet.header[109:96] = packet.address;
                packet.header[90:88] = 3'(packet.count);
                packet.body = '0;
                for (int w = 0; w <= packet.count; w++) packet.body[16 * w +: 16] = packet.words[w];
                // accesses still queued at a reset are lost with the packet
                if (packet.done != packet.count + 1) packet.cancelled = 1;
            end
            epochs.push_back(current);
        endfunction

    endclass

endpackage
