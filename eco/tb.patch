--- a/tb/pce_model.sv
+++ b/tb/pce_model.sv
@@ -59,6 +59,10 @@
     localparam int LANE_PARITY = 0;
     localparam int LANE_FRAME_LENGTH = 1;
     localparam int LANE_CFG_IN_FRAME = 2;
+    localparam int LANE_SPARE = 3;
+
+    // gain code that masks the pixel
+    localparam int MASKED_CODE = 2;
 
     typedef struct {
         longint cycle;
@@ -572,7 +576,7 @@
                     offset_field = constants[l][2 * stage][p];
                     gain_field = constants[l][2 * stage + 1][p];
                     parity = odd_parity(offset_field) || odd_parity(gain_field);
-                    masked = offset_field[14] || missing;
+                    masked = offset_field[14] || missing || code == MASKED_CODE;
                     energy[p] = calibrate(sample, offset_field[13:0], gain_field[14:0]);
                     clipped = 0;
                     if (dark && valid) begin
@@ -589,9 +593,11 @@
                     if (p <= LAST_REPORTED_SLOT) begin
                         if (parity) flag_events[k][4 * l + LANE_PARITY] = 1'b1;
                         if (missing) flag_events[k][4 * l + LANE_FRAME_LENGTH] = 1'b1;
+                        if (code == MASKED_CODE) flag_events[k][4 * l + LANE_SPARE] = 1'b1;
                     end else begin
                         if (parity) frame.lane_tail[4 * l + LANE_PARITY] = 1'b1;
                         if (missing) frame.lane_tail[4 * l + LANE_FRAME_LENGTH] = 1'b1;
+                        if (code == MASKED_CODE) frame.lane_tail[4 * l + LANE_SPARE] = 1'b1;
                     end
                 end
 
--- a/tb/pce_stimulus.sv
+++ b/tb/pce_stimulus.sv
@@ -325,6 +325,12 @@
             return start + SLOTS - 1 + gap_cycle;
         endfunction
 
+        function int put_constant(int at, int lane, int field, int pixel);
+            bit [15:0] data[$];
+            data.push_back(constant_table[lane][field][pixel]);
+            return put_write(at, lane, field * SLOTS + pixel, data);
+        endfunction
+
         function bit [15:0] offset_value(int offset, bit mask);
             return with_parity({mask, 14'(offset)});
         endfunction
@@ -533,6 +539,7 @@
             int skews[14][LANES];
             int starts[14];
             int early;
+            int at;
             bit [15:0] data[$];
             bit [15:0] words[$];
             generate_codes = 2;
@@ -643,6 +650,16 @@
             void'(put_read(cursor + 60, 3, 2 * SLOTS + 8, 4));
             cursor = put_status(cursor + 120) + 10;
 
+            // Gain code 2 at slot 479 of lane 0 in frame 10 and at slot 480 of lane 1 in frame 11, on
+            // either side of the chain readout. The run loads stage 2 for these two pixels only.
+            at = gap_slot(starts[8], 20);
+            at = put_constant(at, 0, 4, 479);
+            at = put_constant(at, 0, 5, 479);
+            at = put_constant(at, 1, 4, 480);
+            void'(put_constant(at, 1, 5, 480));
+            put_word(starts[10] + 479, 0, {2'd2, 14'(pedestal(0, 2, 479) + 2000)}, 0);
+            put_word(starts[11] + 480, 1, {2'd2, 14'(pedestal(1, 2, 480))}, 0);
+
             for (int i = 0; i < 14; i++) put_parity_pixels(starts[i], skews[i]);
         endfunction
 
