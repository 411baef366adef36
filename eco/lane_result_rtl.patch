--- a/rtl/freeze.sha256
+++ b/rtl/freeze.sha256
@@ -12,11 +12,11 @@
 1158307a8263ee1cb8ee64fbb30180bc3217a8294f8f84d46dfb53ec3ed82854  rtl/pce_reset_sync.sv
 081cf1a167039c385e7b016225ee69c64a325bc5366beee98d5d5fcc351c0ed8  rtl/pce_sram_sp.sv
 0205bbca4f36d0d4bad6238ca2360a77fba0ddd34d6643249f881f174931dcf3  rtl/pce_sram_tp.sv
-cee1d5cdaf46f7dc978b4bd798832470bf4df34130bdd39de86337e60c5d8628  rtl/pce_top.sv
+dda29a25051bdef23e1045ffc06c10b6417c87950cc1daa15d58cd3397b8d168  rtl/pce_top.sv
 ad11cc880f557dcc77fd92071c27cd6c7b322b894f69091ecb32aca1ac0871f8  rtl/top_align.sv
 b7ba880dddd165b9153bfed8bdb1ac86a338f76d54cdcd9ca8200a36986b87b3  rtl/top_cfg_decode.sv
 90586fd2334a3c4176f254a3168fb5c4b1155936111d98e9eefbb647f4c56a80  rtl/top_cfg_loader.sv
 6edfb41d723243f4db7d8206aec48ff3cf3f863d5ef6f6143fa1e8e4df87f1ca  rtl/top_crc32.sv
-2629d8fe6833d1220c2fc2755a0abf404b068d488f4af39d81a6282d4e6a2843  rtl/top_err_ctrl.sv
+46573a6401767a0cce12ff5170c63cad33dec96abc86d25c9bdca4b2ed0cd44f  rtl/top_err_ctrl.sv
 d343fd16391996a4ff715544b2774bbde10ebe13704a4b8cbd5bea985f7b7162  rtl/top_out_fifo.sv
 925b46bd959b37b4f20af7c3906f6298c9c0a269c1f2c69aae9f589fa4d5e4a4  rtl/top_packer.sv
--- a/rtl/pce_top.sv
+++ b/rtl/pce_top.sv
@@ -133,20 +133,23 @@
     );
 
     // Lanes
+    logic [3:0]   res_valid;
+    logic [3:0]   res_sof;
     logic [127:0] res_data;
     logic [3:0]   err_shift;
     logic [3:0]   err_out;
 
-    // res_valid and res_sof are left open because the packer runs on the lanes' fixed
-    // latency from the accepted start. err_flag is left open because the chains carry the same flags.
+    // The packer runs on the lanes' fixed latency from the accepted start, so res_valid and
+    // res_sof feed only the result check. err_flag is left open because the chains carry the
+    // same flags.
     pce_lane u_lane0 (
         .clk       (clk),
         .rst_n     (sync_rst_n),
         .in_valid  (lane_in_valid[0]),
         .in_sof    (lane_in_sof[0]),
         .in_data   (lane_in_data[15:0]),
-        .res_valid (),
-        .res_sof   (),
+        .res_valid (res_valid[0]),
+        .res_sof   (res_sof[0]),
         .res_data  (res_data[31:0]),
         .cfg_valid (cfg_valid[0]),
         .cfg_write (cfg_write[0]),
@@ -170,8 +173,8 @@
         .in_valid  (lane_in_valid[1]),
         .in_sof    (lane_in_sof[1]),
         .in_data   (lane_in_data[31:16]),
-        .res_valid (),
-        .res_sof   (),
+        .res_valid (res_valid[1]),
+        .res_sof   (res_sof[1]),
         .res_data  (res_data[63:32]),
         .cfg_valid (cfg_valid[1]),
         .cfg_write (cfg_write[1]),
@@ -195,8 +198,8 @@
         .in_valid  (lane_in_valid[2]),
         .in_sof    (lane_in_sof[2]),
         .in_data   (lane_in_data[47:32]),
-        .res_valid (),
-        .res_sof   (),
+        .res_valid (res_valid[2]),
+        .res_sof   (res_sof[2]),
         .res_data  (res_data[95:64]),
         .cfg_valid (cfg_valid[2]),
         .cfg_write (cfg_write[2]),
@@ -220,8 +223,8 @@
         .in_valid  (lane_in_valid[3]),
         .in_sof    (lane_in_sof[3]),
         .in_data   (lane_in_data[63:48]),
-        .res_valid (),
-        .res_sof   (),
+        .res_valid (res_valid[3]),
+        .res_sof   (res_sof[3]),
         .res_data  (res_data[127:96]),
         .cfg_valid (cfg_valid[3]),
         .cfg_write (cfg_write[3]),
@@ -256,6 +259,8 @@
         .frame_seen      (frame_seen),
         .err_shift       (err_shift),
         .err_out         (err_out),
+        .res_valid       (res_valid),
+        .res_sof         (res_sof),
         .trailer_written (trailer_written),
         .overflow_event  (overflow_event),
         .align_event     (align_event),
--- a/rtl/top_err_ctrl.sv
+++ b/rtl/top_err_ctrl.sv
@@ -4,7 +4,9 @@
 // presented in cycle n moves a lane's chain at the end of cycle n + 1, and the bit that it
 // moves out is on err_out in cycle n + 1 (interface specification, Lane port timing), so
 // each lane's chain output is sampled in that cycle. The bits are collected, and a written
-// trailer carries and clears them with the top flags.
+// trailer carries and clears them with the top flags. The result check compares each lane's
+// res_sof with the cycle in which the packer captures slot 0, and the res_valid of lanes 1 to 3
+// with lane 0's.
 module top_err_ctrl (
     input  logic        clk,
     input  logic        rst_n,
@@ -12,6 +14,8 @@
     input  logic        frame_seen,
     output logic [3:0]  err_shift,
     input  logic [3:0]  err_out,
+    input  logic [3:0]  res_valid,
+    input  logic [3:0]  res_sof,
     input  logic        trailer_written,
     input  logic        overflow_event,
     input  logic        align_event,
@@ -23,6 +27,7 @@
     localparam int SHIFT_AGE = 512;
     localparam int SHIFT_SPACING = 8;
     localparam int SHIFT_END = 3 * SHIFT_SPACING;
+    localparam int HEADER_AGE = 32;
 
     // Shift schedule
     logic       shift_start;
@@ -79,10 +84,20 @@
         end
     end
 
+    // Result check
+    // A result missing in all four lanes at once passes, since the packer's schedule is
+    // the only expectation.
+    logic header_due;
+    logic result_event;
+
+    assign header_due = frame_seen && frame_age == 10'(HEADER_AGE);
+    assign result_event = res_sof != {4{header_due}} || res_valid[3:1] != {3{res_valid[0]}};
+
     // Collected flags
     logic overflow_flag;
     logic align_flag;
     logic packet_flag;
+    logic result_flag;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -90,14 +105,16 @@
             overflow_flag <= 1'b0;
             align_flag <= 1'b0;
             packet_flag <= 1'b0;
+            result_flag <= 1'b0;
         end else begin
             lane_flags <= (trailer_written ? 16'd0 : lane_flags) | sampled;
             overflow_flag <= (trailer_written ? 1'b0 : overflow_flag) | overflow_event;
             align_flag <= (trailer_written ? 1'b0 : align_flag) | align_event;
             packet_flag <= (trailer_written ? 1'b0 : packet_flag) | packet_event;
+            result_flag <= (trailer_written ? 1'b0 : result_flag) | result_event;
         end
     end
 
-    assign top_flags = {1'b0, packet_flag, align_flag, overflow_flag};
+    assign top_flags = {result_flag, packet_flag, align_flag, overflow_flag};
 
 endmodule
