// One lane of the calibration engine, hardened and placed four times.
// Every data port is registered at the pin. The pixel path runs through the constant
// fetch, calibration, common mode and discretization, while tracking works beside it on
// dark frames. The four memories sit here, and lane_regs drives all their inputs.
module pce_lane #(
    parameter int CM_GROUP = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_sof,
    input  logic [15:0] in_data,
    output logic        res_valid,
    output logic        res_sof,
    output logic [31:0] res_data,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [13:0] cfg_addr,
    input  logic [15:0] cfg_wdata,
    output logic        rb_valid,
    output logic [15:0] rb_data,
    input  logic        err_shift,
    input  logic        err_in,
    output logic        err_out,
    output logic        err_flag,
    input  logic        scan_en,
    // The lane has no reset stage, so it needs no test mode. Scan is stitched after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    localparam int COPIES = CM_GROUP / 8;
    localparam int BUSY_LAST = 521 + CM_GROUP;

    // Port registers
    logic        pixel_valid_port;
    logic        pixel_sof_port;
    logic [15:0] pixel_word_port;
    logic        cfg_valid_port;
    logic        cfg_write_port;
    logic [13:0] cfg_addr_port;
    logic [15:0] cfg_wdata_port;
    logic        err_shift_port;
    logic        err_in_port;

    // Frame and fetch
    logic        slot_valid;
    logic        slot_first;
    logic        slot_last;
    logic [8:0]  slot_index;
    logic        word_present;
    logic        frame_length_event;
    logic        busy;
    logic        fetch_valid;
    logic        fetch_first;
    logic [13:0] fetch_sample;
    logic [1:0]  fetch_code;
    logic        fetch_missing;
    logic [13:0] fetch_offset;
    logic [14:0] fetch_gain;
    logic        fetch_mask;
    logic        fetch_parity;
    logic        parity_event;
    logic [63:0] const_a_word;
    logic [31:0] const_b_word;

    // Calibration and common mode
    logic                    calibrate_valid;
    logic                    calibrate_first;
    logic [COPIES-1:0][19:0] calibrate_energy;
    logic [4:0]              calibrate_flags;
    logic                    median_valid;
    logic                    median_first;
    logic                    median_first_next;
    logic [19:0]             median_corrected;
    logic [4:0]              median_flags;

    // Discretization
    logic        result_valid;
    logic        result_first;
    logic [31:0] result_word;
    logic        spare_event;

    // Tracking
    logic        track_read;
    logic [31:0] mean_word;
    logic [31:0] variance_word;
    logic        track_write;
    logic [8:0]  track_write_index;
    logic [23:0] track_mean;
    logic [31:0] track_variance;
    logic        track_clipped;

    // Settings and memory inputs
    logic        const_a_enable;
    logic        const_a_write;
    logic [8:0]  const_a_addr;
    logic [15:0] const_a_wdata;
    logic [3:0]  const_a_field;
    logic        const_b_enable;
    logic        const_b_write;
    logic [8:0]  const_b_addr;
    logic [15:0] const_b_wdata;
    logic [1:0]  const_b_field;
    logic        mean_read_enable;
    logic [8:0]  mean_read_addr;
    logic        mean_write_enable;
    logic [8:0]  mean_write_addr;
    logic [31:0] mean_wdata;
    logic [1:0]  mean_half;
    logic        variance_read_enable;
    logic [8:0]  variance_read_addr;
    logic        variance_write_enable;
    logic [8:0]  variance_write_addr;
    logic [31:0] variance_wdata;
    logic [1:0]  variance_half;
    logic        const_read_done;
    logic        track_read_done;
    logic        pending_dark;
    logic [15:0] frame_recip;
    logic [7:0]  frame_clip_k;
    logic [15:0] frame_clip_min;
    logic        frame_dark;
    logic [3:0]  frame_shift;
    logic        cfg_in_frame_event;
    logic        readback_valid;
    logic [15:0] readback_data;

    // Memory read data
    logic [63:0] const_a_rdata;
    logic [31:0] const_b_rdata;
    logic [31:0] mean_rdata;
    logic [31:0] variance_rdata;

    // Input port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid_port <= 1'b0;
            pixel_sof_port <= 1'b0;
            cfg_valid_port <= 1'b0;
            cfg_write_port <= 1'b0;
            err_shift_port <= 1'b0;
            err_in_port <= 1'b0;
        end else begin
            pixel_valid_port <= in_valid;
            pixel_sof_port <= in_sof;
            cfg_valid_port <= cfg_valid;
            cfg_write_port <= cfg_write;
            err_shift_port <= err_shift;
            err_in_port <= err_in;
        end
    end

    always_ff @(posedge clk) begin
        pixel_word_port <= in_data;
        cfg_addr_port <= cfg_addr;
        cfg_wdata_port <= cfg_wdata;
    end

    // Output port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_sof <= 1'b0;
            rb_valid <= 1'b0;
        end else begin
            res_valid <= result_valid;
            res_sof <= result_first;
            rb_valid <= readback_valid;
        end
    end

    always_ff @(posedge clk) begin
        res_data <= result_word;
        rb_data <= readback_data;
    end

    assign scan_out = 4'b0000;

    // Pixel path
    lane_const_fetch #(
        .BUSY_LAST (BUSY_LAST)
    ) u_const_fetch (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .in_valid           (pixel_valid_port),
        .in_sof             (pixel_sof_port),
        .in_word            (pixel_word_port),
        .const_read_done    (const_read_done),
        .const_a_rdata      (const_a_rdata),
        .const_b_rdata      (const_b_rdata),
        .slot_valid         (slot_valid),
        .slot_first         (slot_first),
        .slot_last          (slot_last),
        .slot_index         (slot_index),
        .word_present       (word_present),
        .frame_length_event (frame_length_event),
        .busy               (busy),
        .pixel_valid        (fetch_valid),
        .pixel_first        (fetch_first),
        .pixel_sample       (fetch_sample),
        .pixel_code         (fetch_code),
        .pixel_missing      (fetch_missing),
        .pixel_offset       (fetch_offset),
        .pixel_gain         (fetch_gain),
        .pixel_mask         (fetch_mask),
        .pixel_parity       (fetch_parity),
        .parity_event       (parity_event),
        .const_a_word       (const_a_word),
        .const_b_word       (const_b_word)
    );

    lane_calibrate #(
        .COPIES (COPIES)
    ) u_calibrate (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .busy       (busy),
        .in_valid   (fetch_valid),
        .in_first   (fetch_first),
        .in_sample  (fetch_sample),
        .in_offset  (fetch_offset),
        .in_gain    (fetch_gain),
        .in_mask    (fetch_mask),
        .in_parity  (fetch_parity),
        .in_missing (fetch_missing),
        .in_code    (fetch_code),
        .out_valid  (calibrate_valid),
        .out_first  (calibrate_first),
        .out_energy (calibrate_energy),
        .out_flags  (calibrate_flags)
    );

    lane_cm_median #(
        .CM_GROUP   (CM_GROUP),
        .COPIES     (COPIES),
        .SIDE_WIDTH (5)
    ) u_cm_median (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .busy           (busy),
        .in_valid       (calibrate_valid),
        .in_first       (calibrate_first),
        .in_energy      (calibrate_energy),
        .in_side        (calibrate_flags),
        .out_valid      (median_valid),
        .out_first      (median_first),
        .out_first_next (median_first_next),
        .out_corrected  (median_corrected),
        .out_side       (median_flags)
    );

    lane_discretize u_discretize (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .busy          (busy),
        .in_valid      (median_valid),
        .in_first      (median_first),
        .in_first_next (median_first_next),
        .in_corrected  (median_corrected),
        .in_flags      (median_flags),
        .in_clipped    (track_clipped),
        .frame_recip   (frame_recip),
        .frame_dark    (frame_dark),
        .out_valid     (result_valid),
        .out_first     (result_first),
        .out_result    (result_word),
        .spare_event   (spare_event)
    );

    // Tracking
    lane_track #(
        .CM_GROUP (CM_GROUP)
    ) u_track (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .slot_valid     (slot_valid),
        .slot_first     (slot_first),
        .word_present   (word_present),
        .pending_dark   (pending_dark),
        .frame_dark     (frame_dark),
        .frame_clip_k   (frame_clip_k),
        .frame_clip_min (frame_clip_min),
        .frame_shift    (frame_shift),
        .sample         (fetch_sample),
        .read_done      (track_read_done),
        .mean_rdata     (mean_rdata),
        .variance_rdata (variance_rdata),
        .read_request   (track_read),
        .mean_word      (mean_word),
        .variance_word  (variance_word),
        .write_request  (track_write),
        .write_index    (track_write_index),
        .mean_next      (track_mean),
        .variance_next  (track_variance),
        .clipped        (track_clipped)
    );

    // Settings, configuration and readback
    lane_regs u_regs (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .cfg_valid             (cfg_valid_port),
        .cfg_write             (cfg_write_port),
        .cfg_addr              (cfg_addr_port),
        .cfg_wdata             (cfg_wdata_port),
        .slot_valid            (slot_valid),
        .slot_first            (slot_first),
        .slot_last             (slot_last),
        .slot_index            (slot_index),
        .track_read            (track_read),
        .track_write           (track_write),
        .track_write_index     (track_write_index),
        .track_mean            (track_mean),
        .track_variance        (track_variance),
        .const_a_word          (const_a_word),
        .const_b_word          (const_b_word),
        .mean_word             (mean_word),
        .variance_word         (variance_word),
        .const_a_enable        (const_a_enable),
        .const_a_write         (const_a_write),
        .const_a_addr          (const_a_addr),
        .const_a_wdata         (const_a_wdata),
        .const_a_field         (const_a_field),
        .const_b_enable        (const_b_enable),
        .const_b_write         (const_b_write),
        .const_b_addr          (const_b_addr),
        .const_b_wdata         (const_b_wdata),
        .const_b_field         (const_b_field),
        .mean_read_enable      (mean_read_enable),
        .mean_read_addr        (mean_read_addr),
        .mean_write_enable     (mean_write_enable),
        .mean_write_addr       (mean_write_addr),
        .mean_wdata            (mean_wdata),
        .mean_half             (mean_half),
        .variance_read_enable  (variance_read_enable),
        .variance_read_addr    (variance_read_addr),
        .variance_write_enable (variance_write_enable),
        .variance_write_addr   (variance_write_addr),
        .variance_wdata        (variance_wdata),
        .variance_half         (variance_half),
        .const_read_done       (const_read_done),
        .track_read_done       (track_read_done),
        .pending_dark          (pending_dark),
        .frame_recip           (frame_recip),
        .frame_clip_k          (frame_clip_k),
        .frame_clip_min        (frame_clip_min),
        .frame_dark            (frame_dark),
        .frame_shift           (frame_shift),
        .cfg_in_frame_event    (cfg_in_frame_event),
        .readback_valid        (readback_valid),
        .readback_data         (readback_data)
    );

    lane_err_chain u_err_chain (
        .clk                (clk),
        .rst_n              (rst_n),
        .parity_event       (parity_event),
        .frame_length_event (frame_length_event),
        .cfg_in_frame_event (cfg_in_frame_event),
        .spare_event        (spare_event),
        .shift              (err_shift_port),
        .chain_in           (err_in_port),
        .chain_out          (err_out),
        .any_flag           (err_flag)
    );

    // Memories
    // Each 16-bit field has one data and one mask register, fanned out to its pins.
    pce_sram_sp #(
        .WIDTH (64)
    ) u_const_a (
        .clk    (clk),
        .enable (const_a_enable),
        .write  (const_a_write),
        .addr   (const_a_addr),
        .wdata  ({4{const_a_wdata}}),
        .mask   ({{16{const_a_field[3]}}, {16{const_a_field[2]}}, {16{const_a_field[1]}}, {16{const_a_field[0]}}}),
        .rdata  (const_a_rdata)
    );

    pce_sram_sp #(
        .WIDTH (32)
    ) u_const_b (
        .clk    (clk),
        .enable (const_b_enable),
        .write  (const_b_write),
        .addr   (const_b_addr),
        .wdata  ({2{const_b_wdata}}),
        .mask   ({{16{const_b_field[1]}}, {16{const_b_field[0]}}}),
        .rdata  (const_b_rdata)
    );

    pce_sram_tp u_mean (
        .clk          (clk),
        .read_enable  (mean_read_enable),
        .read_addr    (mean_read_addr),
        .rdata        (mean_rdata),
        .write_enable (mean_write_enable),
        .write_addr   (mean_write_addr),
        .wdata        (mean_wdata),
        .mask         ({{16{mean_half[1]}}, {16{mean_half[0]}}})
    );

    pce_sram_tp u_var (
        .clk          (clk),
        .read_enable  (variance_read_enable),
        .read_addr    (variance_read_addr),
        .rdata        (variance_rdata),
        .write_enable (variance_write_enable),
        .write_addr   (variance_write_addr),
        .wdata        (variance_wdata),
        .mask         ({{16{variance_half[1]}}, {16{variance_half[0]}}})
    );

endmodule
