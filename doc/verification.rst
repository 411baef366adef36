Verification
============

The block is verified by one self-checking testbench at the top level. It drives the
pins one pin slot at a time from a plan that each run builds, feeds the same slots to
the reference model, and checks every packet that leaves ``out_data`` against the
model: headers, every data beat, trailers with their CRC and flags, readback and
status packets, and the cycle of each beat while ``out_ready`` stays high. Under
back-pressure a frame beat that follows another frame beat must appear at its nominal
cycle or at the edge after the beat before it was taken, whichever is later, so the
FIFO never idles while it holds a beat. A readback or status packet between two frames
ends that comparison. The lane
has no bench of its own. It is tested where it stands, as ``u_lane0`` inside the top,
so a fault in the lane counts only when it changes the top's outputs. White-box checks
(below) add what the ports cannot show: the memories' enables, the clock gates and the
lanes' own ports.

``tb/run.sh rtl/*.sv`` (``make bench``) builds the bench with the white-box checks in the
simulator, which takes about 80 seconds, then runs the eighteen runs in about 14
seconds and the white-box run ``frame_access`` in under a second. Without the white-box
checks the twelve runs of the sign-off bench take about 3 seconds. Every sign-off
configuration runs those twelve runs (the sign-off bench may have no more) on the bench
without the white-box files, and the bench names nothing inside the design.
``random`` with seed 18, ``spare_tail``, ``fifo_stall``, ``fifo_drain`` and
``align_shrink`` run in ``tb/run.sh`` and in the extra bench of both configurations. ``lane_result`` forces the lanes'
outputs inside the top, so it runs only in ``tb/run.sh``, where the bench may reach
inside the design and the lanes keep their ports. The sign-off mutant check flattens
the design into one module with no lane port left, so the run can't be part of an
extra bench there.

Bench runs
----------

=========================== ==========================================================
Run                         What it drives
=========================== ==========================================================
``workload``                16 dark frames at the fastest frame rate with mixed gain
                            codes, a readback and a status packet in minimum gaps. It
                            prints the frame spacing and the latency, and gives the
                            activity for power.
``config``                  Every kind of address written and read back: the six
                            constant fields, ``u_mean``, ``u_var``, the registers with
                            bits that do not exist, unused fields and registers. Every
                            read count, the 14-bit address wrap, words without
                            ``pix_valid``, a packet error and status packets.
``dark``                    Pedestal tracking through a step of 100 ADU, a pixel with
                            zero variance, clipping, then a frame with tracking on
                            lane 2 alone, and readback of both tracking memories.
``gain``                    All four gain codes, the mask bit, count saturation,
                            negative and zero C, and missing words around the chain
                            readout after slot 479.
``errors``                  Parity, missing words, an early sof, words outside a
                            frame, lane skews up to 3 cycles and every kind of packet
                            error, including a full queue and an occupied holder.
``ready``                   Random ``out_ready``, with every beat checked once and in
                            order, then two frames at the minimum spacing: a stall of
                            six cycles late in the first meets the second's header,
                            and lane 1's delay shrinks from 4 to 0 past a valid word.
                            Last, a stall of four cycles in a frame from an empty
                            FIFO, after which the frame's beats go through the
                            memories and from the read register straight to the
                            output register, the trailer among them.
``overflow``                ``out_ready`` low for 1,000 cycles in mid-frame: a closing
                            trailer, a frame dropped whole, and a readback waiting on
                            a full FIFO.
``settings``                Register writes at gap cycles 1 to 6 between frames at the
                            minimum gap, and readback of the registers.
``gaps``                    Configuration against the tracking write-back (gaps of 8,
                            12, 13 and 40 after dark frames) and against the next
                            fetch, readbacks and status in minimum gaps, unused fields
                            inside a frame, and a full queue that waits past a start.
``reset``                   Reset alone, in mid-frame, in mid-packet, under
                            back-pressure and during an error chain readout, with the
                            clock stopped, with ``test_mode`` high, with random pins,
                            and from a random start state.
``random`` (seeds 1, 2, 18) Random frames, skews, missing words, register writes and
                            reads. Seed 2 adds random back-pressure, and seed 18
                            closes three frames early and drops its last frame whole.
``spare_tail``              Frames of gain code 0 with one gain code 2 pixel a lane at
                            slots 481 to 484, in the reverse order two frames later:
                            every spare flag of the readout's edge reaches a trailer
                            (design review, E5).
``lane_result``             46 forces of one cycle each on the lanes' ``res_valid`` and
                            ``res_sof`` over 47 frames at the minimum gap, each with a
                            trailer of its own: flag 3 is set exactly by the rule of the
                            interface specification, section Result check (see Lane
                            result run).
``fifo_stall``              13 frames at the minimum spacing, each from an empty FIFO,
                            with ``out_ready`` low for 3 cycles, or 1 then 2, or 2
                            then 1 with 1 to 4 ready cycles between, in the data
                            beats, at the header and at the trailer.
``fifo_drain``              ``out_ready`` low for 6, 7 and 8 cycles at S + 400 and for
                            6 at S + 500, so that the backlog meets the next header.
``align_shrink``            12 frames in which lanes 1 to 3 shrink their delay by 4 to
                            0, 4 to 1, 3 to 1, 4 to 2, 2 to 0, 3 to 0, 4 to 3, 2 to 1
                            and 1 to 0, with one valid word in a skipped pin slot (each
                            slot of a shrink from 4 to 0, and several of the others),
                            a shrink with no valid word skipped, and a word in the gap
                            of a lane whose delay stays 0.
``frame_access``            White-box run. Memory accesses presented at the lane ports
                            inside frames and next to them, which the top never sends
                            (see White-box checks).
=========================== ==========================================================

White-box checks
----------------

The sign-off bench must stay outside the design, since it also runs on the netlists,
and it may have twelve runs. So the white-box checks are three further files, which
``tb/run.sh`` compiles with the bench and which attach themselves by ``bind``:

========================= ================================================================
File                      Contents
========================= ================================================================
``pce_whitebox.sv``       the checks, a watcher for each kind of instance, and a module
                          that records the resets and hands the checks to the bench
``pce_whitebox_cells.sv`` watchers on the kit's memory macros and clock gate cells, which
                          every form of the design keeps, the mutant netlists included
``pce_whitebox_lanes.sv`` watchers on the lane ports, and the accesses of
                          ``frame_access``. Only where the lanes keep their ports: the RTL
                          and the lane configurations' mutants, not the top's.
========================= ================================================================

The watchers record each edge: the memory operations with address, data and mask, the
edges at which each gate passes the clock, and the lane ports. After the run, each
check compares the record with the reference model's frames and accesses, and every
fault is a mismatch of the run. A watcher that is missing or whose instance name is
not one the checks know also fails the run, as does a run whose forced accesses did
not all reach the lane ports. In the run ``lane_result`` the lane port check skips a
lane's results in each cycle whose ``res_valid`` or ``res_sof`` the bench forces and in
the cycle after, which holds the scheduled value by force (see Lane result run).

The lane port timing that the checks use, in cycles. S is the pin slot of a frame's
sof and u the cycle in which an access is presented at a lane port.

======================================= ===========================================
Event                                   Cycle
======================================= ===========================================
slot p presented to the lanes           S + 5 + p (the plan's latency table)
memories read for slot p                S + 7 + p
memory operation of an access           u + 2
tracking write-back of slot p           after its read, by S + 5 + p + 12
result of slot p at the lane ports      S + 34 + p (lane latency 29)
read data of an access                  u + 5
======================================= ===========================================

============== ==========================================================================
Check          Rule
============== ==========================================================================
memory pins    A single-port memory never reads in a write cycle and is enabled only
               with a read or a write. A two-port memory reads only on port A and
               writes only on port B, never one address on both in a cycle. BIST is
               off.
memory         Every lane memory operation is asked for: a read of u_const_a and
schedule       u_const_b for every slot, reads of u_mean and u_var for every slot of a
               dark frame, a write-back of both for every dark slot with a word, and
               one operation for each memory access sent to the lane (fields 0 to 3
               on u_const_a, 4 and 5 on u_const_b, 6 and 7 on u_mean, 8 and 9 on u_var,
               a write with its field's mask and data). Every one of these happens,
               including those that the lanes run on with after rst_n falls. After the
               lanes' reset acts, only the access that the control registers then hold
               is made, at the next edge, and nothing more until the reset ends.
FIFO           The four FIFO memories act together. Entries are written and read in
               turn from entry 0 after reset, never read before they are written or
               written while full, and every written beat leaves on out_data in order.
clock gates    Constant and tracking read registers: exactly on the edge after a read
               of their memories. Tracking arithmetic: only 2 to 10 edges after a dark
               slot's read. Calibration, common mode and discretization: only while a
               frame is in the lane (S + 6 to S + 545). FIFO read register: exactly on
               the edge after a FIFO read. Last-beat marks: exactly with the FIFO writes
               to their 32 entries. Skid entries: two edges after each FIFO read or with
               a bypassed beat, at most two at one edge (a read beat and a bypassed
               beat), once for each beat that leaves. Result capture: only from
               S + 34 to S + 546. Beat register: once for each beat that leaves. Write
               register, bits 127:64: the edge after the beat register; bits 63:0 only
               for a beat that the memories write at the next edge, and the bypass
               register for every other beat, never both. Queue entries: in turn, once
               for each queued request. Lane port registers: once for each access sent
               to the lane. Readback holder: once for each read packet and each word
               returned. Status holder: once for each status packet taken. No gate of
               the top passes the clock in the top's reset, and no lane gate in the
               lanes' reset.
lanes' reset   Each lane's rst_n falls two edges after rst_n falls and rises two edges
               after the top's reset ends, at clock edges (with test_mode high it is
               rst_n). Lane outputs are judged against it, lane inputs against the
               top's reset.
lane ports     res_valid exactly on the 512 result cycles of every accepted frame, with
               res_sof on slot 0 and res_data as the model has it. The accesses at the
               ports are the ones the model sends, in order, and each memory access
               reaches its memory 2 cycles later. rb_valid exactly 5 cycles after each
               read, with the model's data. Each chain readout of four shifts holds the
               flags that the model gives for its frame, err_flag after the first shift
               is the OR of the four bits, and err_flag falls only during a readout.
============== ==========================================================================

The run ``frame_access`` loads the constants of all lanes and the tracking memories of
lane 3, which tracks, and sends five frames 40 cycles apart. The bench writes nine
accesses into the top's lane port registers, which drive the lane ports with no logic
between, for one cycle each. The model judges them by the lane's drop rule.

=================================== ========== ===============================================
Access                              Lane       Outcome
=================================== ========== ===============================================
constant write in frame 0, slot 100 1          dropped, ``cfg_in_frame`` in frame 0's trailer
constant read in frame 0, slot 0    2          dropped, ``cfg_in_frame``
constant write in frame 0, slot 511 0          dropped, ``cfg_in_frame`` in frame 0's or 1's
constant read one cycle before      2          carried out, read data returned
frame 1's slot 0
constant read one cycle after       0          carried out
frame 1's slot 511
u_var write in the last write-back  3          dropped, ``cfg_in_frame``
cycle after frame 2
u_mean read one cycle later         3          carried out, with the tracked mean
reciprocal write in frame 3         1          kept, applies from frame 4
register read in frame 3            2          kept
=================================== ========== ===============================================

The data of a dropped read are not checked, because the interface specification does
not give them. Every white-box check fails on a bad copy of the RTL, kept in
``tests/cases/whitebox`` and run by ``scripts/whitebox_cases.sh``, about 25 minutes for
all twenty cases.

The four-state reset check runs a second copy of the top in test mode, with its clock
stopped from the start to the end of the reset, since with ``test_mode`` high the
internal reset follows ``rst_n`` at once. After reset and 400 idle cycles both copies
get one frame on every lane, and the check requires one trailer from each with bit 99
known. Top flag 3 leaves the block only in a trailer, so without the frame a flag
register without reset passed (design review, M3). ``scripts/four_state.sh`` passes on
``rtl/`` and fails each of its three kept cases in ``tests/cases/four_state``, among them
``result_flag_no_reset``.

Lane result run
---------------

No other run can set top flag 3, since every lane keeps to the packer's schedule by
design. ``tb/pce_lane_result.sv``, bound to the bench as the white-box files are, forces
one lane's ``res_valid`` or ``res_sof`` at the lane's output in the top for one cycle,
forces the scheduled value in the cycle after and then releases the port. The
reference model takes every forced value and judges each cycle by the rule of the
interface specification, section Result check, and the scoreboard checks trailer bit 99
of every frame exactly, in this run as in all others. The file also records what every
lane presents in every cycle of the run and reports a mismatch wherever that differs from
the schedule with the forces applied, so a force that did not take effect fails the run,
as does a count of forces that differs from the run's plan.

The run loads the constants, sets the reciprocal and sends 47 frames 520 cycles apart
with gain code 0. Cycles count from each frame's pin slot S, as in the interface
specification, and l is the lane. Each force lands in a frame whose trailer reports
nothing else, so every event is seen alone.

========================= ================================ ================ =================
Case                      Cycle                            Forces           Flag 3
========================= ================================ ================ =================
data slot                 S + 134 + 50l                    each port of     set, own trailer
                                                           each lane, 8
slot 0                    S + 34                           8                set, own trailer
between frames            S + 30, in the 8 cycles between  8                set, own trailer
                          the last frame's slot 511 and
                          this frame's slot 0
readout shift             S + 515 + 8l, the lane's own     8                set, own trailer
                          shift of the chain readout
trailer formed            S + 547                          8                set, next trailer
cycle before              S + 546                          2 (lane 0        set, own trailer
                                                           ``res_valid``,
                                                           lane 3
                                                           ``res_sof``)
scheduled value           S + 334 (lanes 0 and 1), S + 34  4, one a lane    0
                          (lanes 2 and 3)
========================= ================================ ================ =================

The run takes about 2 seconds. On the RTL of release 1.2, which has no flag 3, it fails
with 42 mismatches, one for each force that breaks the rule. The bench prints the first
40, and every one is ``trailer lane_result flag 0, expected 1`` (runs/27).

Memory control check
--------------------

``scripts/check_memory_controls.py`` (``make memory-controls``, in CI) reads the RTL with
Yosys and walks back from the lane SRAMs' pins through the logic to the registers that
drive them. At ``pce_lane`` a register on an enable or write pin must have no
asynchronous reset or set, and no reset net may reach such a pin through logic. At
``pce_top``, with ``test_mode`` tied low, every register that feeds a lane SRAM's control,
address, data or mask register, and that register itself, may have an asynchronous
reset only from a net that changes at clock edges alone, that is from a register
without one (the lanes' reset). The FIFO SRAMs are reported as skipped, since a reset
empties the FIFO. The check takes a few seconds, and a Yosys error, a missing file or no
memory found fails it. It passes on ``rtl/`` (18 pins, 160 registers), fails on a copy
whose lanes take the top's reset (48 registers) and fails on release 1.4's RTL on 94
items.

Release 1.4's RTL
-----------------

``tests/cases/release14/rtl.patch`` holds the change from release 1.4's RTL (commit
``f3d8447``) to ``rtl/``, written by ``make release14-patch``. ``make release14-bad``, in
CI, takes it back on a copy of ``rtl/`` and requires the bench and the memory control
check to fail there. The white-box checks fail every run on that RTL, since they expect
the five-entry skid buffer, so the target judges the runs of the three faults by their
mismatches:

================ =============================================== ===============================
Run or check     Fault of release 1.4                            Must fail with
================ =============================================== ===============================
``fifo_stall``   the FIFO idles a cycle when a stall of three    ``beat 68 first presented``
                 cycles leaves the output three beats behind
``fifo_drain``   the next header waits out the memories' read    ``beat 0 first presented``
                 path behind a drained backlog
``align_shrink`` a valid word skipped by a shrinking delay sets  ``lane flags 0000, expected
                 no ``frame_length``                             2220``
memory controls  the lane SRAMs' enables are cleared by the      the 94 items of
                 asynchronous reset                              ``memory_controls.expected``
================ =============================================== ===============================

Netlist runs
------------

``scripts/netlist_bench.sh`` runs ``lane_result``, ``workload`` and ``reset`` on routed
netlists in Verilator, with the kit's typical Liberty and the SRAMs' behavioural models
and no delays. It was written for ECO 2's metal-only change and runs at commit
``f3d8447`` on the top after ECO 2. It is outside the build and CI now that both levels
are laid out from ``rtl/``.

No run sets flag 3 shortly before a reset, since ``lane_result`` has no reset.

Surviving mutants
-----------------

The sign-off mutant check injects one fault at a time into the RTL and runs the bench.
In the release 1.5 run it ran in each whole run with the sign-off bench, and in a run of
its own with the white-box bench added as the configuration's extra bench (``top`` =
``pce_tb``, the runs of ``tb/run.sh`` but ``lane_result``, and ``frame_access`` at the
lane level). Survivor numbers are those of that run's draw:

================================ ============= ============= =======================
Configuration                    all           control       survivors
================================ ============= ============= =======================
top, sign-off bench alone        29 of 30      18 of 20      19, 92, 101
top, with the white-box bench    30 of 30      18 of 20      92, 101
lane, sign-off bench alone       27 of 30      17 of 20      2, 9, 10, 103, 104, 105
lane, with the white-box bench   30 of 30      20 of 20      none
================================ ============= ============= =======================

The bars are 26 of 30 and 14 of 20. At a release only the sign-off bench counts, which
gives the first and third rows. The first release run of release 1.5 also kept the
top's 102 (``u_lane0.u_err_chain.shift_count`` without reset, which a reset in the
middle of a readout leaves at its count), which the ``reset`` run now kills with a reset
between the second and third shift of a readout.

With the white-box bench each of the faults below fails the run ``config``. That run
does not record which white-box rule it broke first.

========= ===== ==============================================================
Level     No.   Fault
========= ===== ==============================================================
top       19    ``u_lane1``'s ``lane_discretize`` clock gate sees the constant
                fetch busy at all times
lane      2     ``u_const_a`` enabled whenever the address selects it, without
                an access
lane      9     ``err_flag`` inverted
lane      10    ``u_const_a``'s read enable high during writes
lane      103   ``u_var`` read on configuration writes as well as reads
lane      104   ``u_const_a`` enabled on every configuration access
lane      105   a ``u_const_b`` write counts as a constant read
========= ===== ==============================================================

Two faults of the top's draw still survive. They stay here as misses.

.. list-table::
   :header-rows: 1
   :widths: 6 6 24 64

   * - Level
     - No.
     - Fault
     - Why it survives
   * - top
     - 92
     - ``lane_cm_median``: the array slots of ``u_lane0`` load without ``in_valid``
     - ``in_valid`` is high on every cycle of a frame, so the extra loads happen only
       between frames. A group's first value clears the occupied flags, so those
       values are never compared or read, and the median register takes the last
       group's value at the same edge as the first extra load. The array's registers
       are inside the lane and none of the white-box watchers sees them. The array's
       clock gate is the pipeline gate, whose enable does not change.
   * - top
     - 101
     - ``top_packer``: ``w_last`` has no reset
     - Only with ``test_mode`` high and the clock stopped through the reset can a stale
       1 pass, and then it reaches ``out_last`` for one cycle while ``out_valid`` is
       low, which the specification leaves undefined. The four-state check in test mode
       finds it (``tests/cases/four_state/w_last_no_reset.patch``), but the mutant check
       runs only the bench.

Known misses
------------

Bench runs that fail on the released RTL stay in the bench, listed here and in the
``known_misses`` list of ``tb/run.sh``, which runs them after the white-box runs and
reports each as a miss when every mismatch holds the text listed with it. A run that
fails otherwise, or cannot run, fails the script: an unknown run name in the list
failed it so. ``make bench`` and ``make test`` run them.

The list is empty. Its last entry, ``random`` with seed 18, failed with one mismatch,
``status frames dropped 1, expected 0``, on release 1.4's RTL and on ``rtl/`` alike. The
design was right: the seed's last frame is dropped whole under back-pressure, and the
status packet counts it as the specification says. The bench found dropped frames only
from gaps in the frame numbers it saw, and no later frame showed that gap. The
scoreboard now also counts the settled frames after the last one seen, or leaves the
count unjudged when the epoch ended in a reset, and the run passes and is one of the
bench's runs.

The list's first entry, ``spare_tail``, failed with 2 mismatches (trailer lane
flags ``8000`` for ``8880`` and ``0008`` for ``0888``): frames of gain code 0 with one
gain code 2 pixel a lane at slots 481 to 484, in the reverse order two frames later,
where the spare flag of a pixel at slot 482 or 483 reached no trailer. ``top_err_ctrl``
recorded the first bit of a readout from ``err_out`` as it stood one cycle before the
first shift was presented, while the lane shifts out, and clears, position 3 at the end
of the cycle after; a spare event in the two cycles between (flag set at
S\ :sub:`l` + p + 27) was shifted out unrecorded. It was found by reading the RTL for the
lane schedule and shown by this run on commit ``e90bd25`` (design review, E5). The fix
samples ``err_out`` in the cycle after each shift is presented; the run then passes and
is one of the bench's runs (``runs`` in ``tb/run.sh``, 14 runs), and of the extra bench
of the ECO configurations.

The run ``lane_result`` does not reach these cases of the result check, and no other
run sets flag 3:

* An event near a trailer that a FIFO overflow closes early, during a frame that is
  dropped whole, or across a reset. The interface specification gives the outcome of
  each, but no run forces a lane there, so the reference model's handling of them is
  not tried either.
* All four ``res_valid`` changing in the same cycle. The check compares lanes 1 to 3
  with lane 0, so by design it does not see this, and no run tries it.
* Forces on two lanes in the same cycle. Every force is alone in its cycle and frame.
* Between frames the forces fall only in the 8-cycle gap at the minimum spacing, never
  before the first frame, in a longer gap or beside a configuration packet.
* No back-pressure. ``out_ready`` stays high through the run, so no force meets a full
  FIFO.
* The readout shift cycles S + 515 + 8i are taken from the RTL, since the interface
  specification leaves the point of the readout free. Should the RTL move the readout,
  those eight forces would fall beside it and the run would still pass.
* The white-box lane port check skips each forced cycle and the cycle after it, so
  ``res_data`` of the forced lane is not checked at its port in those cycles. It is
  still checked where it leaves the block on ``out_data``.
