Ajloun-PCE interface specification
==================================

Ajloun-PCE calibrates the pixel words of four detector lanes at 115 MHz. Each lane
turns a 16-bit raw word (14-bit sample, 2-bit gain code) into a 32-bit result
(FP16 energy, photon count, flags). The top aligns the four input lanes, takes
configuration packets from lane 0, and sends the results as 128-bit frames on a
valid/ready stream. This page gives everything that can be seen at the ports and
registers of both levels, and the outcome wherever two requests meet. There is one
clock, ``clk``, and one reset, ``rst_n``.

A cycle is one period of ``clk``. "Pin slot" means the rising edge at which the top's
input registers sample ``pix_*``. All cycle counts below are for ``CM_GROUP`` = 16.

Top ports
---------

=============== ===== ===== ==============================================================
Port            Dir   Width Use
=============== ===== ===== ==============================================================
``clk``         in    1     clock, 115 MHz in ``func``, 25 MHz in ``shift``
``rst_n``       in    1     reset, active low, asserted asynchronously
``pix_valid``   in    4     bit n: lane n carries a word in this cycle
``pix_sof``     in    4     bit n: the word of lane n is the first of a frame
``pix_data``    in    64    lane n in bits 16n+15 to 16n: sample in [13:0], gain code in [15:14]
``pix_cfg``     in    1     the lane 0 word is a configuration word, not a pixel
``out_valid``   out   1     ``out_data`` and ``out_last`` hold a beat
``out_ready``   in    1     the receiver takes the beat in this cycle
``out_data``    out   128   output beat
``out_last``    out   1     last beat of a packet
``scan_en``     in    1     scan shift enable
``test_mode``   in    1     static test mode
``scan_in``     in    20    chain inputs: lane l chain c on bit 4l+c, top chain c on bit 16+c
``scan_out``    out   20    chain outputs, numbered as ``scan_in``
=============== ===== ===== ==============================================================

A beat moves when ``out_valid`` and ``out_ready`` are both high at a rising edge.
While ``out_valid`` is high and ``out_ready`` low, ``out_data`` and ``out_last``
hold. While ``out_valid`` is low, ``out_data`` and ``out_last`` carry no defined
value. ``out_valid`` never falls without a transfer. Every data input is registered
at its pin, and every output comes from a register. ``out_ready`` is the exception:
it drives the load enables of the output register and the skid buffer's head pointer,
count and entry flags directly.

Lane partition ports
--------------------

``pce_lane`` is hardened and placed four times (``u_lane0`` to ``u_lane3``). It has
no lane number. All data ports are registered inside the lane with no logic between
the pin and the register, and the top drives and captures them with registers too.

=============== ===== ===== ==============================================================
Port            Dir   Width Use
=============== ===== ===== ==============================================================
``clk``         in    1     clock
``rst_n``       in    1     reset from the lanes' reset register in the top, asserted and
                            released at rising edges
``in_valid``    in    1     a pixel slot carries a word
``in_sof``      in    1     frame start (common to all lanes)
``in_data``     in    16    pixel word
``res_valid``   out   1     result valid
``res_sof``     out   1     result of slot 0 of a frame
``res_data``    out   32    result word
``cfg_valid``   in    1     configuration access
``cfg_write``   in    1     1 write, 0 read
``cfg_addr``    in    14    lane address
``cfg_wdata``   in    16    write data
``rb_valid``    out   1     read data valid
``rb_data``     out   16    read data
``err_shift``   in    1     shift the error chain by one position
``err_in``      in    1     chain input
``err_out``     out   1     chain output (position 3)
``err_flag``    out   1     OR of the lane's sticky flags
``scan_en``     in    1     scan shift enable
``test_mode``   in    1     static test mode
``scan_in``     in    4     chain inputs
``scan_out``    out   4     chain outputs
=============== ===== ===== ==============================================================

Lane port timing. Let an input port be "presented in cycle u" when the top's
register drives it during cycle u, so the lane's boundary register takes it at the
end of u. An output is presented in cycle u when the lane's register drives it during
cycle u, so the top's register takes it at the end of u.

* A frame's ``in_sof`` is presented with its slot 0 in cycle S\ :sub:`l`. Slot p is
  presented in cycle S\ :sub:`l` + p, for p = 0 to 511, with ``in_valid`` high
  when the slot carries a word. On every lane S\ :sub:`l` = S + 5, where S is the
  pin slot of the frame's accepted lane 0 start.
* A configuration access presented in cycle u reaches the lane's memories at the
  same stage as a pixel word presented in cycle u.
* The lane drops a memory access (constants, ``u_mean``, ``u_var``) that is presented
  in a cycle from S\ :sub:`l` to S\ :sub:`l` + 511, and, after a dark frame, a
  ``u_mean`` or ``u_var`` access presented up to T\ :sub:`wb` = 12 cycles after
  S\ :sub:`l` + 511. It then sets its flag ``cfg_in_frame``. A correct top never
  presents such an access. Register accesses are never dropped.
* A register write presented in cycle u ≤ S\ :sub:`l` − 1 applies to the frame
  whose sof is presented in S\ :sub:`l`; one presented later applies from the
  frame after it.
* ``rb_valid`` and ``rb_data`` follow a read access by a fixed number of cycles
  (the lane's read latency, stated in the plan's section Lane schedule), and
  ``rb_valid`` is low in every other cycle. Reads complete in order. A read that
  the lane drops is answered too, but its ``rb_data`` carries no defined value.
* ``res_sof`` and the 512 results of a frame leave on 512 consecutive cycles,
  a fixed number of cycles (the lane latency, also in that section) after slot 0.
  ``res_valid`` is low in every other cycle.
* An ``err_shift`` presented in cycle n moves the chain at the end of cycle n + 1.
  The bit that it shifts out is on ``err_out`` in cycle n + 1, and ``err_in``
  presented in cycle n enters position 0. ``err_flag`` follows the flags one cycle
  late. In cycle n it is the OR of the four flags as they stand in cycle n − 1, so
  if a readout's first shift is presented in cycle n, ``err_flag`` in cycle n + 2 is
  the OR of the four bits that the readout shifts out. Only shifts clear a flag, so
  outside a reset ``err_flag`` falls only during a readout, from cycle n + 3 to the
  third cycle after its fourth shift is presented.

Frames and pixel input
----------------------

A frame on lane n is 512 words on consecutive cycles, starting with the word whose
``pix_sof`` bit is set. Frames are at least 8 idle cycles apart, so a new frame can
start every 520 cycles. A pixel word holds the sample ``s`` in [13:0] and the gain
code ``g`` in [15:14].

Frame acceptance. A frame start is accepted when it comes at least 520 cycles after
the last accepted one (or is the first after reset). After an accepted start, the
lanes run exactly 512 slots. A slot whose ``in_valid`` is low is processed as a
missing word: sample 0, gain code 0, with the flags ``missing`` and ``masked`` set,
and no tracking update. A frame start less than 520 cycles after the last accepted
one is rejected: it and every word until the next accepted start are ignored. A
valid word outside the 512 slots is ignored. Each of these (a missing word, a
rejected start, a word outside a frame) sets the lane flag ``frame_length``.

Example: words 0 to 299 arrive, then a new sof. Slots 300 to 511 of the running
frame are missing words, the early frame is ignored with its words, and the next
start at least 520 cycles after the first is accepted.

Alignment. Lane 0 is the reference and is always delayed by 2 cycles. When the lane 0
sof of an accepted start reaches the end of its delay, the top looks for the other
lanes' sof bits in the words from 2 cycles before to 2 cycles after lane 0's sof (at
the pins) and delays
each lane by the amount that lines its sof up with lane 0's (0 to 4 cycles). A lane
whose sof is not in that window keeps its previous delay, and the top flag
``align`` is set. If a lane has more than one sof in the window, the one nearest to
lane 0's wins, and the earlier one on a tie. Every lane then gets one common
``in_sof``. Sof bits of lanes 1 to 3 that are not at a lane 0 start are ignored. A
rejected start changes no delay and sets no ``align``.

Configuration words. A lane 0 word with ``pix_valid[0]`` and ``pix_cfg`` high is a
configuration word. It takes lane 0's delay, so it keeps its place between frames,
and it is not a pixel (lane 0's slot is empty). ``pix_cfg`` is ignored when
``pix_valid[0]`` is low. A frame start is a lane 0 word with ``pix_valid[0]`` and
``pix_sof[0]`` high and ``pix_cfg`` low, so ``pix_sof[0]`` with ``pix_cfg`` high is a
configuration word and not a frame start. After reset every lane's delay is 2.
When a lane's delay grows at a start, the lane's words already in the delay line
have also gone out with the old delay, ahead of the start. A growth of one or two
cycles is caught and the early copies are not passed on. With a growth of three or
four cycles the early copies beyond the second reach the lane as words outside a
frame and set its ``frame_length`` flag, while the frame itself is passed on whole.
When a lane's delay shrinks at a start, the words in the pin slots between the new
and the old delay, up to four before the lane's new sof, are not passed on. A valid
word among them sets the lane's ``frame_length`` flag like any word outside a frame,
and the flag is reported with the frame that the start begins.

Lane processing
---------------

The gain code selects a gain stage: codes 0, 1 and 3 select stages 0, 1 and 2. Code
2 also selects stage 2, and a pixel with code 2 is masked and sets the lane flag
``spare``. The raw 2-bit code travels with the pixel to the output flags.

Constants. Each pixel has a 96-bit constant word of six 16-bit fields, three offsets
and three gains, held in ``u_const_a`` (512x64) and ``u_const_b`` (512x32).

===== ==================== ======== =====================================
Field Held in              Name     Layout
===== ==================== ======== =====================================
0     ``u_const_a[15:0]``  offset 0 [15] parity, [14] mask, [13:0] offset
1     ``u_const_a[31:16]`` gain 0   [15] parity, [14:0] gain
2     ``u_const_a[47:32]`` offset 1 as field 0
3     ``u_const_a[63:48]`` gain 1   as field 1
4     ``u_const_b[15:0]``  offset 2 as field 0
5     ``u_const_b[31:16]`` gain 2   as field 1
===== ==================== ======== =====================================

Each field has even parity: the XOR of its 16 bits is 0. A pixel uses the offset
and gain fields of its stage. If either has odd parity, the pixel gets the flag
``parity`` and the lane flag ``parity`` is set; the pixel is still processed with
the fields as read. The mask bit of the stage's offset field marks a bad pixel.

Calibration. With ``off`` the 14-bit offset and ``gain`` the 15-bit gain (Q1.14),

.. code-block:: text

   diff = s - off                            (signed, 15 bits)
   E    = (diff * gain + 512) >>> 10         (signed, 20 bits, 4 fraction bits)

``>>>`` is an arithmetic shift (floor). E lies within ±524,271 and never saturates.

Common mode. Slots 16k to 16k+15 of a frame form group k. The median M of a group
is its lower median: the 8th smallest of its 16 values of E (index 7 in ascending
order, ``CM_GROUP``/2 − 1 in general). Missing and masked pixels take part with their
E, so a pixel with gain code 2 takes part with its E from stage 2. Each pixel of
the group then gets

.. code-block:: text

   C = sat20(E - M)                          (saturated to -524288 .. 524287)

Discretization. With ``recip`` the 16-bit reciprocal setting,

.. code-block:: text

   n = 0                                     if C <= 0
   n = (C * recip + 2**21) >> 22             otherwise, limited to 255

The energy is C / 16 as IEEE binary16, rounded toward zero. C = 0 gives 0x0000.
Every non-zero C is a normal number, since the magnitude of C/16 lies between 1/16 and 32768.

A masked pixel (mask bit, gain code 2, or missing word) gives energy 0x0000 and
count 0.

Result word. ``res_data`` and the frame's data beats carry:

======= ================================================================
Bits    Content
======= ================================================================
[31:16] energy, FP16
[15:8]  photon count n
[7]     ``missing``: the slot had no word
[6]     ``dark``: the frame is a dark frame
[5]     ``saturated``: the count was limited to 255
[4]     ``clipped``: tracking limited this sample (dark frames only)
[3]     ``parity``: odd parity in the pixel's offset or gain field
[2]     ``masked``: mask bit, gain code 2, or missing word
[1:0]   raw gain code
======= ================================================================

``saturated`` is 0 for a masked pixel.

Pedestal tracking
-----------------

On a dark frame every slot that carries a word updates the pixel's running mean and
variance of the raw sample ``s``, whatever its gain code, mask or parity. ``u_mean``
holds the mean m as unsigned Q14.10 in bits [23:0] (bits [31:24] are written 0).
``u_var`` holds the variance v as unsigned Q24.8 in ADU². With W the tracking shift,
k the clip factor (Q4.4) and ``clip_min`` the least clip distance (Q12.4, in ADU):

.. code-block:: text

   d     = (s << 10) - m                     (signed, Q15.10)
   sigma = isqrt(v)                          (floor square root of the 32-bit v, Q12.4)
   D     = max((k * sigma) >> 4, clip_min)   (Q16.4)
   if |d| > (D << 6):  d' = sign(d) * (D << 6), and the pixel gets the flag clipped
   else:               d' = d
   m'    = m + (d' >>> W)
   e     = min((|d'| >> 6)**2, 2**32 - 1)    (Q30.8 limited to 32 bits)
   v'    = v + ((e - v) >>> W)

A sample outside the clip band is limited to the band's edge and still moves the
mean and variance, so tracking follows a step in the pedestal. ``clip_min`` keeps the
band open when v is 0. m' and v' never leave their ranges, so no saturation is
needed. Read and write-back of one pixel are a frame apart, so there is no bypass.
The write-back of slot p completes within T\ :sub:`wb` = 12 cycles after the slot.

Lane settings and address map
-----------------------------

The lane address ``cfg_addr[13:0]`` splits into a field f = ``cfg_addr[13:9]`` and
a pixel or register index ``cfg_addr[8:0]``.

============ ==================== ==================================================
f            Access               Content
============ ==================== ==================================================
0 to 5       read, write          constant field f of the pixel
6, 7         read, write          ``u_mean`` bits [15:0], [31:16] of the pixel
8, 9         read, write          ``u_var`` bits [15:0], [31:16] of the pixel
10 to 30     read 0, write none   unused
31           read, write          lane registers, index ``cfg_addr[8:0]``
============ ==================== ==================================================

Each write changes only its own 16 bits of the memory word, through the memory's
bit mask, so a load needs no read-modify-write.

============ ================ ========== ==============================================
Address      Register         Reset      Content
============ ================ ========== ==============================================
0x3E00       ``recip``        0x0000     reciprocal, [15:0]
0x3E01       ``clip_k``       0x0040     clip factor k, [7:0], Q4.4 (0x40 is 4.0)
0x3E02       ``clip_min``     0x0010     least clip distance, [15:0], Q12.4 ADU
0x3E03       ``track``        0x0040     [0] dark frame, [7:4] tracking shift W
other 0x3Exx                             read 0, write none
============ ================ ========== ==============================================

Unused register bits read 0. The registers are double-buffered. A write goes to a
pending copy, which a read returns. At each accepted frame start the pending copy
is taken for that frame, and every stage switches to it when the frame's first slot
reaches the stage, so one frame always sees one set of settings. The memories keep
their contents through reset; the registers take their reset values.

Configuration packets
---------------------

Configuration words on lane 0 form packets. Idle cycles may lie between the words
of a packet.

====== ======================================================================
Word   Content
====== ======================================================================
0      header: [15:14] operation, [13:12] lane, [11:0] count field c
1      address: [13:0] first lane address, [15:14] zero (write and read only)
2 ...  write data, c + 1 words, to consecutive addresses (write only)
====== ======================================================================

======== =========== ====================================================
Code     Operation   Packet
======== =========== ====================================================
0        write       header, address, c + 1 data words (1 to 4,096)
1        read        header, address; reads c + 1 words (c ≤ 7)
2        status      header alone; lane and count are ignored
3        none        packet error
======== =========== ====================================================

The address increments by one for each data word and wraps at 14 bits. A packet is
in error (top flag ``packet``) when its operation is 3, its address word has bits
[15:14] set, a read has c > 7, or a pixel word or a frame start comes on lane 0
before the packet is complete. A packet in error is dropped from the word that shows
the error on; accesses already queued stay. The next configuration word starts a
new packet.

Timing rules. The loader queues the accesses of all packets in order (8 entries; a
read packet takes one entry until its last read is sent) and sends at most one a
cycle to a lane. Let S be the pin slot of an accepted frame start and c the pin slot
of a configuration word.

* Register accesses, and accesses to the unused fields 10 to 30, are sent as soon as
  they reach the head of the queue.
* Read access i of a read packet counts as coming from pin slot c + i, where c is
  the slot of the address word. The rules below hold exactly for accesses that do not
  wait behind others in the queue.
* A memory access is sent only between frames. A memory access from a word with
  c ≤ S − 3 is applied before the frame; one with c ≥ S − 2 is not. At every
  accepted frame start the memory accesses still queued are dropped, and the top
  flag ``packet`` is set. Memory accesses that wait through a frame are held until
  pin slot S + 510.
* A register write from a word with c ≤ S − 3 applies to the frame at S; one with
  c ≥ S − 2 applies from the next accepted frame on.
* After a frame with start S\ :sub:`d` on which a lane's dark setting is on, that
  lane's ``u_mean`` and ``u_var`` accesses are held until pin slot S\ :sub:`d` + 522,
  so that the last write-back has finished and no read returns a stale value. In a minimum gap they are therefore dropped.
  A packet with n such accesses needs a gap of at least 12 + n idle cycles.
* Accesses behind a held one wait for it, in order. A word that finds the queue full
  is dropped and sets ``packet``. An access sent at pin slot t, counted as these rules
  count it (for example S\ :sub:`d` + 522 for a held tracking access), frees its
  entry for words from pin slot t + 2 on, and a word at t + 1 still finds the queue
  full and is dropped.

Readback. A read packet sends c + 1 read accesses to its lane. The top collects
the words in a holder of one packet and sends them as a readback packet. A read
packet that arrives while the holder is still occupied is dropped and sets
``packet``. A word whose read access was dropped returns 0 in the readback packet. A
status packet is held the same way in a holder of its own. A holder is freed as its
packet's second beat is formed. When the previous readback packet's header appears
after edge H with ``out_ready`` high and the FIFO empty, a read packet whose address
word is at pin slot H − 5 or later is accepted, and one at H − 6 or earlier is
dropped. The status holder follows the same rule, counted from the next status
packet's header word. Back-pressure can free a holder earlier against H, so a packet
before pin slot H − 5 may then be accepted or dropped.

Output stream
-------------

Every packet on the output is a header beat, its body and a last beat with
``out_last``. The first beat after reset or after ``out_last`` is a header, and its
bits [127:120] give the packet type. Fields not listed are 0.

Frame packet (514 beats):

======= =============== ===========================================================
Beat    Bits            Content
======= =============== ===========================================================
header  [127:120]       0x01
        [111:96]        frame number: accepted frames since reset, from 0
        [88]            dark frame (any lane's dark setting is on for the frame)
data p  [32n+31:32n]    lane n's result for slot p (p = 0 to 511)
trailer [127:120]       0x02, with ``out_last``
        [104]           closed early by FIFO overflow
        [80+4l+j]       lane l chain position j (l = 0 to 3, j = 0 to 3)
        [96+j]          top flag j
        [79:64]         frame number
        [31:0]          CRC-32 of the packet's header and data beats
======= =============== ===========================================================

The CRC is the common CRC-32 (the one zlib's ``crc32`` computes: reflected
polynomial 0xEDB88320, initial value and final XOR 0xFFFFFFFF) of the header and
data beats that were written, each beat taken as 16 bytes, bits [7:0] first.

Readback packet (2 beats): header with [127:120] 0x03, [113:112] lane, [109:96]
first address, [90:88] c; then a beat with word i in [16i+15:16i] for i ≤ c, and
``out_last``.

Status packet (2 beats): header with [127:120] 0x04; then a beat with
[15:0] accepted frames, [31:16] frames dropped whole, [47:32] frames closed early,
[63:48] configuration packets completed, [79:64] configuration packet errors, and
``out_last``. The counters start at 0 after reset and wrap at 16 bits.
"Configuration packets completed" counts every packet whose last word arrives without
a packet error, this status packet included, also a read or status packet that its
holder then drops and a write whose accesses a full queue or a start drops.
"Configuration packet errors" counts the packets that a packet error ends (operation
3, address bits [15:14] set, a read with c > 7, a lane 0 pixel word or frame start,
accepted or rejected, before the packet is complete), but not dropped accesses, a
full queue or an occupied holder. The counters are taken 5 cycles after the status
header word at pin slot h. They include a start accepted at pin slot h + 3 or
earlier, a frame dropped whole whose start is at h − 30 or earlier, a frame closed
early at its data beat of slot p, which is due in cycle S + 35 + p, if that cycle is
h + 4 or earlier, and a packet whose last word is at pin slot h or earlier.

Beat timing. With ``out_ready`` high and the FIFO empty, the data beat of slot p
of a frame whose lane 0 sof is at pin slot S appears at ``out_data`` after the
rising edge S + 37 + p, the header after S + 36 and the trailer after S + 549. A
pixel's latency, from the edge that samples it to the edge that first presents its
result, is 37 cycles on a lane in step with lane 0, and at most 39 on a lane that
leads lane 0 by 2 cycles. Frame beats can't wait, so they always win the FIFO's
write port. A readback or status packet starts only when no frame beat is due in
either of its two cycles and the FIFO has at least 3 free entries (its two beats
and the reserve). It then goes out whole, and until then it stays in its holder.

FIFO and back-pressure
----------------------

The output FIFO holds 512 beats in ``u_fifo0`` to ``u_fifo3``, then a read register,
a skid buffer of five entries and the output register. Every beat takes the next skid
entry in order, a beat from the memories as its read is issued and a beat from the
packer as it arrives, and a beat whose entry is at the head goes straight to the
output register. The FIFO therefore presents a beat in every cycle in which it holds
one, and drains at full rate after back-pressure, although the memories' inputs and
outputs are registered. One FIFO entry is kept in reserve:

* When a frame's data beat is due and only the reserve is free, the frame is closed
  at once with a trailer in the reserve entry. The trailer has bit 104 set, top flag
  0 (``overflow``), the CRC of the beats written and ``out_last``. The frame's
  remaining beats are not written.
* When a frame's header is due and fewer than 2 entries are free, the whole frame is
  dropped and ``overflow`` is set. Its frame number is used up.
* ``overflow`` stays set until a written trailer carries it.

The receiver therefore always sees whole packets, each ending with ``out_last``,
and counts lost frames from the frame numbers.

Error flags
-----------

Each lane has a chain of four sticky flags, and the top has four flags of its own.

===== =================== ===================================================================
Pos   Lane flag           Set by
===== =================== ===================================================================
0     ``parity``          a pixel with odd parity in its offset or gain field
1     ``frame_length``    a missing word, a rejected frame start, or a word outside a frame
2     ``cfg_in_frame``    a memory access dropped by the lane (see Lane port timing)
3     ``spare``           a pixel with gain code 2
===== =================== ===================================================================

===== =================== ===================================================================
Pos   Top flag            Set by
===== =================== ===================================================================
0     ``overflow``        a frame closed early or dropped whole
1     ``align``           a lane without sof in the alignment window
2     ``packet``          a packet error, a dropped access, a full queue or an occupied holder
3     ``lane_result``     a lane's result out of the packer's schedule (see Result check)
===== =================== ===================================================================

For each accepted frame the top shifts the four lane chains by four positions, at a
fixed point of the frame after lane slot 479 has been processed and before the
trailer. A flag is cleared as it is shifted out. An event that comes during a
readout, from its first shift to its fourth, is held and joins its flag after the
fourth shift, so it is reported in the next trailer and never in a wrong position. The shifted-out bits are collected until a trailer is written.
A written trailer carries all lane flags collected since the last written trailer,
and the top flags as they stand when the trailer is formed, which are then cleared
(an event in the trailer's own cycle is kept for the next one). So a lane error from
slots 0 to 479 of a frame or from the gap before it is reported in that frame's
trailer when the trailer is written, and otherwise in the next written trailer. A top
flag goes into the next trailer formed after its event. The trailer of frame N is
formed 27 cycles after frame N+1's start at the minimum gap, 547 after its own, so an alignment
error or an access dropped at frame N+1's start is then reported in frame N's
trailer. ``err_flag`` is
the OR of a lane's four flags.

Result check
~~~~~~~~~~~~

The packer takes each lane's ``res_data`` on a fixed schedule from the accepted start
and reads neither ``res_valid`` nor ``res_sof``. The top compares these two outputs
with that schedule in every cycle. For a frame whose lane 0 start is accepted at pin
slot S, the packer captures slot 0 from the lanes at the end of cycle S + 34 and slot
p at the end of cycle S + 34 + p. Cycle S + 34 is the one in which the frame age is
32, and ``header_due`` is high in it (``u_err_ctrl.header_due``, the same decode of
``frame_seen`` and ``frame_age`` as ``u_packer.header_due``). ``header_due`` is high in
that cycle of every accepted frame, also one that the packer drops whole or closes
early. In every cycle:

* every lane's ``res_sof`` must equal ``header_due``;
* the ``res_valid`` of lanes 1 to 3 must equal lane 0's.

A cycle in which any lane breaks either rule is an event of top flag 3,
``lane_result``. The flag is sticky and handled like the other top flags. An event in
cycle c sets it at the end of cycle c. A trailer formed in cycle t carries the flag as
it stands in cycle t in bit 99, and the flag is cleared at the end of cycle t, so an
event in cycle t is kept for the next trailer. While all four lanes follow the
schedule, the flag stays 0.

Lane 0's ``res_valid`` is the only reference for the others, so a change of
``res_valid`` that all four lanes make in the same cycle is not seen. A result missing
in all four lanes at once, with ``res_sof`` on time, therefore sets no flag.

In normal operation no lane leaves the schedule. Every lane takes its ``in_sof`` from
one register of the top, which carries lane 0's start and never a sof bit of lanes 1 to
3, and applies the same 520-cycle rule to the same starts as the top. So a start that the
top accepts is accepted by every lane, and one that the top rejects is rejected by every
lane. An accepted start runs 512 slots whatever ``in_valid`` shows, and nothing else
moves ``res_valid`` or ``res_sof``. Every lane therefore gives ``res_sof`` in cycle S + 34
and ``res_valid`` from S + 34 to S + 545. Flag 3 is set only when a lane departs from its
design, for example through a defect or an upset in its frame control, in its output
registers or on its wires to the top.

The trailer of a frame is formed in cycle S + 547, so an event from the previous
trailer's cycle up to S + 546 is reported in the frame's own trailer, and an event in
S + 547 in the next one. A frame closed early forms its trailer in the cycle in which it
is closed, and a frame dropped whole forms none, so later events go into the next trailer
that is written. Below, S' is the next accepted start.

============================================== ================================================ =================
Case                                           Outcome                                          Flag 3
============================================== ================================================ =================
start 519 cycles after the last accepted one   rejected by the top and by every lane, the       0
                                               running frame's results go on, and a start 520
                                               cycles after the last is accepted by all
lane's sof under 520 cycles after its last     the lane starts with lane 0's start, since its   0
                                               own sof bit only selects its delay (a growth of
                                               3 or 4 cycles sets ``frame_length``)
lane without sof in the alignment window       keeps its delay and runs the frame in step with  0
                                               lane 0, ``align`` (misplaced words are not seen)
word missing in one lane                       processed as a missing word, whose result leaves 0
                                               on time with ``res_valid`` high,
                                               ``frame_length``
frame closed early by FIFO overflow            every lane delivers 512 results and              0
                                               ``header_due`` was high in S + 34, ``overflow``
frame dropped whole                            ``header_due`` is high in S + 34 and every lane  0
                                               delivers, ``overflow``
configuration, readback or status packet       ``res_valid``, ``res_sof`` and ``header_due``    0
                                               stay low between frames, and readback comes on
                                               ``rb_valid``
reset in mid-frame                             the top's ``frame_seen`` falls at once and every 0
                                               lane's ``res_valid`` and ``res_sof`` at the
                                               lanes' reset, the frame gets no trailer, and a
                                               flag already set is lost
start in the first pin slot after reset        accepted by the top and by every lane, results   0
                                               from S + 34
frames at the minimum spacing                  slots 488 to 511 of a frame leave in S' + 2 to   0
                                               S' + 25 while the frame age counts 0 to 23, and
                                               the next ``res_sof`` meets ``header_due`` in
                                               S' + 34
one lane's ``res_valid`` unlike lane 0's       a fault                                          set
one lane's ``res_sof`` unlike ``header_due``   a fault, at slot 0 or in any other cycle         set
``res_sof`` missing in all four lanes          a fault, seen against ``header_due``             set
result missing in all four lanes, sof on time  a fault, not seen                                0
event in the trailer's own cycle (S + 547)     kept                                             set, next trailer
event during the chain readout                 flag 3 is not in a lane chain                    set, own trailer
event after a close or in a dropped frame      reported in the next trailer written             set, next trailer
============================================== ================================================ =================

Reset
-----

``rst_n`` low clears every control register of the top at once, without a clock.
Its release is synchronized by two registers in ``pce_reset_sync``. The lanes take
their reset through two further registers there, so it asserts and releases at
rising edges, two edges after the top's, and all lanes leave reset on one edge.
``rst_n`` must stay low for at least 2 cycles (17.4 ns in ``func``), with the clock
running or stopped. Reset ends at the second rising edge after ``rst_n`` rises, and
the first pin slot that is taken is the third rising edge after ``rst_n`` rises.
A word in that slot, including a sof, is processed normally.

During reset ``out_valid`` is low and no input is taken. A reset in mid-frame drops
the frame and its beats. A reset in mid-packet drops the packet and the queue. A
reset under back-pressure empties the FIFO, and ``out_valid`` falls even though
``out_ready`` was low. The lanes run on with idle inputs until their reset acts, at
the second rising edge after ``rst_n`` falls, or after a stopped clock starts again.
A lane memory access that has started by then is completed whole at the next edge,
and none starts after it until the reset ends, so the lane memories keep their
contents. Settings, counters, flags and frame numbers return to their reset values.

With ``test_mode`` high, ``rst_n`` drives the internal reset directly, so that the
scan chains shift without being reset.

Scan and test
-------------

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) every register lies on one of
20 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 run through the
lanes (lane l, chain c on bit 4l+c), and chains 16 to 19 through the top. Each chain
holds fewer than 1,000 registers. ``scan_en`` opens every clock gate. In ``func``
mode both inputs are 0.

Where requests meet
-------------------

================================================ ========================================================
Case                                             Outcome
================================================ ========================================================
configuration against constant fetch             memory accesses go only between frames; a word closer
                                                 than 3 slots to a sof is dropped and flagged
configuration against tracking write-back        ``u_mean``/``u_var`` accesses wait until 12 cycles after
                                                 a dark frame's last slot, or are dropped at the next start
register write near a frame start                applies from the frame at S if c ≤ S − 3, else the next
readback against frame beats                     frame beats always win; a readback packet waits whole
readback or status with a nearly full FIFO       waits until 3 entries are free, never cut
error event in a chain shift cycle               held, reported in the next trailer at its own position
``lane_result`` event in a trailer's own cycle   kept, reported in the next trailer
early sof                                        rejected with its words, ``frame_length``
gap inside a frame                               missing word, masked, ``frame_length``
FIFO full mid-frame                              closing trailer in the reserve entry, ``overflow``
FIFO nearly full at a header                     frame dropped whole, ``overflow``
reset mid-frame, mid-packet, mid-back-pressure   all dropped, ``out_valid`` low, memories kept
two read packets back to back                    the second is dropped if the holder is still occupied
sof on lanes 1 to 3 outside a lane 0 start       ignored
================================================ ========================================================
