--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -432,7 +432,7 @@
 0     ``overflow``        a frame closed early or dropped whole
 1     ``align``           a lane without sof in the alignment window
 2     ``packet``          a packet error, a dropped access, a full queue or an occupied holder
-3     spare               nothing
+3     ``lane_result``     a lane's result out of the packer's schedule (see Result check)
 ===== =================== ===================================================================
 
 For each accepted frame the top shifts the four lane chains by four positions, at a
@@ -451,6 +451,88 @@
 trailer. ``err_flag`` is
 the OR of a lane's four flags.
 
+Result check
+~~~~~~~~~~~~
+
+The packer takes each lane's ``res_data`` on a fixed schedule from the accepted start
+and reads neither ``res_valid`` nor ``res_sof``. The top compares these two outputs
+with that schedule in every cycle. For a frame whose lane 0 start is accepted at pin
+slot S, the packer captures slot 0 from the lanes at the end of cycle S + 34 and slot
+p at the end of cycle S + 34 + p. Cycle S + 34 is the one in which the frame age is
+32, and ``header_due`` is high in it (``u_err_ctrl.header_due``, the same decode of
+``frame_seen`` and ``frame_age`` as ``u_packer.header_due``). ``header_due`` is high in
+that cycle of every accepted frame, also one that the packer drops whole or closes
+early. In every cycle:
+
+* every lane's ``res_sof`` must equal ``header_due``;
+* the ``res_valid`` of lanes 1 to 3 must equal lane 0's.
+
+A cycle in which any lane breaks either rule is an event of top flag 3,
+``lane_result``. The flag is sticky and handled like the other top flags. An event in
+cycle c sets it at the end of cycle c. A trailer formed in cycle t carries the flag as
+it stands in cycle t in bit 99, and the flag is cleared at the end of cycle t, so an
+event in cycle t is kept for the next trailer. While all four lanes follow the
+schedule, the flag stays 0.
+
+Lane 0's ``res_valid`` is the only reference for the others, so a change of
+``res_valid`` that all four lanes make in the same cycle is not seen. A result missing
+in all four lanes at once, with ``res_sof`` on time, therefore sets no flag.
+
+In normal operation no lane leaves the schedule. Every lane takes its ``in_sof`` from
+one register of the top, which carries lane 0's start and never a sof bit of lanes 1 to
+3, and applies the same 520-cycle rule to the same starts as the top. So a start that the
+top accepts is accepted by every lane, and one that the top rejects is rejected by every
+lane. An accepted start runs 512 slots whatever ``in_valid`` shows, and nothing else
+moves ``res_valid`` or ``res_sof``. Every lane therefore gives ``res_sof`` in cycle S + 34
+and ``res_valid`` from S + 34 to S + 545. Flag 3 is set only when a lane departs from its
+design, for example through a defect or an upset in its frame control, in its output
+registers or on its wires to the top.
+
+The trailer of a frame is formed in cycle S + 547, so an event from the previous
+trailer's cycle up to S + 546 is reported in the frame's own trailer, and an event in
+S + 547 in the next one. A frame closed early forms its trailer in the cycle in which it
+is closed, and a frame dropped whole forms none, so later events go into the next trailer
+that is written. Below, S' is the next accepted start.
+
+============================================== ================================================ =================
+Case                                           Outcome                                          Flag 3
+============================================== ================================================ =================
+start 519 cycles after the last accepted one   rejected by the top and by every lane, the       0
+                                               running frame's results go on, and a start 520
+                                               cycles after the last is accepted by all
+lane's sof under 520 cycles after its last     the lane starts with lane 0's start, since its   0
+                                               own sof bit only selects its delay (a growth of
+                                               3 or 4 cycles sets ``frame_length``)
+lane without sof in the alignment window       keeps its delay and runs the frame in step with  0
+                                               lane 0, ``align`` (misplaced words are not seen)
+word missing in one lane                       processed as a missing word, whose result leaves 0
+                                               on time with ``res_valid`` high,
+                                               ``frame_length``
+frame closed early by FIFO overflow            every lane delivers 512 results and              0
+                                               ``header_due`` was high in S + 34, ``overflow``
+frame dropped whole                            ``header_due`` is high in S + 34 and every lane  0
+                                               delivers, ``overflow``
+configuration, readback or status packet       ``res_valid``, ``res_sof`` and ``header_due``    0
+                                               stay low between frames, and readback comes on
+                                               ``rb_valid``
+reset in mid-frame                             ``res_valid`` and ``res_sof`` of every lane fall 0
+                                               together with ``frame_seen``, the frame gets no
+                                               trailer, and a flag already set is lost
+start in the first pin slot after reset        accepted by the top and by every lane, results   0
+                                               from S + 34
+frames at the minimum spacing                  slots 488 to 511 of a frame leave in S' + 2 to   0
+                                               S' + 25 while the frame age counts 0 to 23, and
+                                               the next ``res_sof`` meets ``header_due`` in
+                                               S' + 34
+one lane's ``res_valid`` unlike lane 0's       a fault                                          set
+one lane's ``res_sof`` unlike ``header_due``   a fault, at slot 0 or in any other cycle         set
+``res_sof`` missing in all four lanes          a fault, seen against ``header_due``             set
+result missing in all four lanes, sof on time  a fault, not seen                                0
+event in the trailer's own cycle (S + 547)     kept                                             set, next trailer
+event during the chain readout                 flag 3 is not in a lane chain                    set, own trailer
+event after a close or in a dropped frame      reported in the next trailer written             set, next trailer
+============================================== ================================================ =================
+
 Reset
 -----
 
@@ -494,6 +576,7 @@
 readback against frame beats                     frame beats always win; a readback packet waits whole
 readback or status with a nearly full FIFO       waits until 3 entries are free, never cut
 error event in a chain shift cycle               held, reported in the next trailer at its own position
+``lane_result`` event in a trailer's own cycle   kept, reported in the next trailer
 early sof                                        rejected with its words, ``frame_length``
 gap inside a frame                               missing word, masked, ``frame_length``
 FIFO full mid-frame                              closing trailer in the reserve entry, ``overflow``
