Verification
============

The block is verified by one self-checking testbench at the top level. It drives the
pins one pin slot at a time from a plan that each run builds, feeds the same slots to
the reference model, and checks every packet that leaves ``out_data`` against the
model: headers, every data beat, trailers with their CRC and flags, readback and
status packets, and the cycle of each beat while ``out_ready`` stays high. The lane
has no bench of its own. It is tested where it stands, as ``u_lane0`` inside the top,
so a fault in the lane counts only when it changes the top's outputs. White-box checks
(below) add what the ports cannot show: the memories' enables, the clock gates and the
lanes' own ports.

``tb/run.sh rtl/*.sv`` builds the bench with the white-box checks in the simulator,
which takes about 75 seconds, then runs the thirteen runs in about 12 seconds and the
white-box run ``frame_access`` in under a second. Without the white-box checks the
twelve runs of the sign-off bench take about 3 seconds. The sign-off configurations of
both levels run those twelve runs (the sign-off bench may have no more) on the bench
without the white-box files; ``spare_tail``, the thirteenth, runs in ``tb/run.sh`` and
in the white-box bench of both ECO configurations.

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
                            order.
``overflow``                ``out_ready`` low for 1,000 cycles in mid-frame: a closing
                            trailer, a frame dropped whole, and a readback waiting on
                            a full FIFO.
``settings``                Register writes at gap cycles 1 to 6 between frames at the
                            minimum gap, and readback of the registers.
``gaps``                    Configuration against the tracking write-back (gaps of 8,
                            12, 13 and 40 after dark frames) and against the next
                            fetch, readbacks and status in minimum gaps, unused fields
                            inside a frame, and a full queue that waits past a start.
``reset``                   Reset alone, in mid-frame, in mid-packet and under
                            back-pressure, with the clock stopped, with ``test_mode``
                            high, with random pins, and from a random start state.
``random`` (seeds 1 and 2)  Random frames, skews, missing words, register writes and
                            reads. Seed 2 adds random back-pressure.
``spare_tail``              Frames of gain code 0 with one gain code 2 pixel a lane at
                            slots 481 to 484, in the reverse order two frames later:
                            every spare flag of the readout's edge reaches a trailer
                            (design review, E5).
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
not all reach the lane ports.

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
               a write with its field's mask and data). Every one of these happens, and
               nothing happens in a reset.
FIFO           The four FIFO memories act together. Entries are written and read in
               turn from entry 0 after reset, never read before they are written or
               written while full, and every written beat leaves on out_data in order.
clock gates    Constant and tracking read registers: exactly on the edge after a read
               of their memories. Tracking arithmetic: only 2 to 10 edges after a dark
               slot's read. Calibration, common mode and discretization: only while a
               frame is in the lane (S + 6 to S + 545). FIFO read register: exactly on
               the edge after a FIFO read. Last-beat marks: exactly with the FIFO writes
               to their 32 entries. Skid entries: one at a time, two edges after each
               FIFO read, once for each beat that leaves. Result capture: only from
               S + 34 to S + 546. Beat register: once for each beat that leaves. Write
               register: the edge after the beat register. Queue entries: in turn, once
               for each queued request. Lane port registers: once for each access sent
               to the lane. Readback holder: once for each read packet and each word
               returned. Status holder: once for each status packet taken. No gate
               passes the clock in a reset.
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
all fifteen cases.

The four-state reset check runs a second copy of the top in test mode, with its clock
stopped from the start to the end of the reset, since with ``test_mode`` high the
internal reset follows ``rst_n`` at once. Its kept cases are in
``tests/cases/four_state``.

Surviving mutants
-----------------

The sign-off mutant check injects one fault at a time into the RTL and runs the bench.
Its last whole runs left eleven survivors (numbers from those runs' draws), none of
which changes the top's outputs. The white-box checks were then added, and the
mutant check was run again on both released configurations, once with the
configurations as they stand and once with the white-box bench added as their extra
bench (``top`` = ``pce_tb``, the twelve runs, and ``frame_access`` at the lane level).

================================ ============= ============= ===================
Configuration                    all           control       survivors
================================ ============= ============= ===================
top, sign-off bench alone        29 of 30      17 of 20      17, 92, 100, 111
top, with the white-box bench    30 of 30      17 of 20      92, 100, 111
lane, sign-off bench alone       27 of 30      16 of 20      2, 9, 10, 103 to 106
lane, with the white-box bench   30 of 30      20 of 20      none
================================ ============= ============= ===================

The runs were ``signoff run signoff/pce_top_eco.toml --only mutants`` and the same for
the lane, and the same commands on copies of both configurations with the extra
bench. The bars are 26 of 30 and 14 of 20. At a release only the sign-off bench counts,
which gives the first and third rows.

========= ===== =================================================== ================================
Level     No.   Fault                                               Killed by
========= ===== =================================================== ================================
top       17    ``lane_discretize``'s clock gate of ``u_lane1``     clock gates: the pipeline gate
                held open                                           is open between frames
lane      2     ``u_const_a`` read whenever ``cfg_addr`` holds      memory schedule: reads that no
                field 0 to 3                                        slot or access asks for
lane      9     ``err_flag`` inverted                               lane ports: ``err_flag`` after a
                                                                    readout's first shift
lane      10    ``u_const_a``'s read enable high during writes      memory pins: read in a write
lane      103   ``const_a_enable`` without reset                    memory schedule: enabled in a
                                                                    reset
lane      104   every ``u_var`` write also reads ``u_var``          memory pins: read and write of
                                                                    one address in a cycle
lane      105   every configuration access reads ``u_const_a``      memory schedule
lane      106   a ``u_const_b`` write loads the constant read       clock gates: read registers open
                registers                                           without a read
========= ===== =================================================== ================================

With the white-box bench the lane's draw also kept its mutant 1 (``u_var``'s enable
stuck high with no read), which the memory pin rule kills and which the sign-off bench
alone sets aside.

Three faults of the top's draw still survive. They stay here as misses.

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
     - 100
     - ``top_packer``: ``w_last`` has no reset
     - Only with ``test_mode`` high and the clock stopped through the reset can a stale
       1 pass, and then it reaches ``out_last`` for one cycle while ``out_valid`` is
       low, which the specification leaves undefined. The four-state check in test mode
       finds it (``tests/cases/four_state/w_last_no_reset.patch``), but the mutant check
       runs only the bench.
   * - top
     - 111
     - ``lane_regs``: ``is_memory`` of ``u_lane0`` stuck at 0, so the lane never
       drops a memory access
     - The top never presents such an access, and the top's mutant netlist holds the
       lanes flattened into the top, so the ``frame_access`` run cannot present one at
       a lane port there. The same fault in the lane is killed by ``frame_access``
       (``tests/cases/whitebox/lane_keeps_frame_access.patch``).

Known misses
------------

Bench runs that fail on the released RTL stay in the bench, listed here and in the
``known_misses`` list of ``tb/run.sh``, which runs them after the white-box runs and
reports each as a miss when every mismatch holds the text listed with it. A run that
fails otherwise, or cannot run, fails the script: an unknown run name in the list
failed it so. ``make eco-bench`` and ``make test`` run them.

The list is empty. Its one entry, ``spare_tail``, failed with 2 mismatches (trailer lane
flags ``8000`` for ``8880`` and ``0008`` for ``0888``): frames of gain code 0 with one
gain code 2 pixel a lane at slots 481 to 484, in the reverse order two frames later,
where the spare flag of a pixel at slot 482 or 483 reached no trailer. ``top_err_ctrl``
recorded the first bit of a readout from ``err_out`` as it stood one cycle before the
first shift was presented, while the lane shifts out, and clears, position 3 at the end
of the cycle after; a spare event in the two cycles between (flag set at
S\ :sub:`l` + p + 27) was shifted out unrecorded. It was found by reading the RTL for the
lane schedule and shown by this run on commit ``e90bd25`` (design review, E5). The fix
samples ``err_out`` in the cycle after each shift is presented; the run then passes and
is one of the bench's runs (``runs`` in ``tb/run.sh``, 13 runs), and of the white-box
sign-off bench of both ECO configurations.
