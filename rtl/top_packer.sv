// Output packer: result capture, frame, readback and status packets, and the CRC.
// The frame schedule runs from the accepted start at the pins, counted by the frame age,
// so the header is formed in the cycle before the lanes' first result is captured. A beat
// is formed into the beat register, then into the write register that feeds the FIFO,
// where the trailer takes its CRC. Every decision against the FIFO's free entries is taken
// as the beat is formed, with the beats in both registers counted as used.
module top_packer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [127:0] res_data,
    input  logic [9:0]   frame_age,
    input  logic         frame_seen,
    input  logic [15:0]  accepted_frames,
    input  logic         dark_frame,
    input  logic         readback_ready,
    input  logic [1:0]   readback_lane,
    input  logic [13:0]  readback_addr,
    input  logic [2:0]   readback_count,
    input  logic [127:0] readback_words,
    output logic         readback_taken,
    input  logic         status_request,
    input  logic [15:0]  packets_completed,
    input  logic [15:0]  packets_failed,
    input  logic [15:0]  lane_flags,
    input  logic [3:0]   top_flags,
    output logic         trailer_written,
    output logic         overflow_event,
    output logic         packet_event,
    input  logic [9:0]   sram_count,
    input  logic         bypass_ok,
    output logic         w_write,
    output logic         w_bypass,
    output logic         w_last,
    output logic [127:0] w_data,
    output logic [63:0]  bypass_low
);

    localparam int HEADER_AGE = 32;
    localparam int ENTRIES = 512;
    localparam int LAST_SLOT = 511;
    localparam logic [7:0] TYPE_FRAME = 8'h01;
    localparam logic [7:0] TYPE_TRAILER = 8'h02;
    localparam logic [7:0] TYPE_READBACK = 8'h03;
    localparam logic [7:0] TYPE_STATUS = 8'h04;

    typedef enum logic [1:0] {
        FRAME_IDLE,
        FRAME_DATA,
        FRAME_TRAILER
    } frame_state_t;

    frame_state_t frame_state;
    frame_state_t frame_state_next;
    logic [8:0]   data_index;
    logic [15:0]  frame_number;
    logic [15:0]  frames_dropped;
    logic [15:0]  frames_closed;
    logic         packet_second;
    logic         packet_status;
    logic         status_busy;
    logic [79:0]  status_counts;

    logic         p1_valid;
    logic         p1_last;
    logic         p1_crc_start;
    logic         p1_crc_update;
    logic         p1_trailer;
    logic [127:0] p1_data;

    // Free entries
    logic [10:0] used;
    logic        room_frame;
    logic        room_packet;

    assign used = {1'b0, sram_count} + {10'd0, w_write} + {10'd0, p1_valid};
    assign room_frame = used <= 11'(ENTRIES - 2);
    assign room_packet = used <= 11'(ENTRIES - 3);

    // Frame schedule
    logic header_due;
    logic header_next;

    assign header_due = frame_seen && frame_age == 10'(HEADER_AGE);
    assign header_next = frame_seen && frame_age == 10'(HEADER_AGE - 1);

    // Result capture
    logic         capture_clk;
    logic [127:0] results;

    pce_clock_gate u_gate_capture (
        .clk       (clk),
        .enable    (header_due || frame_state == FRAME_DATA),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        results <= res_data;
    end

    // Beat forming
    logic         form_valid;
    logic         form_last;
    logic         form_crc_start;
    logic         form_crc_update;
    logic         form_trailer;
    logic [127:0] form_data;
    logic         closing;
    logic         header_drop;
    logic         start_packet;
    logic         form_second;
    logic         start_status;
    logic [15:0]  header_number;
    logic [127:0] trailer_beat;

    assign header_number = accepted_frames - 16'd1;
    assign start_status = !readback_ready;
    assign trailer_beat = {TYPE_TRAILER, 15'd0, closing, 4'd0, top_flags | {3'd0, closing},
        lane_flags, frame_number, 64'd0};

    always_comb begin
        form_valid = 1'b0;
        form_last = 1'b0;
        form_crc_start = 1'b0;
        form_crc_update = 1'b0;
        form_trailer = 1'b0;
        form_data = '0;
        closing = 1'b0;
        header_drop = 1'b0;
        start_packet = 1'b0;
        form_second = 1'b0;
        frame_state_next = frame_state;

        if (header_due) begin
            if (room_frame) begin
                form_valid = 1'b1;
                form_crc_start = 1'b1;
                form_data = {TYPE_FRAME, 8'd0, header_number, 7'd0, dark_frame, 88'd0};
                frame_state_next = FRAME_DATA;
            end else begin
                header_drop = 1'b1;
            end
        end else if (frame_state == FRAME_DATA) begin
            form_valid = 1'b1;
            if (room_frame) begin
                form_crc_update = 1'b1;
                form_data = results;
                if (data_index == 9'(LAST_SLOT)) begin
                    frame_state_next = FRAME_TRAILER;
                end
            end else begin
                closing = 1'b1;
                form_last = 1'b1;
                form_trailer = 1'b1;
                form_data = trailer_beat;
                frame_state_next = FRAME_IDLE;
            end
        end else if (frame_state == FRAME_TRAILER) begin
            form_valid = 1'b1;
            form_last = 1'b1;
            form_trailer = 1'b1;
            form_data = trailer_beat;
            frame_state_next = FRAME_IDLE;
        end else if (packet_second) begin
            form_valid = 1'b1;
            form_last = 1'b1;
            form_second = 1'b1;
            form_data = packet_status ? {48'd0, status_counts} : readback_words;
        end else if (!header_next && room_packet && (readback_ready || status_busy)) begin
            form_valid = 1'b1;
            start_packet = 1'b1;
            if (start_status) begin
                form_data = {TYPE_STATUS, 120'd0};
            end else begin
                form_data = {TYPE_READBACK, 6'd0, readback_lane, 2'd0, readback_addr, 5'd0,
                    readback_count, 88'd0};
            end
        end
    end

    assign trailer_written = form_trailer;
    assign readback_taken = form_second && !packet_status;

    // Frame and packet state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state <= FRAME_IDLE;
            data_index <= 9'd0;
            frame_number <= 16'd0;
            frames_dropped <= 16'd0;
            frames_closed <= 16'd0;
            packet_second <= 1'b0;
            packet_status <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            frame_state <= frame_state_next;
            if (header_due) begin
                data_index <= 9'd0;
                frame_number <= header_number;
            end else if (form_crc_update) begin
                data_index <= data_index + 9'd1;
            end
            if (header_drop) begin
                frames_dropped <= frames_dropped + 16'd1;
            end
            if (closing) begin
                frames_closed <= frames_closed + 16'd1;
            end
            if (start_packet) begin
                packet_second <= 1'b1;
                packet_status <= start_status;
            end else if (form_second) begin
                packet_second <= 1'b0;
            end
            overflow_event <= header_drop;
        end
    end

    // Status holder
    logic status_taken;
    logic status_capture;
    logic status_clk;

    assign status_taken = form_second && packet_status;
    assign status_capture = status_request && !status_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_busy <= 1'b0;
            packet_event <= 1'b0;
        end else begin
            if (status_capture) begin
                status_busy <= 1'b1;
            end else if (status_taken) begin
                status_busy <= 1'b0;
            end
            packet_event <= status_request && status_busy;
        end
    end

    pce_clock_gate u_gate_status (
        .clk       (clk),
        .enable    (status_capture),
        .scan_en   (scan_en),
        .gated_clk (status_clk)
    );

    always_ff @(posedge status_clk) begin
        status_counts <= {packets_failed, packets_completed, frames_closed, frames_dropped, accepted_frames};
    end

    // Beat register
    logic beat_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p1_last <= 1'b0;
            p1_crc_start <= 1'b0;
            p1_crc_update <= 1'b0;
            p1_trailer <= 1'b0;
        end else begin
            p1_valid <= form_valid;
            p1_last <= form_last;
            p1_crc_start <= form_crc_start;
            p1_crc_update <= form_crc_update;
            p1_trailer <= form_trailer;
        end
    end

    pce_clock_gate u_gate_beat (
        .clk       (clk),
        .enable    (form_valid),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        p1_data <= form_data;
    end

    // CRC of the header and data beats written
    logic [31:0] crc;

    top_crc32 u_crc (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (p1_crc_start),
        .update (p1_crc_update),
        .data   (p1_data),
        .crc    (crc)
    );

    // Write register
    logic write_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_write <= 1'b0;
            w_bypass <= 1'b0;
            w_last <= 1'b0;
        end else begin
            w_write <= p1_valid && !bypass_ok;
            w_bypass <= p1_valid && bypass_ok;
            w_last <= p1_last;
        end
    end

    // Bits 63:0 of a bypassed beat load a register of their own instead of the write register's
    // lower half, whose slices stand at the west memories' pins. The skid buffer then takes them
    // from the slot, and the west memories' read and write data do not both run to the output stage.
    logic         write_low_clk;
    logic         bypass_clk;
    logic [127:0] beat_data;

    assign beat_data = p1_trailer ? {p1_data[127:32], crc} : p1_data;

    pce_clock_gate u_gate_write (
        .clk       (clk),
        .enable    (p1_valid),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    pce_clock_gate u_gate_write_low (
        .clk       (clk),
        .enable    (p1_valid && !bypass_ok),
        .scan_en   (scan_en),
        .gated_clk (write_low_clk)
    );

    pce_clock_gate u_gate_bypass (
        .clk       (clk),
        .enable    (p1_valid && bypass_ok),
        .scan_en   (scan_en),
        .gated_clk (bypass_clk)
    );

    always_ff @(posedge write_clk) begin
        w_data[127:64] <= beat_data[127:64];
    end

    always_ff @(posedge write_low_clk) begin
        w_data[63:0] <= beat_data[63:0];
    end

    always_ff @(posedge bypass_clk) begin
        bypass_low <= beat_data[63:0];
    end

endmodule
