Ajloun-PCE implementation plan
==============================

Ajloun-PCE is the pixel calibration engine of an X-ray detector back-end ASIC in
IHP SG13G2. It takes four lanes of 16-bit pixel words at 115 MHz, calibrates each
pixel against its own offset and gain, removes the common mode of each 16-pixel
group, converts the result to an FP16 energy and a photon count, and tracks the
pedestal on dark frames. The results leave as 128-bit frames with a header and a
CRC-32 on a valid/ready stream. What is seen at the ports and registers is in the
interface specification. This page is the implementation plan: hierarchy,
clocking, budgets, floorplan, power and test, with the sizes derived.

Hierarchy
---------

The design has two levels. ``pce_lane`` is one lane's pipeline, hardened once and
placed four times as ``u_lane0`` to ``u_lane3``. ``pce_top`` holds the input
alignment, the configuration decoder and loader, the packer with its CRC, the
output FIFO and the error control, and the four lanes.

==================== ======================================================================================== ======
Unit                 Job                                                                                      Cycles
==================== ======================================================================================== ======
lane input register  port register                                                                            1
``lane_const_fetch`` 96-bit constant word from ``u_const_a`` and ``u_const_b``, parity, stage select          3
``lane_calibrate``   offset subtract, two-stage gain multiply                                                 3
``lane_cm_median``   sorted insertion array, lower median, delay line, saturating subtract                    18
``lane_discretize``  two-stage reciprocal multiply, rounding, FP16, flags                                     3
lane output register port register                                                                            1
``lane_track``       running mean and variance in ``u_mean`` and ``u_var`` with clipping, beside the pipeline --
``lane_regs``        settings, configuration decode, readback                                                 --
``lane_err_chain``   sticky flags and their serial chain                                                      --
==================== ======================================================================================== ======

The memories are all the kit's macros at their real size: per lane ``u_const_a``
(``RM_IHPSG13_1P_512x64_c2_bm_bist``), ``u_const_b`` (``RM_IHPSG13_1P_512x32_c2_bm_bist``),
``u_mean`` and ``u_var`` (``RM_IHPSG13_2P_512x32_c2_bm_bist``), and in the top
``u_fifo0`` to ``u_fifo3`` (two-port 512x32), 20 in all. They sit behind the
wrappers ``pce_sram_sp`` and ``pce_sram_tp``, which tie the BIST port off and the
``DLY`` pins high, as the macro datasheets ask.

Common-mode group size
~~~~~~~~~~~~~~~~~~~~~~

``CM_GROUP`` must divide 512, so 8, 16 and 32 are open. The median costs
``CM_GROUP`` + 2 cycles, so the latency is 21 + ``CM_GROUP`` cycles: 29 at 8, 37
at 16 and 53 at 32. 32 breaks the 40-cycle limit, which leaves 8 and 16. 16 is the
planned size and is kept unless the first synthesis shows a lane far from its
estimate (see Sizing).

Clocking
--------

There is one clock, ``clk``, at 115 MHz (8.695 ns) in ``func`` and 25 MHz (40 ns)
in ``shift``. There are no asynchronous clocks. ``rst_n`` is asserted
asynchronously and released through ``pce_reset_sync``, which gives the lanes a
reset of their own that asserts and releases at clock edges.

The clock enters on the west edge at the spine centre. The lanes share the clock
root with their neighbours, so their trees are built inside each lane and the top's
tree drives each lane's ``clk`` pin.

=================================== ============ ========= ===========================
Budget                              Limit        Plan      Measured, slow corner
=================================== ============ ========= ===========================
block pin to any sink               5.1 ns       3.8 ns    2.449 ns
inside a lane (lane pin to sinks)   2.7 ns       2.0 ns    1.248 to 1.260 ns
top trunk to a lane's ``clk`` pin   (5.1 − 2.7)  1.8 ns    0.982 to 0.996 ns
skew between any two sinks          0.8 ns       0.5 ns    0.369 ns
=================================== ============ ========= ===========================

The measured column comes from the flat clock insertion check of release 1.1's
``make signoff`` (runs/23) on the sign-off runs' netlists and extraction of both levels,
with 5% OCV. Release 1.0's figures are in runs/20.

The top's tree balances its own registers and the FIFO SRAMs to the lanes' mean
internal latency, which it takes from the lanes' timing views. Skew is never spent
on the SRAM read paths or on hold across the boundary (see Timing), with one
exception: the FIFO's read slices hang below a clock gate that all four FIFO SRAMs
share, so their read paths take the tree's skew (section Floorplan, Spine).

Clock gates are ``sg13g2_slgcp_1`` cells behind ``pce_clock_gate``. ``scan_en``
drives every gate's ``SCE``, so all gates are open in ``shift``.

Clock gate windows
~~~~~~~~~~~~~~~~~~

In ``func`` each gate passes the clock only at the edges at which its registers take
new data. No gate of the top passes it while ``rst_n`` is low, and no lane gate while
the lanes' reset is applied. Cycles are counted as in the
interface specification, section Lane port timing: S is a frame's pin slot, slot p
is presented at the lane ports in cycle S\ :sub:`l` + p, and u is the cycle in which
an access is presented to a lane. Cycle n ends at rising edge n, and a gate passes
edge n when its enable is high during cycle n. The first four rows are gates in
each lane, whose windows follow from the slot timing in section Lane schedule, and
the others are in the top. Figures are for ``CM_GROUP`` = 16.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Gate
     - Registers
     - Edges passed
   * - ``u_const_fetch.u_gate``
     - constant read registers
     - the edge after each read of ``u_const_a`` or ``u_const_b``: S\ :sub:`l` + p + 3
       for slot p, u + 3 for a read access
   * - ``u_track.u_read_gate``
     - tracking read registers
     - the edge after each read of ``u_mean`` or ``u_var``: S\ :sub:`l` + p + 3 for a
       slot of a dark frame, u + 3 for a read access
   * - ``u_track.u_arithmetic_gate``
     - tracking stages 5 to 11
     - S\ :sub:`l` + p + 4 to S\ :sub:`l` + p + 10 for every slot p of a dark frame,
       with or without a word
   * - ``u_gate`` in ``u_calibrate``, ``u_cm_median`` and ``u_discretize``
     - pipeline stages
     - S\ :sub:`l` + 2 to S\ :sub:`l` + 538 of every accepted frame
       (S\ :sub:`l` + 522 + ``CM_GROUP`` in general), from ``busy`` in
       ``lane_const_fetch``
   * - ``u_cfg_loader.g_entry[i]``
     - queue entry i
     - each edge at which a request is queued into entry i, the entries in turn
   * - ``u_cfg_loader.g_port[l]``
     - lane l's configuration port registers
     - u − 1 for each access presented to lane l in cycle u
   * - ``u_cfg_loader.u_gate_holder``
     - readback holder
     - the edge at which a read packet's request is queued, and u + 6 for each of its
       reads presented in cycle u, as the answer is taken in
   * - ``u_packer.u_gate_capture``
     - result capture
     - S + 34 to S + 546 of every accepted frame, fewer when the frame is closed early
       or dropped whole
   * - ``u_packer.u_gate_status``
     - status holder
     - the edge at which a status request finds the holder free
   * - ``u_packer.u_gate_beat``
     - beat register
     - each edge at which a beat is formed, once for every beat that leaves on
       ``out_data``
   * - ``u_packer.u_gate_write``
     - write register, bits 127:64
     - the edge after each edge of the beat register
   * - ``u_packer.u_gate_write_low``
     - write register, bits 63:0
     - the edge after each edge of the beat register whose beat the FIFO memories write
   * - ``u_packer.u_gate_bypass``
     - bypass register (``bypass_low``)
     - the edge after each edge of the beat register whose beat bypasses the memories
   * - ``u_out_fifo.g_mark[g]``
     - last-beat marks of entries 32g to 32g + 31
     - exactly the edges at which the FIFO memories write one of these entries
   * - ``u_out_fifo.u_gate_read``
     - FIFO read register
     - the edge after each read of the FIFO memories
   * - ``u_out_fifo.g_skid[i]``
     - skid entry i
     - the edge at which the beat that took entry i reaches the output side, 2 edges
       after its FIFO read or with its bypass write, one opening for each beat; two
       entries can open at one edge, a read beat and a bypass beat

Timing
------

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV on cells and nets,
unless stated.

================================================= ==================================
Path                                              Budget
================================================= ==================================
period less 260 ps setup uncertainty              8.435 ns
SRAM clock to ``DOUT`` (two-port, the slower)     6.86 ns, 7.21 ns with the 5% derate
left after ``DOUT`` for wire, OCV, skew, setup    about 1.0 ns, less a capture setup
                                                  of about 0.2 ns
SRAM input hold at slow / fast                    0.85 to 0.98 ns / 0.34 to 0.36 ns
top to lane, lane to top                          one cycle, register to register
================================================= ==================================

Because only about 0.8 ns remains after an SRAM read, ``DOUT`` goes straight into a
register placed at the macro's pins, on the same clock branch as the macro. Every
SRAM input is driven straight from a register, which leaves room for the hold delay
cell that each input needs, and hold is repaired at both corners.

The two multiplies take two stages each, and the CRC is a parallel XOR tree of
about eight levels.

Constraint modes
~~~~~~~~~~~~~~~~

The constraints of each level have three modes. ``func`` and ``shift`` are the
modes that sign-off times, each with ``scan_en`` and ``test_mode`` held by case
analysis. The layout steps use a third mode, ``flow``: the functional clock and
budgets with ``scan_en`` and ``test_mode`` left free. Repair then also sees the scan
shift paths and the reset bypass, which ``func`` hides, so hold on the chains is
repaired during layout and not found first at sign-off. In ``flow`` the shift paths
are timed at the functional period, which is stricter than the 40 ns of ``shift``.
The two reset bypass multiplexers of the top are ``dont_touch`` from the scan stitch
on. A repair that remapped one left ``rst_n`` a path to the lanes through logic in
which the constant ``test_mode`` no longer cut it, and that false path was the worst
setup path in ``func``.

Top port budgets
~~~~~~~~~~~~~~~~

The specification gives the top's budgets in ``func``: ``pix_*`` input delay 3.9 ns,
``out_ready`` input delay 4.3 ns, other ``out_*`` output delay 3.5 ns, every minimum
0 ns, counted from the mean clock arrival at the port registers, with an
``sg13g2_buf_4`` driver and a 10 fF load. In ``shift`` every input gets 45% of the
period and every output 40%. Since 3.9 and 4.3 ns leave about 4 ns inside, every data
input is registered at its pin and every output comes from a register. The exception
is ``out_ready``, which drives the load enables of the output register and the skid
buffer's head pointer, count and entry flags directly: 8.435 − 4.3 = 4.1 ns is enough
for a buffered fanout to about 260 enables.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane data port is registered on both sides of the boundary, with no logic
between the lane pin and its register. The exception since ECO 2 is ``res_valid`` and
``res_sof``, which feed the gates of the result check in the top (section ECO 2: lane
result check). Every other lane output that the top reads still goes straight to a
register of the top. The top's side carries the long spine wires,
so it gets most of the cycle, and the lane keeps what its pin register or output
register needs. All delays count from the mean clock arrival at the lane's
registers, as the top's budgets do.

The functional period less the setup uncertainty is 8.695 − 0.26 = 8.435 ns. Taking
the lane's input delay as 6.0 ns leaves 2.435 ns inside the lane for the wire from
the pin to its register and the register's setup. On the top's side the 6.0 ns cover
the launch register's clock-to-output (about 0.5 ns at the slow corner), a buffered
spine run of up to 3 mm (about 3.0 ns) and about 2.5 ns of margin for OCV and the
clock skew between the two levels. Outputs are the same path in reverse: 6.0 ns for
the top's wire and capture register, 2.435 ns inside the lane from the output
register to the pin.

Hold across the boundary is left to the top, which pads its own side. The lane
therefore assumes that an input changes no earlier than 0.3 ns after the mean clock
arrival, which covers the hold uncertainty of 0.05 ns and up to 0.25 ns of skew of
the pin registers against the mean. On outputs the lane assumes that the top's
capture register needs no hold beyond the clock edge (minimum output delay 0 ns), so
the lane adds no delay cells on its outputs and the top pads its capture side.

================== ======== ======== ===============================================
Ports              max, ns  min, ns  Note
================== ======== ======== ===============================================
data inputs        6.0      0.3      ``in_*``, ``cfg_*``, ``err_shift``, ``err_in``
data outputs       6.0      0.0      ``res_*``, ``rb_*``, ``err_out``, ``err_flag``
``rst_n``          4.0      0.3      from the lanes' reset register in the top
``scan_in``        6.0      0.3      functional mode, where it is not timed by case
``scan_out``       6.0      0.0      functional mode
every port, shift  18.0     0.3/0.0  45% and 40% of the 40 ns period, as at the top
================== ======== ======== ===============================================

``rst_n`` gets 4.0 ns because the lane's own reset tree to its registers takes about
2 ns at the slow corner, and recovery is checked against the full period. ``clk``,
``scan_en`` and ``test_mode`` have no budget of their own. ``scan_en`` and
``test_mode`` are held by case analysis in ``func`` and ``shift``.

Hold across the boundary is met by delay on the top's side, never by skew, because
OCV on the shared trunk can't be trusted for it. In flat timing the two sides must
add up: the top's launch register is clocked at the lanes' mean latency (the top's
tree balances to it), and the lane's pin registers stay within the sign-off bound of
2% of the period (0.17 ns) or 300 ps of their mean.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the edge that samples a pixel at ``pix_data`` to the edge
that first presents its result at ``out_data``, with ``out_ready`` high.

=============================================== =====================
Section                                         Cycles, ``CM_GROUP`` = 16
=============================================== =====================
top input register, alignment, skew allowance   1 + 1 + 2
top to lane register                            1
lane                                            1 + 3 + 3 + 18 + 3 + 1 = 29
top result register, packer, FIFO bypass        1 + 1 + 1
total                                           37 of 40
=============================================== =====================

A lane that leads lane 0 by 2 cycles waits 2 cycles longer in the alignment, so its
latency is 39. An output frame is a header, 512 data beats and a trailer: 514 beats
in the 520 cycles of the fastest frame rate, which leaves 6 free slots a frame for
readback and status packets of 2 beats each.

Lane schedule
~~~~~~~~~~~~~

Every step of a slot or an access in the lane has a fixed cycle. The counting is the
interface specification's (section Lane port timing): slot p of a frame is presented
at the lane ports in cycle S\ :sub:`l` + p, and an access in cycle u. Cycle n ends at
rising edge n, and an operation at edge n has its enable high during cycle n.

================================================= ==========================
Step                                              Cycle or edge
================================================= ==========================
slot p taken by the lane's port registers         edge S\ :sub:`l` + p
constant and tracking reads of slot p             edge S\ :sub:`l` + p + 2
read registers loaded                             edge S\ :sub:`l` + p + 3
tracking write-back of slot p                     edge S\ :sub:`l` + p + 12
result of slot p presented                        cycle S\ :sub:`l` + p + 29
access taken by the lane's port registers         edge u
access kept or dropped                            cycle u + 1
memory operation of a kept access                 edge u + 2
read answer presented (``rb_valid``, ``rb_data``) cycle u + 5
================================================= ==========================

The lane latency is 29 cycles (13 + ``CM_GROUP`` in general), the lane row of the
latency table above, and the lane's read latency is 5 cycles. ``lane_regs`` decides
the drop rule in cycle u + 1, against the slot of that cycle (``slot_valid`` from
``lane_const_fetch``) and, after a dark frame, against its write-back counter
``hold_count``, which is non-zero in cycles S\ :sub:`l` + 513 to
S\ :sub:`l` + 524. A read answers after 5 cycles whether it is kept or dropped,
because its valid bit and data source pass the same three registers either way, so
reads stay in order.

Memory schedule
~~~~~~~~~~~~~~~

Every memory input comes from a register. ``lane_regs`` drives the lane's memories,
and the FIFO's own pointers and the packer's write register drive the FIFO. The
operations of each memory are exactly those below, and BIST is never enabled.

The lane memories' enable and write registers have no reset, so their pins change
only at rising edges, like the address, data and mask registers beside them. Their
sources are reset by the lanes' own reset, which ``pce_reset_sync`` asserts two
edges after ``rst_n`` falls, at a clock edge. Every register before a lane memory
therefore changes only at clock edges. The access that the controls hold when the
lanes' reset acts is made at the next edge, which clears them, and no other lane
memory operation takes place until the reset ends. The FIFO's controls are reset at
once, because a reset empties the FIFO and its entries are written again before
they are read.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memories
     - Operations
   * - ``u_const_a``, ``u_const_b`` (single-port)
     - A read of pixel p at edge S\ :sub:`l` + p + 2 for every slot of every accepted
       frame, with or without a word. For each kept access presented in cycle u to
       fields 0 to 3 (``u_const_a``) or 4 and 5 (``u_const_b``), a read or a write of
       its pixel at edge u + 2. A write sets the mask bits of its own 16-bit field
       only.
   * - ``u_mean``, ``u_var`` (two-port)
     - Port A: a read of pixel p at edge S\ :sub:`l` + p + 2 for every slot of a frame
       with the lane's dark setting, with or without a word, and a read at u + 2 for
       each kept read access to fields 6 and 7 (``u_mean``) or 8 and 9 (``u_var``).
       Port B: the write-back of pixel p at edge S\ :sub:`l` + p + 12 with all 32
       mask bits, for every slot of a dark frame that carries a word, in slot order,
       and a write at u + 2 for each kept write access, with the mask bits of its
       16-bit half.
   * - ``u_fifo0`` to ``u_fifo3`` (two-port)
     - The same operation on all four at every edge. Port B writes the entries in
       turn from entry 0 after reset, with all mask bits, and never while 512 entries
       are written and not yet read. Port A reads them in turn, each at least 2 edges
       after its write. Every written beat leaves on ``out_data``, in order.

The operations never meet on a port. The constant memories read slots at
S\ :sub:`l` + 2 to S\ :sub:`l` + 513, while a kept access presented before
S\ :sub:`l` acts by S\ :sub:`l` + 1 and one presented after S\ :sub:`l` + 511 acts
from S\ :sub:`l` + 514. Their wrapper drives the read enable as the inverse of the
write enable, so a single-port macro is never read in a write cycle. A two-port
memory never reads and writes one address at one edge. Tracking reads pixel p 10
edges before writing it back and reads other pixels in between, and the next frame
reads pixel p at least 510 edges after that write-back. After a dark frame the last
write-back lands at S\ :sub:`l` + 523, and a kept ``u_mean`` or ``u_var`` access is
presented from S\ :sub:`l` + 524 on, so it acts from S\ :sub:`l` + 526. The FIFO
reads an entry at least 2 edges after writing it and never writes over an entry
that has not been read.

Checks of the schedule
~~~~~~~~~~~~~~~~~~~~~~

The bench's white-box checks in ``tb/pce_whitebox.sv``, with watchers bound to the
memory macros and clock gate cells (``tb/pce_whitebox_cells.sv``) and to the lane
ports (``tb/pce_whitebox_lanes.sv``), compare the design with these rules. The
reference model ``tb/pce_model.sv`` holds the counts as ``LANE_START`` (5),
``MEMORY_STAGE`` (2), ``LANE_READ_LATENCY`` (5), ``TRACK_WRITE_LIMIT`` (12) and
``LANE_LATENCY`` (29). Where a check allows a wider window than the design uses, the
table says so.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Rules it rests on
   * - ``pce_memory_watch``
     - Memory schedule: a single-port memory never reads in a write cycle, a two-port
       memory only reads on port A and only writes on port B, never one address on
       both, and BIST is off.
   * - ``check_lane_memories``
     - Memory schedule of the lane: every operation is asked for by a slot, a
       write-back or a kept access, and each of these is carried out. A write-back
       is accepted from the edge after its read to S\ :sub:`l` + p + 12.
   * - ``check_fifo``
     - Memory schedule of the FIFO, and the windows of the FIFO read register, the
       last-beat marks, the skid entries and the packer's beat and write registers.
   * - ``check_lane_gates``
     - Clock gate windows of the lane. The check allows the tracking arithmetic up to
       the write-back edge S\ :sub:`l` + p + 12 and the pipeline stages from
       S\ :sub:`l` + 1 to S\ :sub:`l` + 540.
   * - ``check_top_gates``
     - Clock gate windows of the result capture, the status holder, the queue
       entries, the lane port registers and the readback holder.
   * - ``check_gates_in_reset``
     - No gate of the top passes the clock while ``rst_n`` is low, and no lane gate
       while the lanes' reset is applied.
   * - ``check_lane_ports``
     - Lane port timing of the interface specification and the lane schedule: slot 0
       at S\ :sub:`l`, results at S\ :sub:`l` + 29 + p and no other ``res_valid``,
       the accesses in the model's order, each kept memory access at its memory at
       edge u + 2, ``rb_valid`` at u + 5 with the model's data for kept reads, the
       bits of each chain readout, ``err_flag`` in cycle n + 2 of a readout and its
       falls (allowed from cycle n + 2).
   * - run ``frame_access``
     - The lane's drop rule, with accesses that ``tb/pce_whitebox_lanes.sv`` presents
       at the lane ports itself, judged by the model's ``lane_requests_at``.

Sizing
------

The plan's first count from the RTL gave about 3,500 flops a lane and about 1,600 in
the top, and its planned size was 18,000 cells a lane and 13,000 in the top, 85,000 in
all as placed. The first synthesis counted fewer in the lane and more flops in the top:

=================================== =========== =========== =============
Count                               Lane        Top         Whole block
=================================== =========== =========== =============
synthesized cells                   10,410      10,053      51,693
registers                           2,436       3,201       12,945
placed cells, final (no fill)       13,830      16,130      71,450
=================================== =========== =========== =============

The lane's figure at ``CM_GROUP`` = 8 was about 10,400 cells against about 11,200 at
16 in a quick synthesis of the same RTL, so 16, the planned size, is also the nearer
to the estimate and is kept. The planned size is corrected to about 14,000 cells a
lane and 16,000 in the top as placed, 71,000 in all; the design was neither padded
nor cut. The top holds more flops than planned because the FIFO keeps each entry's
``out_last`` bit in a 512-bit register array beside the SRAMs, and the skid buffer
has 129-bit entries.

Floorplan
---------

Release 1.1 keeps the function, the RTL and the ECO of release 1.0 and every target,
and builds both levels in a smaller outline. The rules of the outline stay: a 2:1
top, rectangular lanes at 52% utilization with their pins on the edge that faces the
spine, and channels of at most 50 um. The lane gets a new aspect ratio, the spine a
new height, the FIFO a new arrangement, and the lanes a new orientation in the top.
No lane is rotated by 90 degrees. Release 1.0's outline is kept at the end of this
section.

Outline
~~~~~~~

With a lane of width Lw and height Lh, a 50 um channel between the west and east
lanes and 25 um from each lane to the die edge, the top is 2 Lw + 100 wide and
2 Lh + 50 + S tall for a spine of height S. The 2:1 rule gives

    S = Lw − 2 Lh

The lane's area stays at most its goal of 1,554,000 um², so a narrower lane is a
taller one and leaves a lower spine. Two limits bound the outline from below:

- The lane's far edge holds ``u_const_a``, ``u_const_b`` and ``u_mean`` in a row:
  9.6 (core inset) + 784.48 + 60.32 + 416.64 + 30.24 + 685.49 + 9.6 (core inset) =
  1,996.37 um with the spacing of release 1.0 (a 60 um gap, then the two 15 um
  halos). On the 0.48 um site grid the lane is 1,996.80 um wide.
- The spine must hold the FIFO SRAMs and two bands of wires and registers beside
  them. The 2 x 2 stack of release 1.0 (579.54 um, 609.54 um with the lanes' halos)
  does not fit a spine under 609.54 um,
  and at this width it can't stand east of the packer either, so the FIFO SRAMs
  stand in one row of four, 219.77 um tall (see Spine).

The smallest outline is therefore the narrowest lane, 1,996.80 um, at the greatest
height its goal allows, 1,554,000 / 1,996.80 = 778.24 um, which is 778.20 um:

============================ ======================== ========================
Figure                       Release 1.0              Release 1.1
============================ ======================== ========================
lane                         2,220 x 700 um           1,996.80 x 778.20 um
lane area                    1,554,000 um²            1,553,910 um²
lane core                    2,200.8 x 684.18 um      1,977.6 x 759.78 um
die                          4,540 x 2,270 um         4,093.60 x 2,046.80 um
die area                     10,305,800 um²           8,378,780 um² (−18.7%)
spine                        820 um                   440.40 um
FIFO SRAMs                   2 x 2 stack              one row of four
============================ ======================== ========================

The lane's core is 201 rows of 3.78 um from y = 7.56 um. Its macros take 531,123 um²
and its cells, as routed in release 1.0, 263,779 um², so cells and macros cover
52.9% of the core, as in release 1.0 (52.8%). The floorplan check still holds the
placed lane between 48% and 56%.

The scripts derive all of this from the views: ``flow/pce_lane/setup.tcl`` holds the
lane's outline, and ``flow/pce_top/outline.tcl`` reads the lane's and the SRAM's
sizes from their LEF views and stops when a row or a band does not fit.

Lane
~~~~

The macros take 531,000 um²:

============= ========= =============== =========
Instance      Macro     Size, um        Area, um²
============= ========= =============== =========
``u_const_a`` 1P 512x64 784.48 x 191.34 150,103
``u_const_b`` 1P 512x32 416.64 x 191.34 79,720
``u_mean``    2P 512x32 685.49 x 219.77 150,650
``u_var``     2P 512x32 685.49 x 219.77 150,650
============= ========= =============== =========

``u_const_a``, ``u_const_b`` and ``u_mean`` stand along the far edge in R0 with their
pins, which are on the macros' lower edge, facing the logic. ``u_const_a`` starts at
the core's west edge, ``u_const_b`` 60.32 um east of it (x = 854.40 um) and ``u_mean``
at the core's east edge (x = 1,301.28 um), 30.24 um from ``u_const_b``. The row fills
the far edge, so the lane can't be narrower without another macro arrangement.
``u_var`` stands at the east end of the pin edge, mirrored (MX), with its pins facing
``u_mean`` across the tracking logic, which has 317 um between them (241 um in
release 1.0). The pipeline has the 567 um between the core's south edge and the
constant SRAMs (491 um before), west of ``u_var``.

The lane's pins, 117 signals and the clock, stay where they were: on the edge that
faces the spine, in its first 700 um from the lane's west corner (x = 29.6 to
680 um), about 6 um apart. ``clk`` is in the middle of that stretch, at x = 354.8 um.

Lanes in the top
~~~~~~~~~~~~~~~~

All four lanes turn their pin stretches toward the die's centre line, so that every
lane's pins face the spine beside the packer. The four clock pins stand symmetric
about the centre line, 1.89 mm (lanes 0 and 2) and 2.65 mm (lanes 1 and 3) along the
wires from the clock port:

=========== ========== =========== ======================== ============
Lane        Place      Orientation Pin stretch, x, um       ``clk``, x
=========== ========== =========== ======================== ============
``u_lane0`` north-west MY          1,341.76 to 1,992.16     1,666.96 um
``u_lane1`` north-east R0          2,101.28 to 2,751.68     2,426.48 um
``u_lane2`` south-west R180        1,341.76 to 1,992.16     1,666.96 um
``u_lane3`` south-east MX          2,101.28 to 2,751.68     2,426.48 um
=========== ========== =========== ======================== ============

MY mirrors a lane east to west and R180 mirrors it both ways, so the pins stay on
the edge that faces the spine. The lanes stand at x = 24.96 and 2,071.68 um (a
channel of 49.92 um) and at y = 25.2 and 1,243.80 um, so the spine runs from
y = 803.40 to 1,243.80 um. The east margin is 25.12 um and the north margin
24.80 um.

Spine
~~~~~

The spine is 4,093.60 x 440.40 um. The lanes' halos take 15 um at each of its long
edges. Its middle holds the FIFO row, with a slot for the packer at the centre line,
and two bands run along the row, one under the north lanes and one over the south
lanes. The table gives the parts as built (runs/22) and what the placer put in them:

============================== ======================= ========================================
Part                           x, um                   Holds
============================== ======================= ========================================
west end                       4.8 to 271.1            pin registers and alignment, the reset
                                                       synchronizer, scan entry, the clock
                                                       entry
``u_fifo0``, ``u_fifo1``       286.08 to 1,741.97      SRAMs in R0, pins facing the south band,
                                                       84.91 um apart
centre slot                    1,741.97 to 2,347.20    packer and CRC, the 512 last-beat marks,
                                                       FIFO pointers, shared address and
                                                       enable registers
``u_fifo2``, ``u_fifo3``       2,347.20 to 3,803.09    SRAMs in MX, pins facing the north band,
                                                       84.91 um apart
east end                       3,818.1 to 4,088.8      the ``out_*`` port buffers and part of
                                                       the output register
south band                     full length, 136.98 um  lanes 2 and 3: inputs from the west end,
                                                       results and readback to the slot;
                                                       ``u_fifo0`` and ``u_fifo1`` read and
                                                       write slices, their read and bypass data
                                                       to the output stage; the configuration
                                                       decoder and loader beside the lanes'
                                                       pins; the skid buffer and most of the
                                                       output register under ``u_fifo3``
north band                     full length, 83.65 um   lanes 0 and 1 alike; ``u_fifo2`` and
                                                       ``u_fifo3`` read and write slices
============================== ======================= ========================================

The row stands at y = 940.38 um, 136.98 um from the south lanes and 83.65 um from the
north lanes. The south band is the wider because it carries the west pair's data to
the output stage as well as its lanes' wires (see the worst cut below). The row's
north edge stands 0.8 um above a global routing cell's edge, and the SRAM edges that
face the slot and the gaps stand on such edges, so that the routing cells beside them
keep all their tracks; at 0.8 to 6 um off, the cells at the slot's corners overflowed
(runs/22). The slot is 605.23 um wide, with 246,000 um² of rows for about
122,500 um² of logic: packer 36,200, loader 42,500, the last-beat marks with their
read multiplexer about 41,800 and the pointers about 2,000 um² (the figures of
release 1.0). The loader came to stand west of the slot, in the south band beside
the west lanes' pins.

The FIFO is 512 x 128 bits, 32 bits in each SRAM, so the write register (the packer's
``w_data``) and the read register (``held_data``) are each four slices of 32 flops, one
for each SRAM. Each slice stands at its own SRAM's pin edge, in the two rows off it,
because only about 1.0 ns is left after the SRAM's read of 7.21 ns (slow, with the 5%
derate). The floorplan script places each flop at its pin and holds it there through
global placement. The address, enable and control registers are shared by the four
SRAMs and stand in the slot. The east pair faces north and the west pair south, so
that each band carries the data of two SRAMs only. The east pair's write slices also
feed the FIFO bypass, so their data run on to the output stage too. The skid buffer's
entries take the read and the bypass data each, so the west pair's write slices load
only beats for the memories, and bits 63:0 of a bypassed beat load a register of their
own in the packer (``bypass_low``), which the placer puts between the slot and the
output stage. Otherwise both the west pair's read and write data run east through the
south band, and its cut at the slot's corners overflowed global routing by a few
tracks. The top is placed at a density of 0.50 for the same reason.

The read register's 128 flops share one clock gate (``u_gate_read``), and the write
register's two more (``u_gate_write`` and ``u_gate_write_low`` in the packer), so a
slice can't share its SRAM's clock branch, as a register beside a lane SRAM does.
Cloning the gates would be a netlist change that the RTL does not hold. The slices therefore hang below their
gates on the tree, the read path takes the skew that the tree leaves between an
SRAM's branch and its slice, and the read and write paths' slack at the slow corner
and hold at the fast corner are read at every stage and at sign-off.

Wires cross the row at its ends, through the slot and through the two gaps of the
pairs, which a placement blockage keeps free of cells: with cells and clock gates in
a 40 um gap, and then with a gap of only the two halos, the wires crossing there
overflowed global routing (runs/22). Over an SRAM, Metal1 to Metal4 are blocked and
Metal5 is cut by the grid's vias on the supply columns, so no signal crosses an SRAM.
Along the row the bands carry the horizontal wires on Metal3 and Metal5 (0.42 um
pitch), 326 tracks a layer in the south band, about 550 after the router's reserve
(20% on Metal3, 10% on Metal5). The worst cut is in the south band at the slot's west
edge (x = 1,742 um), with about 262 signals: lane 3's inputs (42), lane 2's inputs and
results (69), the west pair's write data and the shared control (87) and their read
data to the output stage (64); their write data no longer run on to the bypass. The
north band's worst cut, at the slot's east edge, has about 186 against about 340
tracks after the reserve. The top reserves less of Metal2 (35%), Metal3 (20%) and
Metal5 (10%) than the lane, because a third of the spine's rows is filled and few cell
pins compete for them. With 40%, 25% and 15% every layout of the five-entry skid
buffer left one to five edges at the slot's corners a track over, each time at
another corner.
The slot has about 1,800 vertical tracks on Metal2 and Metal4 after the reserve.

The output stage has 290.51 um from ``u_fifo3``'s east edge to the die edge,
127,900 um², against 133.55 x 820 um (109,500 um²) in release 1.0. The placer put most
of the output register, the skid buffer and its count in the south band under
``u_fifo3``, 0.5 to 0.9 mm from the east pins, where ``out_ready`` to the skid count
keeps 1.0 ns of setup slack in the flow (runs/22). A stage of 84 um there overflowed
in release 1.0's global route.

The top's inputs and scan ports lie on the spine's stretch of the west edge, 10 um
inside its ends (y = 813.4 to 1,233.8 um), ``clk`` at the spine's centre line
(y = 1,023.60 um). The output stream lies on the same stretch of the east edge.

Timing across the spine
~~~~~~~~~~~~~~~~~~~~~~~

Every run across the spine is one registered cycle, launched and captured by
registers at the pins, so each has 8.435 ns (the period less 260 ps). With 1 ns a
millimetre for buffered wire, a deliberately slow figure:

=========================================== ========== ===============================
Run                                         Length     Budget
=========================================== ========== ===============================
alignment to the farthest lane pin (lane 1) 3.0 mm     0.5 + 3.0 + 0.2 = 3.7 ns
lane result pin to the slot                 0.7 mm     0.5 + 0.7 + 0.2 = 1.4 ns
packer to the farthest write slice          1.5 mm     0.5 + 1.5 + 0.2 = 2.2 ns
shared control to the farthest SRAM pins    1.5 mm     0.5 + 1.5 + 0.2 = 2.2 ns
SRAM read to its own read slice             0.1 mm     7.21 + 0.1 + 0.2 = 7.5 ns
``u_fifo0`` read slice to the output stage  3.6 mm     0.5 + 3.6 + 0.7 = 4.8 ns
``out_ready`` to the output register loads  0.5 mm     4.3 + 0.5 + 0.7 = 5.5 ns
``out_ready`` to the skid count             0.9 mm     4.3 + 0.9 + 1.0 = 6.2 ns
skid count to the read enable in the slot   1.9 mm     0.5 + 1.9 + 1.0 + 0.2 = 3.6 ns
=========================================== ========== ===============================

The SRAM read leaves 0.9 ns for the skew between the SRAM's branch and its slice,
OCV and the wire. The lanes' ``rst_n`` comes from a register in the top's
synchronizer, a run of up to 3.0 mm that the lanes' recovery and removal checks cover.

Clock
~~~~~

``clk`` enters at the west edge on the spine's centre line, beside the west end of
the FIFO row. The tree runs east along the spine to the four lanes' clock pins, which
stand at x = 1,666.96 um (lanes 0 and 2) and 2,426.48 um (lanes 1 and 3) on the bands'
outer edges, 1.89 and 2.65 mm from the port along the wires, and to the top's
registers. Release 1.0's
lane pins stood 0.4 and 2.6 mm from it. Each FIFO SRAM gets its own branch buffer at
its clock pins, since the four stand up to 3.1 mm apart: one branch for the four, as
in the 2 x 2 stack, would be a 3 mm clock net. The read register's clock gate stays
on the tree. The tree balances the top's registers and SRAMs to the lanes' mean
latency from their timing views, as before.

======================================= ============ ==========================
Budget                                  Limit        Plan, slow corner
======================================= ============ ==========================
block pin to any sink                   5.1 ns       about 2.5 ns
inside a lane                           2.7 ns       about 1.3 ns
top trunk to a lane's ``clk`` pin       2.4 ns       about 1.2 ns
skew between any two sinks              0.8 ns       about 0.4 ns
======================================= ============ ==========================

Power grid
~~~~~~~~~~

The lane's TopMetal1 stripes keep their pattern from the core's west edge: 2.2 um
wide, a VDD and a VSS stripe 37.8 um apart, every 75.6 um, the first VDD stripe
13.6 um inside the core. The 1,977.6 um core holds 26 pairs, the last VSS stripe
ending 34 um inside the core's east edge; with a short VDD piece in the gap between
``u_const_a`` and ``u_const_b`` the lane's abstract has 27 VDD and 26 VSS pin shapes. The Metal5 straps over the lane's SRAMs keep
their 20 um pitch. Mirrored lanes carry the same stripes mirrored, which the top's
TopMetal2 stripes cross anywhere.

In the top the TopMetal1 stripes stop at the lanes, so the TopMetal2 stripes over
the lanes join the spine's grid only through TopMetal1 stripes beside the lanes.
Their offset is set from the channel's centre line (x = 2,046.72 um), so that one
VDD and one VSS stripe stand in the 49.92 um channel, 37.8 um apart. TopMetal2 keeps its 80 um pitch, about ten stripes across each
lane. Each FIFO SRAM gets a TopMetal1 stripe on each of its Metal4 supply columns, as
before, whatever its orientation.

Release 1.0 against 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Each figure names the run that made it: runs/20 is release 1.0's ``make signoff`` and
runs/23 release 1.1's, both from a clean checkout. Sign-off figures are the sign-off
command's on its own extraction; flat figures are the project's flat checks on the
sign-off runs' netlists and parasitics. Setup is at the slow corner and hold at the
fast corner unless the row says otherwise. The figures are those before the ECO; the
ECO table (section ECO) gives both states.

=================================== =========================== ===========================
Figure                              Release 1.0 (runs/20)       Release 1.1 (runs/23)
=================================== =========================== ===========================
die                                 4,540 x 2,270 um            4,093.6 x 2,046.8 um
die area                            10,305,800 um²              8,378,780 um² (−18.7%)
lane                                2,220 x 700 um              1,996.80 x 778.20 um
spine                               820 um                      440.40 um
spine utilization (1)               11.4%                       34.0%
lane utilization (2)                52.8%                       52.7%
wire length, lane / top             0.660 / 1.673 m             0.623 / 1.721 m
lane setup / hold / hold at slow    0.749 / 0.103 / 0.300 ns    0.834 / 0.098 / 0.274 ns
top setup / hold / hold at slow     0.745 / 0.100 / 0.247 ns    0.562 / 0.120 / 0.369 ns
flat setup / hold                   0.585 / 0.078 ns            0.377 / 0.068 ns
flat hold at slow                   –                           0.241 ns
insertion, block / lanes, slow      2.334 / 1.299 to 1.315 ns   2.449 / 1.248 to 1.260 ns
skew, all sinks, slow / fast        0.343 / 0.189 ns            0.369 / 0.180 ns
power, lane / block, typical        16.13 / 76.11 mW            15.79 / 75.32 mW
IR of both levels, VDD / VSS        0.762 / 0.761 mV            0.688 / 0.720 mV
cells placed, lane / top / block    13,853 / 15,820 / 71,232    13,459 / 15,698 / 69,534
DRC markers, both levels            0                           0
``make signoff``                    154 min                     109 min
=================================== =========================== ===========================

(1) The sign-off run's cell area of the top over the rows that the floorplan check
counts in the spine (2,831,495 um² in 1.0, 941,688 um² in 1.1). (2) Cells and SRAMs
over the core, from the sign-off run's cell area.

The flat setup is lower in 1.1: its worst path runs from the configuration loader's
read pointer to the enable of lane 3's port clock gate across the slot (0.377 ns),
where release 1.0's was at the ``out_ready`` input. The lanes' insertion is shorter
and the block's longer, because the FIFO SRAMs stand farther from the clock port.

Release 1.0 outline
~~~~~~~~~~~~~~~~~~~

Release 1.0's lane was first cut at 2,220 x 835 um and built at 2,220 x 700 um, once
its first placement showed 43.3% utilization at the larger size. The top followed
from the lane as 4,540 x 2,270 um, and the 2:1 rule left an 820 um spine, where the
2 x 2 FIFO stack needed 579.54 um. The spine's cells (323,566 um²) and the FIFO SRAMs
(602,600 um²) covered about a quarter of its 4,490 x 820 um. The stack stood east of
the packer, between x = 2,995.2 and 4,406.45 um, with a 110 um register channel,
and all lane pins stood at the lanes' west ends.

Spare cells
-----------

Release 1.1 had no spare cells, so any change after tape-out, however small, would need
new base layers. Release 1.2 adds groups of spare gates and flops at both levels, so
that a later change can be made in metal and vias alone. Nothing else changes: the
function, the RTL, the bench, the gain code 2 ECO, the outline and pins of 1.1 and
every target stay. The spares serve later changes of the function. Every count in the
documents gives them apart from the function's cells, and none counts toward the
planned size.

What a group holds
~~~~~~~~~~~~~~~~~~

The group is sized from the changes that we can foresee. The gain code 2 ECO took
three gates in the lane. The likeliest next change is a check at the top that the
lanes' ``res_valid`` and ``res_sof`` agree with the packer's schedule, with a sticky
flag in the top's spare error position. That position has no register today
(``top_err_ctrl`` drives flag 3 as a constant 0, and synthesis folded it out of the
trailer's bit 99), so the change needs eight XOR2, an OR tree of seven two-input gates
or its four-input form, two or three pipeline flops, a new sticky flop on the
synchronized reset, about two gates to set and hold it and about two to put it into
bit 99. That is about 20 gates and 4 flops, more than one group holds, so the top has
groups at each lane's pin stretch and two in the packer's slot, and the change draws
on neighbouring groups.

==================== ===== =================================================================
Cell                 Count Foreseen use
==================== ===== =================================================================
``sg13g2_sdfrbpq_1`` 3     pipeline flops and a new sticky flag, the design's scan flop
``sg13g2_mux2_1``    1     a select, or the flag's way into a trailer bit
``sg13g2_xor2_1``    3     compares, such as ``res_valid`` against the packer's schedule
``sg13g2_buf_4``     1     a longer or heavier net after a change
``sg13g2_nand4_1``   1     four-input OR tree of inverted compares
``sg13g2_nor4_1``    1     four-input OR tree, or a decode
``sg13g2_a21oi_1``   1     sticky set and hold
``sg13g2_o21ai_1``   1     sticky clear, enables
``sg13g2_nand2_1``   2     small logic, as the gain code 2 ECO needed
``sg13g2_nor2_1``    2     small logic
``sg13g2_inv_1``     2     polarity, or a buffer replaced by two in series
``sg13g2_tielo``     5     37 tied inputs (34 gate inputs, 3 flop data inputs)
``sg13g2_tiehi``     1     3 flop resets
==================== ===== =================================================================

A group is 24 cells, 18 of them usable, with 103.68 um of cell width (392 um²). No
tie cell drives more than 8 inputs, the slow Liberty's ``default_max_fanout``, which
the sign-off electrical check applies. A group stands in a block 72 sites wide
(34.56 um) and four rows high (15.12 um).

Connections and names
~~~~~~~~~~~~~~~~~~~~~

Cells are named ``spare_<group>_<index>``, with the index from 00 to 23 in the order of
the table, and the tie nets ``spare_<group>_lo0`` to ``lo4`` and ``spare_<group>_hi0``.
Every gate input is tied low and every gate output is left open. The flops have their
data input tied low, their reset tied high (inactive), ``SCE`` on ``scan_en``, ``CLK``
on the clock net and ``SCD`` in a scan chain. The flops are stitched like every other
flop, so the chain checks and the scan shift simulation stand unchanged, and a flop
taken into use later is already tested by scan. They are sinks of the clock tree, so a
later change that uses one needs no new clock wiring.

Gates, tie cells and tie nets are ``dont_touch``, and so is each gate's enable net, so
that the enable stays one wire from the group's first flop for a later metal change.
The flops are not, because the tree builder stops on a sink that is. Every spare cell is placed FIXED, which keeps it in
place through repair, legalization, the tree, hold repair, routing, filler and the
gain code 2 ECO, whose script locks only placed cells.

Groups by level
~~~~~~~~~~~~~~~

The stitch stage makes the groups after global placement and before it stitches the
chains. Each group stands in the free block of rows nearest its anchor, clear of
placement blockages (the macro halos and the top's cell-free gaps), fixed cells, other
groups and the level's keep-outs. The stage writes each cell's place to
``reports/spares.txt``.

================ ====== ================================================================= ============
Level            Groups Anchors                                                           Spare cells
================ ====== ================================================================= ============
``pce_lane``     18     5 x 3 over the west block (core's west edge to 15 um short of      432
                        ``u_mean`` and ``u_var``, core's south edge to 15 um under the
                        constant SRAMs), 3 along the tracking block between ``u_mean``
                        and ``u_var``
``pce_top``      17     west end, each FIFO SRAM's pins, the configuration decoder, the   408
                        loader, each lane's pin stretch, two in the packer's slot, the
                        skid buffer and two at the output stage
================ ====== ================================================================= ============

The whole block holds 4 x 432 + 408 = 2,136 spare cells (1,554 usable: 1,326 gates and
228 flops). In the top the groups are named after what they serve:

=========== ====================================================== ======
Group       Anchor                                                 Band
=========== ====================================================== ======
``west``    middle of the west end (alignment, reset synchronizer) centre
``fifo0``   ``u_fifo0``'s centre line                              south
``config``  midway between ``u_fifo0`` and ``u_fifo1``             south
``fifo1``   ``u_fifo1``'s centre line                              south
``align``   ``u_fifo0``'s centre line                              north
``loader``  100 um east of ``u_fifo1``'s west edge                 north
``lane0``   lane 0's pin stretch, 120 um west of its middle        north
``lane2``   lane 2's pin stretch, 120 um west of its middle        south
``lane1``   lane 1's pin stretch, 120 um east of its middle        north
``lane3``   lane 3's pin stretch, 120 um east of its middle        south
``slot_n``  centre line, 60 um above the spine's middle            slot
``slot_s``  centre line, 60 um below the spine's middle            slot
``fifo2``   200 um east of ``u_fifo2``'s centre line               north
``fifo3``   ``u_fifo3``'s centre line                              north
``skid``    180 um east of ``u_fifo3``'s west edge                 south
``out_s``   ``u_fifo3``'s east edge                                south
``out_n``   midway between ``u_fifo3`` and the core's east edge    north
=========== ====================================================== ======

The FIFO SRAMs' pins face the bands that hold their groups (``u_fifo0`` and ``u_fifo1``
south, ``u_fifo2`` and ``u_fifo3`` north). The lane groups stand 120 um outward of their
pin stretches' middles, because the slot's south-west corner is the spine's tightest
place for global routing. With the ``lane2`` group at the stretch's middle, one routing
cell edge there overflowed by one track (runs/24). The slot's four corners are
keep-outs of 100 um squares for the groups.

The floorplan check holds the groups, in CI on the stitched lane and on the placed and
routed layouts of both levels. It compares the count by kind and group with the
definition and the stage's record, every cell's master, place and orientation with the
record, the ties and their fanout, the keep-outs, and a reach figure: the largest
distance from a register to the centre of its nearest group. The reach limit is 200 um
in the lane and 400 um in the top. The top's registers spread over 3.6 mm in two bands
about 300 um apart, so 17 groups leave about 300 um (293.2 um in runs/24).

Equivalence and scan
~~~~~~~~~~~~~~~~~~~~

The sign-off command's structure and equivalence checks need no entry for the spares.
With ``scan_en`` at 0 a spare flop's output reaches only the next flop's scan input,
which is not selected, so no output depends on it. The project's own equivalence run
in CI on the stitched lane takes the registers as free, not paired one to one, and
passes with the spares. The chains grow from 609 to 623 flops in the lane and from 800
to 813 in the top.

Cost
~~~~

The cost estimated before layout was about 0.5 points of the lane's utilization (52.7 to
53.2% against the check's 48 to 56%), 54 more clock sinks a lane and 51 in the top, and
about 0.7 mW of clock power at the typical corner for the block's 267 spare flops
(about 0.011 pJ a clock edge a flop in the typical Liberty, plus wire and tree). The
release table below gives the measured figures.

Release 1.1 against 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Each figure names its run: runs/23 is release 1.1's ``make signoff`` and runs/26 release
1.2's, both from a clean checkout. Sign-off figures are the sign-off command's on its own
extraction, flat figures the project's flat checks on the sign-off runs' outputs, and
setup is at the slow corner and hold at the fast corner unless the row says otherwise.
The figures are those before the ECO. Function cells leave out the spare cells, fill and
macros.

=================================== =========================== ===========================
Figure                              Release 1.1 (runs/23)       Release 1.2 (runs/26)
=================================== =========================== ===========================
lane utilization                    52.7%                       53.4%
spine utilization                   34.0%                       35.2%
function cells, lane / top / block  13,459 / 15,698 / 69,534    13,819 / 16,124 / 71,400
spare cells, lane / top / block     none                        432 / 408 / 2,136
lane clock tree cells               439                         708
scan chains, lane / top             609 / 798 to 800            621 to 623 / 810 to 813
lane setup / hold / hold at slow    0.834 / 0.098 / 0.274 ns    0.745 / 0.096 / 0.247 ns
top setup / hold / hold at slow     0.562 / 0.120 / 0.369 ns    0.330 / 0.123 / 0.311 ns
flat setup / hold / hold at slow    0.377 / 0.068 / 0.241 ns    0.147 / 0.050 / 0.213 ns
insertion, block / lanes, slow      2.449 / 1.248 to 1.260 ns   2.451 / 1.252 to 1.260 ns
skew, all sinks, slow / fast        0.369 / 0.180 ns            0.336 / 0.165 ns
power, lane / block, typical        15.79 / 75.32 mW            16.62 / 79.13 mW
IR of both levels, VDD / VSS        0.688 / 0.720 mV            0.692 / 0.760 mV
wire length, lane / top             0.623 / 1.721 m             0.643 / 1.730 m
DRC markers, both levels            0                           0
``make signoff``                    109 min                     104 min
=================================== =========================== ===========================

The spare flops cost more than the estimate. Their 54 sinks a lane stand in 18 places,
among them the west column of groups 200 um from any other register, so the lane's tree
grew by 269 cells and the lane takes 0.83 mW more (3.8 mW for the block with the top's
spares). The top's setup slack fell from 0.562 to 0.330 ns on the path that was already
worst in flat timing in 1.1, from the configuration loader's read pointer in the south
band round ``u_fifo1`` to lane 0's port clock gate, because the groups in the bands moved
the loader's cells. The lane's sign-off setup fell from 0.834 to 0.745 ns on the same
``u_const_a`` read path as in 1.1, with the tree's new shape.

Power
-----

Signals use Metal1 to Metal5 at both levels. The lane grid is Metal5 straps, which
also cross the SRAMs' Metal4 supply pins, and TopMetal1 stripes, which are the lane's
supply pins. The top grid is TopMetal1 and TopMetal2, with TopMetal2 over the lanes
to their TopMetal1 pins. Over the FIFO SRAMs, TopMetal1 stripes lie on the macros'
Metal4 supply columns and reach them by stacked vias, with Metal5 only as via
landing. The top's TopMetal1 stripes stop at the lanes, so the TopMetal2 stripes over
the north and south lanes join the spine's grid only through TopMetal1 stripes beside
the lanes. Their pattern is therefore set so that one VDD and one VSS stripe stand in
the 50 um channel between the west and east lanes.

The 3% static drop limit is shared between the levels, since their drops add:
1.5% inside a lane and 1.5% in the top, fed at the points that the chip gives the
block.

Test
----

Full scan uses ``sg13g2_sdfrbpq_1``, swapped in after the floorplan and stitched by
location after global placement. Each lane has four chains and the top four, 20 in
all, each under 1,000 flops. ``scan_en`` drives every clock gate's ``SCE``.
``test_mode`` bypasses the reset synchronizer, so that the chains shift without
being reset. ``scan_en`` and ``test_mode`` are buffered trees, held by case analysis
in each mode. A scan shift simulation flushes every chain.

RTL freeze
----------

The RTL was frozen at commit ``354313a``, the last commit that changed a file in
``rtl/`` before the first full pass; its content is the one that the first full pass
built at both levels and ran through sign-off. ``make rtl-freeze-list`` writes the hash of
every RTL file, and ``make rtl-freeze``, part of ``make test``, fails when a file is
changed, added or removed. After freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit together with a new list.

Three changes have been made since. The first is the ECO for gain code 2 (section ECO).
Its failing test is ``make eco-bench-bad``: the bench with the code 2 rule fails the
frozen RTL in the eight runs that send code 2. The ECO changes ``lane_discretize.sv``
only. The second is the fix of the lost spare flag (design review, findings table, E5),
whose failing test is the bench run ``spare_tail`` (2 mismatches on the RTL before the
fix). It changes ``top_err_ctrl.sv`` only, in both states, so the top's layout is built
again from it; the lane and the ECO lane do not change. The third is ECO 2, the lane
result check (section ECO 2: lane result check), whose failing test is ``make
eco2-bench-bad``: the released bench fails the RTL of release 1.2 in the run
``lane_result`` alone. It changes ``pce_top.sv`` and ``top_err_ctrl.sv`` and is made in
the top's metal. The released RTL in ``rtl/`` is held to ``rtl/freeze.sha256``, the RTL of
release 1.2 to ``eco/pre_eco2.sha256``, and the RTL before the ECO, which make rebuilds
from it by both ECOs' patches in reverse, to ``eco/pre_eco.sha256``: the list of the first
freeze with the new hash of ``top_err_ctrl.sv``.

What the first full pass was read for before the freeze, and what it asked of the RTL:

- The lane's whole sign-off run (runs/11) passed all 28 checks. The top's layout
  groups (runs/09) and its whole run (runs/12) ask nothing of the RTL: their open
  items are layout and tool items.
- Synthesis of the top (its log of the first full pass) warns twice that ``top_align`` reads ``tap_valid`` and
  ``tap_data`` by ``delay_next``, which as a 3-bit index could pass the end of the
  five taps. ``delay_next`` takes only 0 to 4: each of its assignments is one of the
  constants 0 to 4 or ``delay_select``, which resets to 2 and loads only
  ``delay_next``. No change.
- Verilator's lint with ``-Wall`` finds nothing in ``rtl/`` but the lanes' outputs
  ``res_valid``, ``res_sof`` and ``err_flag``, left open in the top. The packer's
  fixed schedule makes them redundant, a known weakness of the design listed in the
  README. Since ECO 2 the result check reads ``res_valid`` and ``res_sof``, and only
  ``err_flag`` stays open.
- Coverage over all twelve bench runs is 100% of lines and 99.7% (top) and 99.3%
  (lane) of branches, with no exclusion, against 90%.

Outlines from the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 52% utilization the lane is 2,220 x 700 um: the sign-off command measures the
routed lane at 52.8% (cells and macros over the core, runs/11), and the floorplan
check 51.9% after placement. The top that follows from it is 4,540 x 2,270 um, a 2:1
rectangle with an 820 um spine. Release 1.1 replaced both outlines (section
Floorplan).

ECO
---

After freeze, gain code 2 masks the pixel and sets the lane's spare error flag. The
mask is applied in ``lane_discretize``, after the common-mode subtraction, from the
raw gain code that already travels there, so the median keeps the pixel's stage-2
value. In the RTL the change touches ``lane_discretize`` only, because the spare
chain position and its event input exist from the first RTL. In the netlist it also
reaches ``lane_err_chain``, where synthesis folded the tied-off event into the
position-3 logic. The top, the chain length and the trailer format do not change. The ECO is a script on the frozen lane's routed
database that keeps outline and pins. Its RTL and bench changes are a patch in
``eco/``.

The released design is the one after both ECOs, this one and ECO 2 (section ECO 2: lane
result check): ``rtl/``, the bench and the interface specification hold it, and make
rebuilds the design before the ECO from them by both ECOs' patches in reverse (the ECOs'
notes in ``eco/``). The top's own layout does not change:
the ECO lane keeps the lane's outline, pins and abstract.

Figures before and after the ECO, from release 1.1's run (runs/23, commit ``86176fd``),
in which all four configurations passed their whole runs with ``--release``. Sign-off
figures are the sign-off command's; flat figures come from the flat scripts on the
sign-off runs' netlists and parasitics. Release 1.0's are in runs/20.

=============================== ====================== ====================== ===============
Figure                          Before the ECO         After the ECO          Runs
=============================== ====================== ====================== ===============
Cells added / moved in the lane –                      3 / 0                  runs/23
Lane setup / hold (fast), ns    0.834 / 0.098          0.834 / 0.098          runs/23
Top setup / hold (fast), ns     0.562 / 0.120          0.562 / 0.120          runs/23
Flat setup / hold (fast), ns    0.377 / 0.068          0.377 / 0.068          runs/23
Flat insertion / skew, slow, ns 2.449 / 0.369          2.449 / 0.369          runs/23
Power, lane / block, mW         15.79 / 75.32          15.79 / 75.30          runs/23
IR, lane / top, % of 1.2 V      0.039 / 0.070          0.039 / 0.070          runs/23
IR of both levels, VDD / VSS    0.688 / 0.720 mV       0.688 / 0.720 mV       runs/23
=============================== ====================== ====================== ===============

The flat setup at slow is at the enable of lane 3's port clock gate in the configuration
loader; inside the lanes it is 0.799 ns. The flat hold at fast is at an input port of
the top (``pix_data[62]`` to its first register); inside the lanes it is 0.085 ns in both
states.

ECO 2: lane result check
------------------------

Release 1.3 makes a second change after tape-out, in metal and vias alone, from the
spare cells that release 1.2 placed in the top. The top checks that every lane delivers
its results on the packer's schedule and reports a difference as top flag 3,
``lane_result``, in trailer bit 99 (interface specification, section Result check). We
call the gain code 2 change ECO 1 and this one ECO 2. The lanes, the top's base layers
(every cell with its master, place and orientation), the outline, the pins and every
target stay as released in 1.2.

What the check compares
~~~~~~~~~~~~~~~~~~~~~~~

The packer takes each lane's ``res_data`` at a fixed latency from the accepted frame
start and never reads ``res_valid`` or ``res_sof``. A frame's results reach the top from
frame age 32, the cycle of ``header_due`` in which the packer captures slot 0, to age 543
(slot 511). At the fastest frame rate, with frames 520 cycles apart as in the
``workload`` run, slots 488 to 511 therefore arrive while the next frame's age counts 0
to 23. No net of the top marks the whole result window. An expected ``res_valid``
decoded from ``frame_seen`` and ``frame_age`` would be low in those 24 cycles while all
four lanes deliver, and every frame would be flagged. The packer's frame state is no
better, because it ends when a frame is closed early or dropped on overflow, while the
lanes still deliver every result.

The check therefore compares signals that the netlist already has and that must agree
in every cycle:

- each lane's ``res_sof`` with ``header_due``, which is high at age 32 of every accepted
  frame, also of one that the packer drops or closes early
- the ``res_valid`` of lanes 1 to 3 with lane 0's

A difference in any lane and any cycle sets the flag. It is sticky and cleared like the
other top flags, so it goes out in the next trailer formed after the event. Lane 0's
``res_valid`` is the only reference for the others, so a result missing in all four
lanes at once, with ``res_sof`` on time, is not seen. The interface specification says
so. In ordinary operation every lane keeps to the schedule and the flag stays 0, which
every existing bench run now checks.

Netlist change
~~~~~~~~~~~~~~

The change file ``eco/lane_result.tcl`` is run by the metal-only stage on the routed top
of release 1.2 with the ECO lane's views. It first checks every released connection that
it relies on, then connects 17 spare cells by 16 new nets. ``_00645_`` is the packer's
decode of ``header_due``, inverted, so each sof XOR2 gives 1 while its lane agrees with
``header_due``. In lanes 1 to 3 a MUX2 passes that match while the lane's ``res_valid``
equals lane 0's, and its tied-low input otherwise. The NAND4 of the four matches is the
event. The flag is the first spare flop of the ``slot_s`` group. Its next state is the
flag held unless a trailer is formed (``_01426_``, inverted as ``net2281``), or the event,
from an AOI21 and an INV. Its reset moves from the group's tie-high net to the
synchronized reset (``net7390``), so it starts at 0. It keeps its clock, scan pins and
place, so the chains and the clock tree do not change. A MUX2 in front of
``u_packer.p1_data[99]`` gives the flag in the cycle that forms a trailer and the
released input (``_03658_``) otherwise. That input is 0 in every cycle that forms a
trailer, so the bit follows the RTL in every cycle.

Distances below are Manhattan, in um, between cell origins as placed and the lane pins
(lanes 0 and 2 at x = 1,371 um, lanes 1 and 3 at x = 2,722 um).

============================ ==================== =========================== ========== ==========================================
Cell                         Master               Output net                  Group      Distance, um
============================ ==================== =========================== ========== ==========================================
``spare_slot_s_07``          ``sg13g2_buf_4``     ``lane_result_due_n``       ``slot_s`` 319 from the driver of ``_00645_``, 576 to
                                                                                         758 to the four sof compares
``spare_lane0_07``           ``sg13g2_buf_4``     ``lane_result_valid0``      ``lane0``  196 from lane 0's pin, 373 (lane 2), 1,019
                                                                                         (lane 1) and 1,363 (lane 3) to the valid
                                                                                         compares
``spare_lane0_04``           ``sg13g2_xor2_1``    ``lane_result_match0``      ``lane0``  221 from lane 0's pin, 720 to the NAND4
``spare_laneN_04``, N = 1..3 ``sg13g2_xor2_1``    ``lane_result_sofN``        ``laneN``  216, 242 and 237 from the lane's pin
``spare_laneN_05``, N = 1..3 ``sg13g2_xor2_1``    ``lane_result_valid_diffN`` ``laneN``  212, 245 and 233 from the lane's pin
``spare_laneN_03``, N = 1..3 ``sg13g2_mux2_1``    ``lane_result_matchN``      ``laneN``  750, 584 and 610 to the NAND4
``spare_slot_s_08``          ``sg13g2_nand4_1``   ``lane_result_event``       ``slot_s`` 6 to the AOI21
``spare_slot_s_10``          ``sg13g2_a21oi_1``   ``lane_result_next_n``      ``slot_s`` 117 from the driver of ``net2281``
``spare_slot_s_17``          ``sg13g2_inv_1``     ``lane_result_next``        ``slot_s`` 30 to the flop
``spare_slot_s_00``          ``sg13g2_sdfrbpq_1`` ``spare_slot_s_00_scan_q``  ``slot_s`` 76 from the driver of ``net7390``
                                                  (the flag)
``spare_slot_s_03``          ``sg13g2_mux2_1``    ``lane_result_bit99``       ``slot_s`` 92 to ``u_packer.p1_data[99]``, 60 and 64
                                                                                         from the drivers of ``_01426_`` and
                                                                                         ``_03658_``
============================ ==================== =========================== ========== ==========================================

The two long nets are ``header_due``, which fans out to four groups about 1 mm apart, and
lane 0's ``res_valid``, which reaches lane 3's group 1.4 mm away. The metal-only stage
can't add buffers, so each takes its group's ``sg13g2_buf_4``.

States
~~~~~~

As for ECO 1, the released sources hold the design after the change: ``rtl/``, the bench
and the interface specification hold ECO 2, and ``eco/`` holds its three patches. The
earlier states are rebuilt from copies with the patches taken back, release 1.2 in
``build/pre_eco2`` and the state before ECO 1 in ``build/pre_eco``. Every configuration
of an earlier state reads a design file on the copy of its own sources, so its ``rtl``
check never meets the RTL after ECO 2.

=========================== ================ ================================== =================================
State                       Lanes            Top layout                         Sign-off configurations
=========================== ================ ================================== =================================
before ECO 1                ``pce_lane``     ``pce_top``                        ``pce_lane``, ``pce_top``
after ECO 1 (release 1.2)   ``pce_lane_eco`` ``pce_top``                        ``pce_lane_eco``, ``pce_top_eco``
after ECO 2 (release 1.3)   ``pce_lane_eco`` ``pce_top`` with the change file   ``pce_top_eco2``, with the ECO
                                             (``pce_top_eco2``)                 lane
=========================== ================ ================================== =================================

The layouts of ``pce_lane`` and ``pce_top`` rebuilt from the copies came out equal to
release 1.2's byte for byte, DEF and GDS (runs/27). The ECO lane's comparison is the
release run's (runs/29).

``pce_top_eco2`` includes the locked ``pce_top`` limits and has its own goals. Its
``[frozen]`` table starts from the released top's final layout and keeps
``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``. Its bench and
``rtl`` check run on the RTL after ECO 2, and ``equiv`` on that RTL synthesized again.
A sign-off run of ``frozen``, ``equiv``, ``rtl`` and ``structure`` alone passed, with no
cell added, removed, resized or moved and 54 nets rerouted (runs/27). The whole run is
the release run's. Beside it the project's own checks run on the changed top as on the
other tops: flat timing, clock insertion and IR drop with the ECO lane, the floorplan
check with the used spare cells, the chains flushed, and the four-state check, which
sends one frame after reset and requires trailer bit 99 to be known. The bench run
``lane_result`` forces each lane off the schedule in turn and must fail on the RTL of
release 1.2.

Timing
~~~~~~

The lanes' outputs are budgeted 6.0 ns of external delay (section Lane port budgets), so
the top has about 6 ns at the slow corner from a lane pin to the flag's data input. The
new paths are the first to put logic between a lane pin and a top register, up to six
gates and about 2.2 mm of wire (Manhattan, from lane 0's pin by lane 3's group to the
flag). The worst from a lane pin runs from lane 0's ``res_valid`` through its buffer,
lane 1's valid compare and MUX2, the NAND4, the AOI21 and the INV to the flag. It arrives
2.66 ns after lane 0's pin, well inside the 6 ns. The flag's path into bit 99 has a whole
cycle.

The figures are the router's on its own extraction, from the metal-only stage's timing
report (runs/27). Sign-off's are the release run's (runs/29).

========================================================== ============= ===========
Path                                                       Setup, slow   Hold, fast
========================================================== ============= ===========
into the flag, ``spare_slot_s_00/D``                       2.888 ns      0.280 ns
into ``u_packer.p1_data[99]/D``                            3.188 ns      0.171 ns
through lane 1's valid compare                             4.482 ns      0.738 ns
through lane 3's sof compare                               4.173 ns      0.662 ns
through the ``header_due`` buffer                          3.832 ns      1.063 ns
========================================================== ============= ===========

========================================== ====================== ======================
Figure of the top, ``func`` unless named   Release 1.2            After ECO 2
========================================== ====================== ======================
setup, slow                                0.541 ns               0.540 ns
hold, fast                                 0.100 ns               0.100 ns
setup from lane 0's outputs, slow          6.254 ns               4.482 ns
setup in ``shift``, slow                   16.741 ns              16.741 ns
========================================== ====================== ======================

Cost
~~~~

The change takes 16 spare gates and 1 spare flop, 17 of the top's 306 usable spare
cells, from five groups: ``lane0`` to ``lane3`` and ``slot_s``. No cell is added,
removed, moved or resized. The metal-only stage made 94 edits and routed 43 nets again,
without a router violation or an antenna fault, and the layout's 64,468 cells kept their
masters and places (runs/27).

================================ ======================= =======================
Figure                           Release 1.2             After ECO 2
================================ ======================= =======================
spare cells used in the top      none                    16 gates, 1 flop
power, block, typical            79.12 mW (runs/26)      79.12 mW (runs/27)
wire length, top                 1.730 m (runs/26)       1.740 m (runs/27)
================================ ======================= =======================

The groups at hand sufficed, so the plan's group mix stands for a later tape-out. The
change used up the ``slot_s`` group's NAND4, MUX2, AOI21 and ``sg13g2_buf_4``, the MUX2
of ``lane1`` to ``lane3`` and the ``sg13g2_buf_4`` of ``lane0``. It also took one INV and
one flop in ``slot_s``, two XOR2 in each of ``lane1`` to ``lane3`` and one in ``lane0``.
The sizing's estimate of about 20 gates and 4 flops was high. ``res_sof`` reaches the
pins in the cycle of ``header_due`` and the new paths fit in one cycle, so no pipeline
flop is needed, and the NAND4 with the MUX2 in each lane group takes the place of the
OR tree. A later change in the slot draws on ``slot_n``, whose cells are all free.

Release 1.4 spare cells placed by the data flow
-----------------------------------------------

Release 1.2's spare cells cost far more than planned, and release 1.3 kept them as they
were. Against release 1.1 (runs/23) the block takes 3.8 mW more at the typical corner on
the bench workload, where the plan estimated 0.7 mW, and the top's setup slack at
sign-off fell from 0.562 to 0.329 ns (flat 0.377 to 0.146 ns). Release 1.4 places the
groups where the registers are and stops their flops' clock in ``func``. The RTL, the
bench, the function, both ECOs, the outline and pins of 1.1, the group's content, the
number of groups (18 a lane, 17 in the top), the reach limits and every target of 1.3
stay.

Causes
~~~~~~

Run record 30 splits the power of releases 1.1 and 1.3 by group, from the sign-off's own
per-instance figures. Of the lane's 0.83 mW, 0.273 mW is the 54 spare flops' clock pins
(5.05 uW each, as much as an ungated register) and 0.54 mW the clock tree's, which grew
from 441 to 710 cells. The top alone grew by 0.50 mW, 0.253 mW of it its 51 spare flops
and 0.30 mW its tree. The three causes that we suspected before the split fare as
follows.

- Spare flops clocked in ``func``: this holds and is the largest single part. With the
  tree cells' share by sink count (an estimate) the spares take 0.505 mW a lane and
  0.424 mW in the top, about 2.4 mW of the block's 3.8 mW.
- The lane's west groups far from any register: this accounts for little. Four of the 18
  groups stand over 200 um from a register, and the six tree cells that serve only
  spares take 0.069 mW. Most of the tree's growth came from the tree builder, which in
  1.3 chose a tree with skew on purpose where 1.1's was balanced, and split the leaves
  below the design's clock gates (204 of the 269 new cells, none of them reaching a
  spare).
- Groups that pushed the loader's cells aside: this shows in the top's timing but not
  in its power. The loader's cells moved by a median of 16 um, as other blocks' did, and
  their power did not change.

Clocking
~~~~~~~~

Each group holds one more cell, a clock gate of the design's kind (``sg13g2_slgcp_1``),
which drives the group's three flops over the net ``spare_<group>_clock``. Its clock
input is a sink of the tree and its test enable is on ``scan_en``, so the flops shift as
before and the chains, their lengths and the scan shift simulation are unchanged. In
``func`` the flops get no clock.

The gate's enable comes from the group's first flop (``spare_<group>_00``), whose data
input is tied low and whose reset is the level's synchronized reset (the lane's
``rst_n``, the top's reset synchronizer output), and the net is
``spare_<group>_enable``. We first tied the enable low, as this section planned. The
stitched trial of the lane (runs/31) then showed that the timer propagates the tie cell's
constant through the gate in ``func``, so the spare flops had no clock there, and the
sign-off's ``constrained`` check failed on the 30 scan inputs that follow a spare flop in
the chains::

    FAIL  constrained  17 of 19 items passed
          fail endpoints/func: 30 endpoints are unconstrained: rb_data[12]$_DFF_P_/SCD, ...

A register's output is no constant to the timer, so with the enable on the first flop
every spare flop is clocked in both modes, and ``constrained``, ``clocks`` and ``slack``
pass. In function the flop holds 0 from reset on and the gate stays shut. After a scan
test the flop may hold a 1 and open the gate for one cycle, in which it loads its tied-low
data input and shuts the gate again.

A group is 25 cells: the 24 of release 1.2 and the gate. The first flop's reset leaves
the tie-high net, and the gate's enable takes no tie, so a group still has five tie-low
cells (37 inputs) and one tie-high cell (two resets). The lane holds 450 spare cells and
the top 425.

What the spare flops hold
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``func`` the second and third flop of a group are never clocked. From power-up they
hold an unknown value, reset does not clear them (their reset is tied inactive), and a
scan test leaves in them the last bits that it shifted. The first flop is 0 from reset
on. A spare flop's output reaches only the next flop's scan input, which is not selected
while ``scan_en`` is low, and, where a spare flop ends a chain, that chain's
``scan_out`` port. Neither is a control output. The four-state check runs on the RTL,
which has no spare cells, the benches read ``scan_out`` only in ``shift``, where the flops
are clocked and shift known values, and the equivalence checks take the spare flops as
free registers that reach no function output. Of the layouts of runs/31, only lane
chain 2 holds a spare flop at an end, as its first flop, whose output goes to the next
flop's scan input.

A metal change that takes a spare flop moves its group's gate enable from the first flop
to the synchronized reset net, which the change routes to the taken flop's reset anyway.
The gate then passes the clock from the end of reset on. An enable on the tie-high net
would pass it during reset too, against the rule of section Clock gate windows, and the
tie nets are ``dont_touch``.

Places
~~~~~~

The global placement stage places the design twice. After the trial placement the stage
takes the level's registers on the free-running clock, those whose clock pin is on the
clock port's net and not behind a design clock gate, and finds 18 (lane) or 17 (top)
clusters of them by k-means from a farthest-point start. Each cluster's centre is a
group's anchor, and the groups are named ``g00`` and up from west to east. An anchor then
moves towards any register, gated or not, that would stand more than a share of the
reach limit from every group, 0.70 at both levels. The final placement and the repairs
move registers by some micrometres, and in the lane a share of 0.75 left one register
0.1 um beyond the limit. The free-running registers serve as anchors because a
group's clock gate is a sink of the free-running tree. Among them it joins a leaf that
the tree needs anyway, while among gated registers it needs a branch of the always
toggling tree of its own (runs/31). Each group stands in
the free block of rows nearest its anchor, clear of

- the macro halos and placement blockages,
- two rows along every SRAM's pin edge, where the read and write registers stand,
- 10 um round every cell of the 200 worst setup endpoints of the trial placement,
- the level's keep-outs: in the top, 200 um squares on the slot's four corners and the
  south band beside the west lanes' pin stretch, from 700 um west of the lanes' channel
  to the slot's south-west corner.

The groups are then fixed, with a blockage 25 um wider on every side (40 um in the top,
whose east end is dense), and the final global placement places every cell again around
them. The blockages go, and each group
moves to the nearest block of rows that no placed cell overlaps (within 50 um site by
site, or within 150 um in steps of four sites). Where the placer has filled every row
within 150 um, as in the top's south band under the slot, the group looks within 400 um,
the distance that a group may stand from its anchor, and the reach item of the floorplan
check judges the result. The stage records how many placed cells overlap a group, and
the count must be 0, so no group pushes a placed cell aside.

Clock trees
~~~~~~~~~~~

With the spare flops off the free-running clock, the lane's tree was still about
0.6 mW over release 1.1's in every layout, because the tree builder chose skew on purpose
in most of them and split the gated branches' leaves (runs/31). Both levels' trees are
therefore built balanced, with no skew on purpose. That took the lane from 16.46 to 16.02 mW at
the same setup slack.

The builder's own slew aim at the leaves, 92.5 ps at slow, sized the leaves and the levels
above them for far sharper edges than the 150 ps that sign-off allows at typical. Both
trees aim at 1.5 times that, so the register clock pins see about
140 ps at slow and 85 ps at typical. With smaller buffers the lane's tree takes 2.16 mW
instead of 2.49, and the lane's mean clock latency falls from 1.25 to 1.14 ns, which the
top's tree takes from the lane's timing views (runs/35).

In the top, two more steps shorten the tree. Every sink's latency includes the trunk from
the west port to the tree's first branch, about 2 mm, so its cells take the largest size
of their kind. The placer leaves a design clock gate by its enable's logic, up to 430 um
from the centre of its registers, so each gate moves to that centre before the tree is
built. The lanes' clock pins then stand at 0.75 to 0.77 ns at slow in flat timing, and the
top's mean latency at sign-off is 1.89 ns, against 2.14 ns in release 1.4 (runs/36).

ECO 2 on the new top
~~~~~~~~~~~~~~~~~~~~

ECO 2 is the same logic as in release 1.3, made again by the metal-only stage from the
groups nearest the nets that it taps: ``g09`` beside the packer's bit 99 register for the
slot's cells and the flag flop (``spare_g09_01``), and ``g06``, ``g13``, ``g04`` and ``g12``
for lanes 0 to 3. The change moves the flag flop's reset and ``g09``'s gate enable to the
synchronized reset net that ``spare_g09_00`` already takes. It uses 18 spare cells, the
17 of release 1.3 and the gate.

Targets
~~~~~~~

The targets are release 1.1's figures with each group's share of power and a little of
each level's setup slack. Each group may take 8 uW, so the block's 89 groups take the
0.7 mW of the first estimate, and the top gets 10 uW more for the group that ECO 2 opens.

=========================================== ============= ============= =================
Figure (release run)                        1.1 (runs/23) 1.3 (runs/29) Target of 1.4
=========================================== ============= ============= =================
power, block, typical, workload             75.32 mW      79.12 mW      at most 76.1 mW
power, lane, typical, workload              15.79 mW      16.62 mW      at most 15.94 mW
power, top alone (block less four lanes)    12.16 mW      12.64 mW      at most 12.31 mW
setup slack, lane, sign-off                 0.834 ns      0.745 ns      at least 0.78 ns
setup slack, top, sign-off                  0.562 ns      0.329 ns      at least 0.50 ns
setup slack, flat, slow                     0.377 ns      0.146 ns      at least 0.30 ns
spare cells, lane / top                     none          432 / 408     450 / 425
=========================================== ============= ============= =================

Hold, shift timing, insertion, skew, IR, reach, the chain lengths, the outline goals and
every limit of the specification hold as in 1.3.
