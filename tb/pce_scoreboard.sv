`timescale 1ns/1ps

// Output monitor and scoreboard of the top-level testbench
package pce_scoreboard_pkg;

    import pce_model_pkg::*;

    class pce_scoreboard;

        int mismatches;
        int checking_epoch;
        longint now;

        // monitor state
        bit holding;
        bit [127:0] held_data;
        bit held_last;
        longint held_cycle;
        observed_epoch observed[$];
        observed_epoch observing;
        observed_packet packet_open;

        // figures of the workload
        int header_numbers[$];
        int header_cycles[$];
        int worst_latency;

        function new();
            mismatches = 0;
            checking_epoch = -1;
            holding = 0;
            worst_latency = 0;
        endfunction

        function void mismatch(string text);
            mismatches++;
            if (mismatches > 40) return;
            if (checking_epoch >= 0) $display("MISMATCH in epoch %0d: %s", checking_epoch, text);
            else $display("MISMATCH at edge %0d: %s", now, text);
        endfunction

        // monitor

        function void open_epoch();
            observing = new();
            packet_open = null;
            holding = 0;
        endfunction

        function void close_epoch(longint last_seen, bit by_reset, bit loss_allowed);
            if (observing == null) return;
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

        // outputs as they stand after the edge that presents them
        function void sample(logic valid, logic [127:0] data, logic last, bit judged);
            if (!judged) begin
                if (valid !== 1'b0) mismatch("out_valid is not low during reset");
                return;
            end
            if ($isunknown(valid)) begin
                mismatch("out_valid is unknown");
                return;
            end
            if (holding) begin
                if (valid !== 1'b1 || data !== held_data || last !== held_last)
                    mismatch("output beat changed or fell while out_ready was low");
            end else if (valid === 1'b1) begin
                if ($isunknown(data) || $isunknown(last)) mismatch("out_data or out_last unknown with out_valid high");
                holding = 1;
                held_data = data;
                held_last = last;
                held_cycle = now;
            end
        endfunction

        // the beat on the outputs moves at the next edge when ready is high
        function void commit(logic ready);
            if (!holding || ready !== 1'b1 || observing == null) return;
            holding = 0;
            if (packet_open == null) begin
                packet_open = new();
                packet_open.complete = 0;
            end
            packet_open.beats.push_back(held_data);
            packet_open.cycles.push_back(held_cycle);
            packet_open.taken.push_back(now + 1);
            if (held_last) begin
                packet_open.complete = 1;
                observing.packets.push_back(packet_open);
                packet_open = null;
            end
        endfunction

        // checks

        function void check_frames(epoch_result expected, observed_epoch seen, observed_packet frames[$]);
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
            longint formed;
            bit result_expected;
            bit definite;
            bit maybe;
            bit seen_flag;
            int latency;

            lane_definite = 16'h0;
            lane_maybe = 16'h0;
            overflow_pending = 0;
            next_number = 0;
            event_state = new[expected.top_events.size()];
            foreach (event_state[i]) event_state[i] = 0;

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
                if (trailer[TRAILER_NUMBER +: 16] !== 16'(number))
                    mismatch($sformatf("frame %0d trailer frame number %0d", number, trailer[TRAILER_NUMBER +: 16]));
                if (trailer_spare_bits(trailer) !== 128'h0)
                    mismatch($sformatf("frame %0d trailer has unused bits set: %h", number, trailer_spare_bits(trailer)));

                // lane chains
                lane_seen = trailer[TRAILER_LANE_FLAGS +: 16];
                if (!early) begin
                    lane_expected = lane_definite | frame.lane_flags;
                    lane_limit = lane_expected | lane_maybe | frame.lane_tail;
                    lane_definite = frame.lane_tail & ~lane_seen;
                    lane_maybe = frame.lane_tail & lane_seen;
                end else if (data_beats < 440) begin
                    // the readout after slot 479 has not happened yet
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

                // A beat is formed two cycles before it appears with out_ready high, the header in
                // cycle S + 34 and each later beat one cycle after the one before, so a trailer
                // after n data beats is formed in cycle S + 35 + n. The lane result flag is exact:
                // an event before that cycle is in this trailer, one in it or later in the next.
                formed = frame.start + HEADER_DELAY - 1 + data_beats;
                result_expected = 0;
                foreach (expected.top_events[e]) begin
                    if (expected.top_events[e].flag != FLAG_LANE_RESULT || event_state[e] == 2) continue;
                    if (expected.top_events[e].cycle < formed) begin
                        result_expected = 1;
                        event_state[e] = 2;
                    end
                end
                if (trailer[TRAILER_TOP_FLAGS + FLAG_LANE_RESULT] !== result_expected)
                    mismatch($sformatf("frame %0d trailer lane_result flag %b, expected %b (formed in cycle %0d)",
                                       number, trailer[TRAILER_TOP_FLAGS + FLAG_LANE_RESULT], result_expected, formed));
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

        // a whole frame packet, not closed early, of a frame that the model knows
        function bit timed_frame(epoch_result expected, observed_packet packet);
            bit [127:0] trailer;
            if (packet.beats[0][127:120] != TYPE_FRAME || !packet.complete) return 0;
            if (packet.beats.size() != FRAME_BEATS) return 0;
            if (int'(packet.beats[0][111:96]) >= expected.frames.size()) return 0;
            trailer = packet.beats[FRAME_BEATS - 1];
            return trailer[127:120] == TYPE_TRAILER && !trailer[TRAILER_EARLY];
        endfunction

        // FIFO pace. Frame beats are formed at fixed cycles, and the FIFO must present a beat in
        // every cycle in which it holds one. So a frame beat that follows a frame beat is first
        // presented at its nominal edge or at the edge that took the beat before, whichever is
        // later, with any out_ready. A readback or status packet in between ends the comparison.
        function void check_beat_pace(epoch_result expected, observed_epoch seen);
            observed_packet packet;
            observed_packet preceding;
            int number;
            longint nominal;
            longint previous_taken;
            longint wanted;
            preceding = null;
            foreach (seen.packets[k]) begin
                packet = seen.packets[k];
                if (!timed_frame(expected, packet)) begin
                    preceding = null;
                    continue;
                end
                number = int'(packet.beats[0][111:96]);

                // In Verilator 5.046 an && with a handle compare, such as i == 0 && preceding == null,
                // gives 1 with the handle set, so the first index carries that test.
                for (int i = preceding == null ? 1 : 0; i < FRAME_BEATS; i++) begin
                    previous_taken = i > 0 ? packet.taken[i - 1] : preceding.taken[preceding.taken.size() - 1];
                    nominal = expected.frames[number].start + HEADER_DELAY + i;
                    wanted = previous_taken > nominal ? previous_taken : nominal;
                    if (packet.cycles[i] != wanted) begin
                        mismatch($sformatf("frame %0d beat %0d first presented at edge %0d, expected %0d (nominal %0d, beat before taken at %0d)",
                                           number, i, packet.cycles[i], wanted, nominal, previous_taken));
                        break;
                    end
                end
                preceding = packet;
            end
        endfunction

        function void check_readbacks(epoch_result expected, observed_epoch seen, observed_packet packets[$]);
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

        function void check_statuses(epoch_result expected, observed_epoch seen, observed_packet packets[$],
                                     observed_packet frames[$]);
            bit [127:0] header;
            bit [127:0] body;
            int dropped;
            int closed;
            int number;
            int last_number;
            bit fate_known;
            expected_status status;
            header = '0;
            header[127:120] = TYPE_STATUS;
            foreach (packets[i]) begin
                if (i >= expected.statuses.size()) begin
                    mismatch("unexpected status packet");
                    continue;
                end
                status = expected.statuses[i];
                if (packets[i].beats.size() != 2 || !packets[i].complete) begin
                    if (!(seen.ended_by_reset && !packets[i].complete)) mismatch("status packet is not two beats");
                    continue;
                end
                body = packets[i].beats[1];
                if (packets[i].beats[0] !== header) mismatch($sformatf("status header %h", packets[i].beats[0]));
                if (packets[i].cycles[0] <= status.request)
                    mismatch($sformatf("status packet at %0d before its request at %0d", packets[i].cycles[0], status.request));
                if (body[15:0] != 16'(status.accepted))
                    mismatch($sformatf("status accepted frames %0d, expected %0d", body[15:0], status.accepted));
                if (body[63:48] != 16'(status.completed) && body[63:48] != 16'(status.completed - 1))
                    mismatch($sformatf("status completed packets %0d, expected %0d or %0d", body[63:48],
                                       status.completed - 1, status.completed));
                if (body[79:64] < 16'(status.errors) || body[79:64] > 16'(status.errors + status.errors_uncertain))
                    mismatch($sformatf("status packet errors %0d, expected %0d to %0d", body[79:64], status.errors,
                                       status.errors + status.errors_uncertain));
                if (body[127:80] !== '0) mismatch("status body has unused bits set");

                // frame fates from the observed stream, when they are settled at the request
                dropped = 0;
                closed = 0;
                fate_known = 1;
                last_number = -1;
                foreach (frames[f]) begin
                    number = int'(frames[f].beats[0][111:96]);
                    if (number >= expected.frames.size()) continue;
                    if (expected.frames[number].start + TRAILER_DELAY + 20 >= status.request) continue;
                    dropped += number - last_number - 1;
                    last_number = number;
                    if (frames[f].complete && frames[f].beats[frames[f].beats.size() - 1][TRAILER_EARLY]) closed++;
                end
                // settled frames after the last one seen never reached the output
                foreach (expected.frames[f]) begin
                    if (f > last_number && expected.frames[f].start + TRAILER_DELAY + 20 < status.request) begin
                        if (seen.ended_by_reset) fate_known = 0;
                        else dropped++;
                    end
                end
                foreach (expected.frames[f]) begin
                    if (expected.frames[f].start + HEADER_DELAY - 10 <= status.request &&
                        expected.frames[f].start + TRAILER_DELAY + 20 >= status.request && seen.loss_allowed)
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

        function void check_epoch(epoch_result expected, observed_epoch seen);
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
            check_beat_pace(expected, seen);
            check_readbacks(expected, seen, readbacks);
            check_statuses(expected, seen, statuses, frames);
        endfunction

        function void print_expected(pce_model model);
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

        function void summarize();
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

        function void finish(pce_model model, bit verbose);
            if (verbose) print_expected(model);
            foreach (model.problems[i]) mismatch($sformatf("stimulus: %s", model.problems[i]));
            if (model.epochs.size() != observed.size()) mismatch("epoch count differs between model and monitor");
            summarize();
            foreach (observed[e]) begin
                checking_epoch = e;
                if (e < model.epochs.size()) check_epoch(model.epochs[e], observed[e]);
            end
            checking_epoch = -1;
        endfunction

        // tracking must have followed the step and clipped the flat pixel for the dark run to mean anything
        function void check_dark_intent(pce_model model);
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

        function void report_figures();
            int steady;
            int spacing;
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
        endfunction

    endclass

    // Checks that other bench files add, judged after the output stream
    virtual class pce_extra_check;
        pure virtual function void finish(pce_model model, pce_scoreboard board);
    endclass

    pce_extra_check extra_checks[$];

endpackage
