Verification
============

The block is verified by one self-checking testbench at the top level. It drives the
pins one pin slot at a time from a plan that each run builds, feeds the same slots to
the reference model, and checks every packet that leaves ``out_data`` against the
model: headers, every data beat, trailers with their CRC and flags, readback and
status packets, and the cycle of each beat while ``out_ready`` stays high. The lane
has no bench of its own. It is tested where it stands, as ``u_lane0`` inside the top,
so a fault in the lane counts only when it changes the top's outputs.

``tb/run.sh rtl/*.sv`` builds the bench in the simulator and runs all twelve runs in
about 3 seconds. The sign-off configurations of both levels run the same list.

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
=========================== ==========================================================

Surviving mutants
-----------------

The sign-off mutant check injects one fault at a time into the RTL and runs the
twelve runs. The last whole runs of both levels left the eleven survivors below
(numbers from those runs' draws). Each was judged against the interface
specification. None of them can change the top's outputs under any stimulus that the
specification allows, so none gets a new test, and the table gives the reason.

We checked each reason in simulation too. Each fault was applied to a copy of the RTL
(in every lane where the draw named one lane). The copy and the frozen RTL were each
run on the stimulus of all ten directed runs and of ``random`` seeds 1 to 6, from an
all-ones start and from a random start, and their traces were compared. The top's
outputs were compared in every cycle after the first reset, valid or not, and so were
the ports of ``u_lane0`` and ``u_lane1``. The top's outputs never differed. At the lane ports the
only differences were in ``rb_data`` while ``rb_valid`` was low, in ``res_data``
while ``res_valid`` was low, and in ``err_flag``. The top reads none of these.

With the bench as it stands, the mutant check leaves the same survivors at both levels
and meets its bars: 29 of 30 and 17 of 20 in control logic at the top, 27 of 30 and
16 of 20 in the lane.

.. list-table::
   :header-rows: 1
   :widths: 6 6 24 64

   * - Level
     - No.
     - Fault
     - Why no test can catch it
   * - top
     - 17
     - ``lane_discretize``: the clock gate of ``u_lane1`` held open (``busy`` stuck
       at 1)
     - The gate only stops the discretization registers between frames. Each of them
       is a pipeline stage that the next frame's first pixel refills before
       ``res_valid`` rises, so an open gate changes ``res_data`` only while
       ``res_valid`` is low, and the packer never captures it then.
   * - top
     - 92
     - ``lane_cm_median``: the array slots of ``u_lane0`` load without ``in_valid``
     - ``in_valid`` is high on every cycle of a frame, so the extra loads happen only
       between frames. A group's first value clears the occupied flags, so those
       values are never compared or read, and the median register takes the last
       group's value at the same edge as the first extra load.
   * - top
     - 100
     - ``top_packer``: ``w_last`` has no reset
     - The synchronizer holds the internal reset for two edges after ``rst_n``
       rises, and at the first of them ``w_last`` loads ``p1_last``, which is held
       at 0. Only with ``test_mode`` high and the clock stopped through the reset can
       a stale 1 pass, and then it reaches ``out_last`` for one cycle while
       ``out_valid`` is low.
   * - top
     - 111
     - ``lane_regs``: ``is_memory`` of ``u_lane0`` stuck at 0, so the lane never
       drops a memory access
     - The lane drops only memory accesses presented inside a frame or in the 12
       cycles of write-back after a dark frame. The loader blocks exactly those
       cycles, so the top never presents such an access, as the interface
       specification, section Lane port timing, requires.
   * - lane
     - 2
     - ``lane_regs``: ``const_a_enable`` without ``access`` (reads ``u_const_a``
       whenever ``cfg_addr`` holds field 0 to 3)
     - The extra reads reload the constant read registers between frames. Every slot
       and every readback of ``u_const_a`` reads the memory again before it uses the
       word, and a readback of ``u_const_b`` takes the other register, so only idle
       ``rb_data`` and ``res_data`` change.
   * - lane
     - 9
     - ``lane_err_chain``: ``any_flag`` inverted
     - ``any_flag`` drives only the lane's ``err_flag``, which the top leaves open
       because the chains carry the same flags.
   * - lane
     - 10
     - ``pce_sram_sp``: ``A_REN`` of ``u_const_a`` high during writes
     - The macro then writes through, so its output shows the written word instead of
       the last one read. That output reaches the read register only through a
       following ``u_const_b`` read, whose readback takes ``u_const_b``'s word, and
       every later use of ``u_const_a`` reads the memory again first.
   * - lane
     - 103
     - ``lane_regs``: ``const_a_enable`` has no reset
     - Its inputs come from registers that are in reset, so it loads 0 at the first
       edge of the synchronizer's two. With ``test_mode`` high and the clock stopped
       it can give one extra read of ``u_const_a``, which, as for mutant 2, changes
       only idle ``rb_data``.
   * - lane
     - 104
     - ``lane_regs``: every ``u_var`` write also reads ``u_var``
     - The read reloads the tracking read registers. They feed only the tracking
       arithmetic, which works on dark-frame slots that read both memories again, and
       every readback of ``u_mean`` or ``u_var`` reads again, so only idle ``rb_data``
       changes.
   * - lane
     - 105
     - ``lane_regs``: every configuration access also reads ``u_const_a``
     - The same reason as mutant 2. The reads happen on accesses to other addresses,
       and each use of ``u_const_a`` reads it again first.
   * - lane
     - 106
     - ``lane_regs``: a ``u_const_b`` write also loads the constant read registers
     - The macros keep their last read word on their outputs during a write, and the
       registers already hold that word after every read, so the load changes them
       only from a random start state. Every slot and constant readback reads the
       memory again before it uses the word.
