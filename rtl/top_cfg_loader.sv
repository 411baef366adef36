// Configuration access queue, lane configuration ports and readback holder.
// Requests from the decoder wait in a queue of 8 and leave in order, one access a cycle,
// through each lane's port registers. Memory accesses leave only outside the lanes'
// frame windows, and u_mean and u_var accesses also wait for the tracking write-back
// after a dark frame. The windows are counted from the accepted frame start at the pins.
// A request decided in cycle d is presented to the lane in cycle d + 1, and a word sampled
// at pin slot c reaches the decision in cycle c + 5.
module top_cfg_loader (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         request_valid,
    input  logic         request_read,
    input  logic [1:0]   request_lane,
    input  logic [13:0]  request_addr,
    input  logic [15:0]  request_data,
    input  logic         frame_accept,
    input  logic [9:0]   frame_age,
    input  logic         frame_seen,
    output logic [3:0]   cfg_valid,
    output logic [3:0]   cfg_write,
    output logic [55:0]  cfg_addr,
    output logic [63:0]  cfg_wdata,
    input  logic [3:0]   rb_valid,
    input  logic [63:0]  rb_data,
    output logic         readback_ready,
    output logic [1:0]   readback_lane,
    output logic [13:0]  readback_addr,
    output logic [2:0]   readback_count,
    output logic [127:0] readback_words,
    input  logic         readback_taken,
    output logic         dark_frame,
    output logic         packet_event
);

    localparam int DEPTH = 8;
    localparam int FRAME_FIRST = 2;
    localparam int FRAME_LAST = 513;
    localparam int TRACK_LAST = 525;
    localparam int DARK_LOAD = 2;
    localparam int DROP_AGE = 3;
    localparam logic [13:0] TRACK_ADDR = 14'h3E03;

    // Queue storage
    logic [1:0]  entry_lane [DEPTH];
    logic        entry_read [DEPTH];
    logic [13:0] entry_addr [DEPTH];
    logic [15:0] entry_data [DEPTH];
    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] entry_killed;
    logic [2:0]  write_ptr;
    logic [2:0]  read_ptr;
    logic [3:0]  entry_count;
    logic [2:0]  burst_index;

    logic        queue_full;
    logic        holder_busy;
    logic        push;
    logic        pop;
    logic        issue;

    assign queue_full = entry_count == 4'(DEPTH);
    assign push = request_valid && !queue_full && !(request_read && holder_busy);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        pce_clock_gate u_gate_entry (
            .clk       (clk),
            .enable    (push && write_ptr == 3'(i)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [1:0]  stored_lane;
        logic        stored_read;
        logic [13:0] stored_addr;
        logic [15:0] stored_data;

        always_ff @(posedge entry_clk) begin
            stored_lane <= request_lane;
            stored_read <= request_read;
            stored_addr <= request_addr;
            stored_data <= request_data;
        end

        assign entry_lane[i] = stored_lane;
        assign entry_read[i] = stored_read;
        assign entry_addr[i] = stored_addr;
        assign entry_data[i] = stored_data;
    end

    // Head of the queue
    logic [1:0]  head_lane;
    logic        head_read;
    logic [13:0] head_addr;
    logic [15:0] head_data;
    logic        head_valid;
    logic        head_killed;
    logic [13:0] access_addr;
    logic        burst_last;

    assign head_lane = entry_lane[read_ptr];
    assign head_read = entry_read[read_ptr];
    assign head_addr = entry_addr[read_ptr];
    assign head_data = entry_data[read_ptr];
    assign head_valid = entry_valid[read_ptr];
    assign head_killed = entry_killed[read_ptr];
    assign access_addr = head_addr + {11'd0, burst_index};
    assign burst_last = !head_read || burst_index == head_data[2:0];

    function automatic logic is_memory(input logic [4:0] field);
        return field <= 5'd9;
    endfunction

    function automatic logic is_tracking(input logic [4:0] field);
        return field >= 5'd6 && field <= 5'd9;
    endfunction

    // Frame windows
    // The previous frame's tracking hold can outlast the next start by up to 6 cycles,
    // so its end is kept apart from the new frame's age.
    logic [3:0] dark_pending;
    logic [3:0] dark_current;
    logic [3:0] dark_previous;
    logic       previous_hold;
    logic [2:0] previous_limit;
    logic       frame_block;
    logic [3:0] track_block;
    logic       head_blocked;
    logic       drop_now;

    assign frame_block = frame_seen && frame_age >= 10'(FRAME_FIRST) && frame_age <= 10'(FRAME_LAST);
    assign drop_now = frame_seen && frame_age == 10'(DROP_AGE);

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            track_block[lane] = dark_current[lane] && frame_seen && frame_age >= 10'(FRAME_FIRST)
                && frame_age <= 10'(TRACK_LAST);
            if (dark_previous[lane] && previous_hold && frame_age <= {7'd0, previous_limit}) begin
                track_block[lane] = 1'b1;
            end
        end
    end

    assign head_blocked = is_memory(access_addr[13:9])
        && (frame_block || (is_tracking(access_addr[13:9]) && track_block[head_lane]));
    assign issue = head_valid && !head_killed && !head_blocked;
    assign pop = head_valid && (head_killed || (issue && burst_last));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dark_current <= 4'd0;
            dark_previous <= 4'd0;
            previous_hold <= 1'b0;
            previous_limit <= 3'd0;
        end else begin
            if (frame_accept) begin
                dark_previous <= dark_current;
                previous_hold <= frame_seen && frame_age <= 10'(TRACK_LAST - 1);
                previous_limit <= 3'(10'(TRACK_LAST - 1) - frame_age);
            end
            if (frame_seen && frame_age == 10'(DARK_LOAD)) begin
                dark_current <= dark_pending;
            end
        end
    end

    assign dark_frame = |dark_current;

    // Queue control
    logic [DEPTH-1:0] kill_now;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (3'(i) == read_ptr) begin
                kill_now[i] = drop_now && entry_valid[i] && !entry_killed[i] && is_memory(access_addr[13:9]);
            end else begin
                kill_now[i] = drop_now && entry_valid[i] && !entry_killed[i] && is_memory(entry_addr[i][13:9]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry_killed <= '0;
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            entry_count <= 4'd0;
            burst_index <= 3'd0;
            packet_event <= 1'b0;
        end else begin
            entry_killed <= entry_killed | kill_now;
            if (pop) begin
                entry_valid[read_ptr] <= 1'b0;
                entry_killed[read_ptr] <= 1'b0;
                read_ptr <= read_ptr + 3'd1;
            end
            if (push) begin
                entry_valid[write_ptr] <= 1'b1;
                entry_killed[write_ptr] <= 1'b0;
                write_ptr <= write_ptr + 3'd1;
            end
            entry_count <= entry_count + {3'd0, push} - {3'd0, pop};
            if (pop) begin
                burst_index <= 3'd0;
            end else if (issue) begin
                burst_index <= burst_index + 3'd1;
            end
            packet_event <= (request_valid && !push) || (|kill_now);
        end
    end

    // Lane configuration ports
    for (genvar lane = 0; lane < 4; lane++) begin : g_port
        logic port_clk;
        logic port_issue;

        assign port_issue = issue && head_lane == 2'(lane);

        pce_clock_gate u_gate_port (
            .clk       (clk),
            .enable    (port_issue),
            .scan_en   (scan_en),
            .gated_clk (port_clk)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                cfg_valid[lane] <= 1'b0;
                dark_pending[lane] <= 1'b0;
            end else begin
                cfg_valid[lane] <= port_issue;
                if (port_issue && !head_read && access_addr == TRACK_ADDR) begin
                    dark_pending[lane] <= head_data[0];
                end
            end
        end

        logic        port_write;
        logic [13:0] port_addr;
        logic [15:0] port_wdata;

        always_ff @(posedge port_clk) begin
            port_write <= !head_read;
            port_addr <= access_addr;
            port_wdata <= head_data;
        end

        assign cfg_write[lane] = port_write;
        assign cfg_addr[14*lane +: 14] = port_addr;
        assign cfg_wdata[16*lane +: 16] = port_wdata;
    end

    // Readback capture
    logic [3:0]  rb_valid_captured;
    logic [63:0] rb_data_captured;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_valid_captured <= 4'd0;
        end else begin
            rb_valid_captured <= rb_valid;
        end
    end

    always_ff @(posedge clk) begin
        rb_data_captured <= rb_data;
    end

    // Readback holder
    logic       holder_claim;
    logic       holder_receive;
    logic [3:0] words_issued;
    logic [3:0] words_received;
    logic       issue_done;
    logic       holder_clk;

    assign holder_claim = push && request_read;
    assign holder_receive = holder_busy && rb_valid_captured[readback_lane];
    assign readback_ready = holder_busy && issue_done && words_received == words_issued;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holder_busy <= 1'b0;
            words_issued <= 4'd0;
            words_received <= 4'd0;
            issue_done <= 1'b0;
            readback_lane <= 2'd0;
            readback_addr <= 14'd0;
            readback_count <= 3'd0;
        end else if (holder_claim) begin
            holder_busy <= 1'b1;
            words_issued <= 4'd0;
            words_received <= 4'd0;
            issue_done <= 1'b0;
            readback_lane <= request_lane;
            readback_addr <= request_addr;
            readback_count <= request_data[2:0];
        end else begin
            if (readback_taken) begin
                holder_busy <= 1'b0;
            end
            if (issue && head_read) begin
                words_issued <= words_issued + 4'd1;
            end
            if (pop && head_read) begin
                issue_done <= 1'b1;
            end
            if (holder_receive) begin
                words_received <= words_received + 4'd1;
            end
        end
    end

    pce_clock_gate u_gate_holder (
        .clk       (clk),
        .enable    (holder_claim || holder_receive),
        .scan_en   (scan_en),
        .gated_clk (holder_clk)
    );

    always_ff @(posedge holder_clk) begin
        for (int i = 0; i < 8; i++) begin
            if (holder_claim) begin
                readback_words[16*i +: 16] <= 16'd0;
            end else if (words_received[2:0] == 3'(i)) begin
                readback_words[16*i +: 16] <= rb_data_captured[16*readback_lane +: 16];
            end
        end
    end

endmodule
