--- a/rtl/lane_discretize.sv
+++ b/rtl/lane_discretize.sv
@@ -48,6 +48,7 @@
     logic [9:0]   mantissa;
     logic         zero;
 
+    logic         masked_code;
     logic         masked;
     logic         limited;
     logic [7:0]   count;
@@ -116,7 +117,8 @@
     end
 
     // Stage 3: limit, masking, result word
-    assign masked = flags_stage[2][6];
+    assign masked_code = (flags_stage[2][3:2] == 2'd2);
+    assign masked = flags_stage[2][6] || masked_code;
     assign limited = (count_raw > 14'd255);
     assign count = (masked || !positive_stage2) ? 8'd0 : limited ? 8'd255 : count_raw[7:0];
     assign energy = (masked || zero) ? 16'h0000 : {negative_stage2, exponent, mantissa};
@@ -133,8 +135,8 @@
         out_result[1:0] <= flags_stage[2][3:2];
     end
 
-    // The spare flag has no rule yet.
-    assign spare_event = 1'b0;
+    // Gain code 2 sets the spare flag
+    assign spare_event = valid_stage[2] && masked_code;
 
     assign out_valid = valid_stage[3];
     assign out_first = first_stage[3];
