// Top level of the pixel calibration engine: alignment, configuration, four lanes,
// packer, output FIFO and error control. Every lane port is driven and captured by a
// register of the top, so each direction has one full cycle on the spine.
module pce_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   pix_valid,
    input  logic [3:0]   pix_sof,
    input  logic [63:0]  pix_data,
    input  logic         pix_cfg,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_data,
    output logic         out_last,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

    // Reset
    logic sync_rst_n;
    logic lane_rst_n;

    pce_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (sync_rst_n),
        .lane_rst_n (lane_rst_n)
    );

    // Alignment
    logic        aligned_pixel;
    logic [15:0] aligned_word;
    logic        aligned_cfg;
    logic [3:0]  lane_in_valid;
    logic [3:0]  lane_in_sof;
    logic [63:0] lane_in_data;
    logic        frame_accept;
    logic [9:0]  frame_age;
    logic        frame_seen;
    logic [15:0] accepted_frames;
    logic        align_event;

    top_align u_align (
        .clk             (clk),
        .rst_n           (sync_rst_n),
        .pix_valid       (pix_valid),
        .pix_sof         (pix_sof),
        .pix_data        (pix_data),
        .pix_cfg         (pix_cfg),
        .aligned_pixel   (aligned_pixel),
        .aligned_word    (aligned_word),
        .aligned_cfg     (aligned_cfg),
        .lane_in_valid   (lane_in_valid),
        .lane_in_sof     (lane_in_sof),
        .lane_in_data    (lane_in_data),
        .frame_accept    (frame_accept),
        .frame_age       (frame_age),
        .frame_seen      (frame_seen),
        .accepted_frames (accepted_frames),
        .align_event     (align_event)
    );

    // Configuration
    logic        request_valid;
    logic        request_read;
    logic [1:0]  request_lane;
    logic [13:0] request_addr;
    logic [15:0] request_data;
    logic        status_request;
    logic        decode_error;
    logic [15:0] packets_completed;
    logic [15:0] packets_failed;

    top_cfg_decode u_cfg_decode (
        .clk               (clk),
        .rst_n             (sync_rst_n),
        .word_valid        (aligned_cfg),
        .word              (aligned_word),
        .pixel_word        (aligned_pixel),
        .request_valid     (request_valid),
        .request_read      (request_read),
        .request_lane      (request_lane),
        .request_addr      (request_addr),
        .request_data      (request_data),
        .status_request    (status_request),
        .packet_error      (decode_error),
        .packets_completed (packets_completed),
        .packets_failed    (packets_failed)
    );

    logic [3:0]   cfg_valid;
    logic [3:0]   cfg_write;
    logic [55:0]  cfg_addr;
    logic [63:0]  cfg_wdata;
    logic [3:0]   rb_valid;
    logic [63:0]  rb_data;
    logic         readback_ready;
    logic [1:0]   readback_lane;
    logic [13:0]  readback_addr;
    logic [2:0]   readback_count;
    logic [127:0] readback_words;
    logic         readback_taken;
    logic         dark_frame;
    logic         loader_error;

    top_cfg_loader u_cfg_loader (
        .clk            (clk),
        .rst_n          (sync_rst_n),
        .scan_en        (scan_en),
        .request_valid  (request_valid),
        .request_read   (request_read),
        .request_lane   (request_lane),
        .request_addr   (request_addr),
        .request_data   (request_data),
        .frame_accept   (frame_accept),
        .frame_age      (frame_age),
        .frame_seen     (frame_seen),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .rb_valid       (rb_valid),
        .rb_data        (rb_data),
        .readback_ready (readback_ready),
        .readback_lane  (readback_lane),
        .readback_addr  (readback_addr),
        .readback_count (readback_count),
        .readback_words (readback_words),
        .readback_taken (readback_taken),
        .dark_frame     (dark_frame),
        .packet_event   (loader_error)
    );

    // Lanes
    logic [3:0]   res_valid;
    logic [3:0]   res_sof;
    logic [127:0] res_data;
    logic [3:0]   err_shift;
    logic [3:0]   err_out;

    // The packer runs on the lanes' fixed latency from the accepted start, so res_valid and
    // res_sof feed only the result check. err_flag is left open because the chains carry the
    // same flags.
    pce_lane u_lane0 (
        .clk       (clk),
        .rst_n     (lane_rst_n),
        .in_valid  (lane_in_valid[0]),
        .in_sof    (lane_in_sof[0]),
        .in_data   (lane_in_data[15:0]),
        .res_valid (res_valid[0]),
        .res_sof   (res_sof[0]),
        .res_data  (res_data[31:0]),
        .cfg_valid (cfg_valid[0]),
        .cfg_write (cfg_write[0]),
        .cfg_addr  (cfg_addr[13:0]),
        .cfg_wdata (cfg_wdata[15:0]),
        .rb_valid  (rb_valid[0]),
        .rb_data   (rb_data[15:0]),
        .err_shift (err_shift[0]),
        .err_in    (1'b0),
        .err_out   (err_out[0]),
        .err_flag  (),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0])
    );

    pce_lane u_lane1 (
        .clk       (clk),
        .rst_n     (lane_rst_n),
        .in_valid  (lane_in_valid[1]),
        .in_sof    (lane_in_sof[1]),
        .in_data   (lane_in_data[31:16]),
        .res_valid (res_valid[1]),
        .res_sof   (res_sof[1]),
        .res_data  (res_data[63:32]),
        .cfg_valid (cfg_valid[1]),
        .cfg_write (cfg_write[1]),
        .cfg_addr  (cfg_addr[27:14]),
        .cfg_wdata (cfg_wdata[31:16]),
        .rb_valid  (rb_valid[1]),
        .rb_data   (rb_data[31:16]),
        .err_shift (err_shift[1]),
        .err_in    (1'b0),
        .err_out   (err_out[1]),
        .err_flag  (),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4])
    );

    pce_lane u_lane2 (
        .clk       (clk),
        .rst_n     (lane_rst_n),
        .in_valid  (lane_in_valid[2]),
        .in_sof    (lane_in_sof[2]),
        .in_data   (lane_in_data[47:32]),
        .res_valid (res_valid[2]),
        .res_sof   (res_sof[2]),
        .res_data  (res_data[95:64]),
        .cfg_valid (cfg_valid[2]),
        .cfg_write (cfg_write[2]),
        .cfg_addr  (cfg_addr[41:28]),
        .cfg_wdata (cfg_wdata[47:32]),
        .rb_valid  (rb_valid[2]),
        .rb_data   (rb_data[47:32]),
        .err_shift (err_shift[2]),
        .err_in    (1'b0),
        .err_out   (err_out[2]),
        .err_flag  (),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8])
    );

    pce_lane u_lane3 (
        .clk       (clk),
        .rst_n     (lane_rst_n),
        .in_valid  (lane_in_valid[3]),
        .in_sof    (lane_in_sof[3]),
        .in_data   (lane_in_data[63:48]),
        .res_valid (res_valid[3]),
        .res_sof   (res_sof[3]),
        .res_data  (res_data[127:96]),
        .cfg_valid (cfg_valid[3]),
        .cfg_write (cfg_write[3]),
        .cfg_addr  (cfg_addr[55:42]),
        .cfg_wdata (cfg_wdata[63:48]),
        .rb_valid  (rb_valid[3]),
        .rb_data   (rb_data[63:48]),
        .err_shift (err_shift[3]),
        .err_in    (1'b0),
        .err_out   (err_out[3]),
        .err_flag  (),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12])
    );

    // The top's own chains are stitched after placement.
    assign scan_out[19:16] = 4'd0;

    // Error control
    logic [15:0] lane_flags;
    logic [3:0]  top_flags;
    logic        trailer_written;
    logic        overflow_event;
    logic        packer_error;

    top_err_ctrl u_err_ctrl (
        .clk             (clk),
        .rst_n           (sync_rst_n),
        .frame_age       (frame_age),
        .frame_seen      (frame_seen),
        .err_shift       (err_shift),
        .err_out         (err_out),
        .res_valid       (res_valid),
        .res_sof         (res_sof),
        .trailer_written (trailer_written),
        .overflow_event  (overflow_event),
        .align_event     (align_event),
        .packet_event    (decode_error || loader_error || packer_error),
        .lane_flags      (lane_flags),
        .top_flags       (top_flags)
    );

    // Packer and output FIFO
    logic [9:0]   sram_count;
    logic         bypass_ok;
    logic         w_write;
    logic         w_bypass;
    logic         w_last;
    logic [127:0] w_data;
    logic [63:0]  bypass_low;

    top_packer u_packer (
        .clk               (clk),
        .rst_n             (sync_rst_n),
        .scan_en           (scan_en),
        .res_data          (res_data),
        .frame_age         (frame_age),
        .frame_seen        (frame_seen),
        .accepted_frames   (accepted_frames),
        .dark_frame        (dark_frame),
        .readback_ready    (readback_ready),
        .readback_lane     (readback_lane),
        .readback_addr     (readback_addr),
        .readback_count    (readback_count),
        .readback_words    (readback_words),
        .readback_taken    (readback_taken),
        .status_request    (status_request),
        .packets_completed (packets_completed),
        .packets_failed    (packets_failed),
        .lane_flags        (lane_flags),
        .top_flags         (top_flags),
        .trailer_written   (trailer_written),
        .overflow_event    (overflow_event),
        .packet_event      (packer_error),
        .sram_count        (sram_count),
        .bypass_ok         (bypass_ok),
        .w_write           (w_write),
        .w_bypass          (w_bypass),
        .w_last            (w_last),
        .w_data            (w_data),
        .bypass_low        (bypass_low)
    );

    top_out_fifo u_out_fifo (
        .clk         (clk),
        .rst_n       (sync_rst_n),
        .scan_en     (scan_en),
        .w_write     (w_write),
        .w_bypass    (w_bypass),
        .w_last      (w_last),
        .w_data      (w_data),
        .bypass_low  (bypass_low),
        .sram_count  (sram_count),
        .bypass_ok   (bypass_ok),
        .out_valid   (out_valid),
        .out_last    (out_last),
        .out_data    (out_data),
        .out_ready   (out_ready)
    );

endmodule
