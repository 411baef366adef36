--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -142,8 +142,8 @@
 ---------------
 
 The gain code selects a gain stage: codes 0, 1 and 3 select stages 0, 1 and 2. Code
-2 is unused and selects stage 2. The raw 2-bit code travels with the pixel to the
-output flags.
+2 also selects stage 2, and a pixel with code 2 is masked and sets the lane flag
+``spare``. The raw 2-bit code travels with the pixel to the output flags.
 
 Constants. Each pixel has a 96-bit constant word of six 16-bit fields, three offsets
 and three gains, held in ``u_const_a`` (512x64) and ``u_const_b`` (512x32).
@@ -176,7 +176,8 @@
 Common mode. Slots 16k to 16k+15 of a frame form group k. The median M of a group
 is its lower median: the 8th smallest of its 16 values of E (index 7 in ascending
 order, ``CM_GROUP``/2 − 1 in general). Missing and masked pixels take part with their
-E. Each pixel of the group then gets
+E, so a pixel with gain code 2 takes part with its E from stage 2. Each pixel of
+the group then gets
 
 .. code-block:: text
 
@@ -192,7 +193,8 @@
 The energy is C / 16 as IEEE binary16, rounded toward zero. C = 0 gives 0x0000.
 Every non-zero C is a normal number, since the magnitude of C/16 lies between 1/16 and 32768.
 
-A masked pixel (mask bit, or missing word) gives energy 0x0000 and count 0.
+A masked pixel (mask bit, gain code 2, or missing word) gives energy 0x0000 and
+count 0.
 
 Result word. ``res_data`` and the frame's data beats carry:
 
@@ -206,7 +208,7 @@
 [5]     ``saturated``: the count was limited to 255
 [4]     ``clipped``: tracking limited this sample (dark frames only)
 [3]     ``parity``: odd parity in the pixel's offset or gain field
-[2]     ``masked``: mask bit, or missing word
+[2]     ``masked``: mask bit, gain code 2, or missing word
 [1:0]   raw gain code
 ======= ================================================================
 
@@ -407,7 +409,7 @@
 0     ``parity``          a pixel with odd parity in its offset or gain field
 1     ``frame_length``    a missing word, a rejected frame start, or a word outside a frame
 2     ``cfg_in_frame``    a memory access dropped by the lane (see Lane port timing)
-3     spare               nothing; reserved for a later rule
+3     ``spare``           a pixel with gain code 2
 ===== =================== ===================================================================
 
 ===== =================== ===================================================================
