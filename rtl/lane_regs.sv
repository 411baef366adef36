// Lane settings, configuration decode, memory input registers and readback.
// Every memory input comes from a register here, loaded from the slot's fetch, the
// tracking write-back or a configuration access. A memory access during a frame, or a
// u_mean or u_var access in the 12 cycles after a dark frame, is dropped and flagged.
// Settings are written to a pending copy, and each accepted frame start takes a frame
// copy of them. Reads answer five cycles after they are presented, in order.
module lane_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [13:0] cfg_addr,
    input  logic [15:0] cfg_wdata,
    input  logic        slot_valid,
    input  logic        slot_first,
    input  logic        slot_last,
    input  logic [8:0]  slot_index,
    input  logic        track_read,
    input  logic        track_write,
    input  logic [8:0]  track_write_index,
    input  logic [23:0] track_mean,
    input  logic [31:0] track_variance,
    input  logic [63:0] const_a_word,
    input  logic [31:0] const_b_word,
    input  logic [31:0] mean_word,
    input  logic [31:0] variance_word,
    output logic        const_a_enable,
    output logic        const_a_write,
    output logic [8:0]  const_a_addr,
    output logic [15:0] const_a_wdata,
    output logic [3:0]  const_a_field,
    output logic        const_b_enable,
    output logic        const_b_write,
    output logic [8:0]  const_b_addr,
    output logic [15:0] const_b_wdata,
    output logic [1:0]  const_b_field,
    output logic        mean_read_enable,
    output logic [8:0]  mean_read_addr,
    output logic        mean_write_enable,
    output logic [8:0]  mean_write_addr,
    output logic [31:0] mean_wdata,
    output logic [1:0]  mean_half,
    output logic        variance_read_enable,
    output logic [8:0]  variance_read_addr,
    output logic        variance_write_enable,
    output logic [8:0]  variance_write_addr,
    output logic [31:0] variance_wdata,
    output logic [1:0]  variance_half,
    output logic        const_read_done,
    output logic        track_read_done,
    output logic        pending_dark,
    output logic [15:0] frame_recip,
    output logic [7:0]  frame_clip_k,
    output logic [15:0] frame_clip_min,
    output logic        frame_dark,
    output logic [3:0]  frame_shift,
    output logic        cfg_in_frame_event,
    output logic        readback_valid,
    output logic [15:0] readback_data
);

    // Readback sources
    localparam logic [3:0] SOURCE_DATA = 4'd0;
    localparam logic [3:0] SOURCE_CONST = 4'd1;
    localparam logic [3:0] SOURCE_MEAN = 4'd7;
    localparam logic [3:0] SOURCE_VARIANCE = 4'd9;

    logic [4:0]  field;
    logic [8:0]  index;
    logic        is_const_a;
    logic        is_const_b;
    logic        is_mean;
    logic        is_variance;
    logic        is_register;
    logic        is_memory;
    logic        is_track_memory;
    logic        drop;
    logic        access;
    logic        register_write;

    logic [3:0]  hold_count;

    logic [15:0] recip_pending;
    logic [7:0]  clip_k_pending;
    logic [15:0] clip_min_pending;
    logic [3:0]  shift_pending;

    logic [15:0] register_data;
    logic [3:0]  read_source;
    logic [4:2]  read_valid;
    logic [3:0]  source_stage [2:4];
    logic [15:0] data_stage [2:4];

    // Decode
    assign field = cfg_addr[13:9];
    assign index = cfg_addr[8:0];
    assign is_const_a = (field <= 5'd3);
    assign is_const_b = (field == 5'd4) || (field == 5'd5);
    assign is_mean = (field == 5'd6) || (field == 5'd7);
    assign is_variance = (field == 5'd8) || (field == 5'd9);
    assign is_register = (field == 5'd31);
    assign is_memory = (field <= 5'd9);
    assign is_track_memory = is_mean || is_variance;

    // Drop rule
    assign drop = cfg_valid && is_memory && (slot_valid || (is_track_memory && (hold_count != 4'd0)));
    assign access = cfg_valid && !drop;
    assign cfg_in_frame_event = drop;

    // Write-back window after a dark frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= '0;
        end else if (slot_last && frame_dark) begin
            hold_count <= 4'd12;
        end else if (hold_count != 4'd0) begin
            hold_count <= hold_count - 4'd1;
        end
    end

    // Memory controls
    // These registers have no reset, so a macro's enables change only at clock edges. When rst_n falls,
    // the access they hold is done whole at the next edge, and their sources, which are reset, clear them
    // at that edge.
    always_ff @(posedge clk) begin
        const_a_enable <= slot_valid || (access && is_const_a);
        const_a_write <= access && is_const_a && cfg_write;
        const_b_enable <= slot_valid || (access && is_const_b);
        const_b_write <= access && is_const_b && cfg_write;
        mean_read_enable <= track_read || (access && is_mean && !cfg_write);
        mean_write_enable <= track_write || (access && is_mean && cfg_write);
        variance_read_enable <= track_read || (access && is_variance && !cfg_write);
        variance_write_enable <= track_write || (access && is_variance && cfg_write);
    end

    // Constant memories
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            const_read_done <= 1'b0;
        end else begin
            const_read_done <= (const_a_enable && !const_a_write) || (const_b_enable && !const_b_write);
        end
    end

    always_ff @(posedge clk) begin
        const_a_addr <= slot_valid ? slot_index : index;
        const_a_wdata <= cfg_wdata;
        for (int j = 0; j < 4; j++) begin
            const_a_field[j] <= (field[1:0] == 2'(j));
        end
        const_b_addr <= slot_valid ? slot_index : index;
        const_b_wdata <= cfg_wdata;
        const_b_field <= {field[0], !field[0]};
    end

    // Tracking memories
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_read_done <= 1'b0;
        end else begin
            track_read_done <= mean_read_enable || variance_read_enable;
        end
    end

    always_ff @(posedge clk) begin
        mean_read_addr <= track_read ? slot_index : index;
        variance_read_addr <= track_read ? slot_index : index;
        if (track_write) begin
            mean_write_addr <= track_write_index;
            mean_wdata <= {8'h00, track_mean};
            mean_half <= 2'b11;
            variance_write_addr <= track_write_index;
            variance_wdata <= track_variance;
            variance_half <= 2'b11;
        end else begin
            mean_write_addr <= index;
            mean_wdata <= {cfg_wdata, cfg_wdata};
            mean_half <= {field[0], !field[0]};
            variance_write_addr <= index;
            variance_wdata <= {cfg_wdata, cfg_wdata};
            variance_half <= {field[0], !field[0]};
        end
    end

    // Settings
    assign register_write = cfg_valid && cfg_write && is_register;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recip_pending <= 16'h0000;
            clip_k_pending <= 8'h40;
            clip_min_pending <= 16'h0010;
            pending_dark <= 1'b0;
            shift_pending <= 4'd4;
        end else if (register_write) begin
            case (index)
                9'd0: recip_pending <= cfg_wdata;
                9'd1: clip_k_pending <= cfg_wdata[7:0];
                9'd2: clip_min_pending <= cfg_wdata;
                9'd3: begin
                    pending_dark <= cfg_wdata[0];
                    shift_pending <= cfg_wdata[7:4];
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_recip <= 16'h0000;
            frame_clip_k <= 8'h40;
            frame_clip_min <= 16'h0010;
            frame_dark <= 1'b0;
            frame_shift <= 4'd4;
        end else if (slot_first) begin
            frame_recip <= recip_pending;
            frame_clip_k <= clip_k_pending;
            frame_clip_min <= clip_min_pending;
            frame_dark <= pending_dark;
            frame_shift <= shift_pending;
        end
    end

    // Readback
    always_comb begin
        register_data = 16'h0000;
        if (is_register) begin
            case (index)
                9'd0: register_data = recip_pending;
                9'd1: register_data = {8'h00, clip_k_pending};
                9'd2: register_data = clip_min_pending;
                9'd3: register_data = {8'h00, shift_pending, 3'b000, pending_dark};
                default: register_data = 16'h0000;
            endcase
        end
    end

    // A dropped or unused read answers 0.
    always_comb begin
        read_source = SOURCE_DATA;
        if (!drop) begin
            if (is_const_a || is_const_b) begin
                read_source = SOURCE_CONST + 4'(field);
            end else if (is_mean) begin
                read_source = SOURCE_MEAN + 4'(field[0]);
            end else if (is_variance) begin
                read_source = SOURCE_VARIANCE + 4'(field[0]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
        end else begin
            read_valid <= {read_valid[3:2], cfg_valid && !cfg_write};
        end
    end

    always_ff @(posedge clk) begin
        source_stage[2] <= read_source;
        data_stage[2] <= register_data;
        source_stage[3] <= source_stage[2];
        data_stage[3] <= data_stage[2];
        source_stage[4] <= source_stage[3];
        data_stage[4] <= data_stage[3];
    end

    always_comb begin
        case (source_stage[4])
            4'd1: readback_data = const_a_word[15:0];
            4'd2: readback_data = const_a_word[31:16];
            4'd3: readback_data = const_a_word[47:32];
            4'd4: readback_data = const_a_word[63:48];
            4'd5: readback_data = const_b_word[15:0];
            4'd6: readback_data = const_b_word[31:16];
            4'd7: readback_data = mean_word[15:0];
            4'd8: readback_data = mean_word[31:16];
            4'd9: readback_data = variance_word[15:0];
            4'd10: readback_data = variance_word[31:16];
            default: readback_data = data_stage[4];
        endcase
    end

    assign readback_valid = read_valid[4];

endmodule
