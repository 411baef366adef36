Design review of the plan
=========================

The plan was reviewed against the requirements before any design work, by working
concrete cases through it: pin and area counts against the floorplan, timing budgets
across the boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a fault that a case showed. The plan and the interface
specification were fixed for each, and the last column names the test or run that
covers it. Bench runs are named by their ``+test`` argument.

R1 to R10 come from the first review. S1 to S3 come from a second reading of the plan
and the requirements, with no run behind them. All three held for the plan as it
stood, and each was settled in the interface specification and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Beat B1 waits on ``out_data`` while ``out_ready`` toggles. If ``out_ready`` only
       feeds a pin register, the output register acts on last cycle's ready, so B1 is
       sent twice or B2 is lost.
     - high
     - The skid buffer has five entries, and ``out_ready`` drives the output register's
       load and the skid buffer's head pointer, count and entry flags directly (4.1 ns
       remain after its 4.3 ns input delay, interface specification, Top ports).
     - bench ``ready`` (random ``out_ready``, every beat checked once and in order);
       setup slack from ``out_ready`` at the slow corner in sign-off timing
   * - R2
     - Registering ``rst_n``, ``scan_en`` and ``test_mode`` at the lane boundary puts
       scan data on the lane reset in shift, so every lane chain fails, and delays the
       functional reset by two edges, with none while the clock is stopped.
     - high
     - These ports and the scan ports are not registered at the lane boundary. The
       top's ``pce_reset_sync`` asserts asynchronously and releases on an edge. The
       lanes' reset passes two further registers there and asserts and releases at
       rising edges, two edges after ``rst_n`` falls or once a stopped clock starts
       again, because the lane memories' controls must change only at clock edges.
       Until then the lanes run on with idle inputs. ``test_mode`` bypasses all four
       registers, so in scan ``rst_n`` reaches the lanes directly. ``scan_en`` and
       ``test_mode`` are buffer trees held by case analysis in each mode.
     - scan shift simulation through all 20 chains; bench ``reset`` (mid-frame, clock
       stopped) with the bench's lanes' reset and memory schedule checks; the memory
       control check; sign-off crossings and recovery/removal slack in both modes
   * - R3
     - A packet rewrites the reciprocal in a minimum gap. The pipeline is about 29
       cycles deep and the gap 8, so the previous frame's last pixels use the new
       value. The same holds for the clip settings and the dark-frame bit.
     - high
     - The lane registers are double-buffered. A write goes to a pending copy, which
       is taken at each accepted frame start, and each stage switches when the
       frame's first slot reaches it.
     - bench ``settings`` (writes at gap cycles 1 and 8 between minimum-spaced
       frames, checked against the model)
   * - R4
     - A packet right after a dark frame writes or reads ``u_mean``/``u_var`` before
       the last write-back, which the two-port macro does not arbitrate. A packet
       ending on the last idle cycle writes a constant at the edge of the next fetch.
     - medium
     - The loader sends memory accesses only between frames, holds tracking accesses
       for 12 cycles after a dark frame's last slot, and drops what is still queued at
       the next accepted start, with the flag ``packet``. A configuration word must
       lead the next sof by 3 slots. The lane drops and flags any access that still
       reaches it inside a frame.
     - bench ``gaps`` (tracking access after a dark frame at the minimum gap,
       constant write at 1 and 3 slots before sof)
   * - R5
     - ``out_ready`` stays low for more than 512 beats in mid-frame. Dropping the rest
       of the frame drops its trailer, CRC and ``out_last``, so the receiver joins the
       cut frame to the next.
     - medium
     - One FIFO entry is kept in reserve. A frame that reaches it is closed there with a
       trailer that carries the overflow flag, the CRC and ``out_last``. A frame whose
       header finds fewer than two free entries is dropped whole. The flag stays set
       until a written trailer carries it.
     - bench ``overflow`` (closing trailer, flag, the next frame whole or dropped whole)
   * - R6
     - Codes 2 and 3 both select stage 2 in the constant fetch, and nothing downstream
       keeps the difference, so the ECO can't mask code 2. Masking in the calibration
       would feed zeros into the median.
     - medium
     - The raw gain code travels to ``lane_discretize`` and out in the flags. The ECO
       masks there, after the common-mode subtraction, and the median keeps the
       stage-2 value.
     - bench ``gain`` (raw code in the flags for all four codes); ``make eco-bench``
       (the ECO's patched bench on the patched RTL: masking and the spare flag) and
       ``make eco-bench-bad`` (the same bench fails on the frozen RTL)
   * - R7
     - A read in the gap after frame N returns while the packer still writes N's data
       beats about 31 cycles behind the input. No header is due, so the readback
       packet starts and is cut by frame beats.
     - medium
     - A readback or status packet starts only when no frame beat of any kind is due
       in its two cycles. The holder keeps one packet, and a read that finds it
       occupied is dropped and flagged.
     - bench ``gaps`` (readback requests in minimum gaps, no interleaving)
   * - R8
     - 2,100 x 800 um leaves 342,000 um² for cells at 52%, against about 3,500 scan
       flops at 63.5 um² and 14,500 other cells at 12 to 17 um².
     - medium
     - First cut 2,220 x 835 um, the top 4,540 x 2,270 um, sized again from the first
       placement.
     - the floorplan check on the placed lane; the outline derivation in the plan,
       section Floorplan
   * - R9
     - The SRAM budgets were taken from the single-port macro. The two-port macros read
       in up to 6.86 ns at slow (7.21 ns derated) and need 0.85 to 0.98 ns of input hold
       at slow against 0.34 to 0.36 ns at fast.
     - medium
     - The two-port figures set the budgets, ``DOUT`` goes straight into a register,
       each SRAM input has room for a hold delay cell, and hold is repaired at both
       corners.
     - placement timing reports of both levels listing the SRAM read paths and SRAM
       input hold at slow and fast
   * - R10
     - Metal5 straps over the FIFO SRAMs break the rule that the top grid uses TopMetal1
       and TopMetal2 only.
     - low
     - TopMetal1 stripes lie over the SRAMs' Metal4 supply columns and reach them by
       stacked vias, with Metal5 only as via landing.
     - the floorplan check's layer rule on the top grid; grid and IR checks at the top
   * - S1
     - All lanes take words 0 to 299 of a frame and then a new sof. The plan only calls
       this a length error. The old trailer and the new header would need two beats where
       none is free, the median array still holds 12 old values, tracking can read
       pixel 0 during its write-back, and lanes that pause or fill a gap fall out of step.
     - high
     - After an accepted start every lane runs exactly 512 slots. Missing words are
       processed as masked pixels without tracking update. A start less than 520 cycles
       after the last accepted one is rejected with its words. All three set
       ``frame_length``.
     - bench ``errors`` (gap, early sof after 300 words, word after 512)
   * - S2
     - ``out_ready`` is low between frames with 3 FIFO entries free, and a 6-beat
       readback packet waits with no frame beat due for 6 cycles. It starts and is cut
       after 3 beats, or waits and lets the next header land inside it.
     - medium
     - Readback and status packets are 2 beats and start only with at least 3 free
       entries (both beats and the reserve), and until then stay whole in their holder.
     - bench ``overflow`` (a readback waiting while the FIFO is nearly full)
   * - S3
     - Mean 1,000 and sigma 5 with a 4-sigma clip, then the pedestal steps to 1,100.
       If clipped samples are left out, the mean never moves again. A pixel whose
       variance rounds to 0 sticks at its first different sample.
     - medium
     - An outlier is limited to the edge of the clip band and still updates mean and
       variance. The clip distance has a programmed minimum ``clip_min`` (reset value
       1 ADU).
     - bench ``dark`` (pedestal step of 100 ADU, a pixel with zero variance)

Findings of the closure and release passes
------------------------------------------

C1 to C4 come from reading what had landed as a block owner's hand-off, after both levels
had passed sign-off at the frozen RTL. E1 to E6 were found on the way to the release.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The specification's limits now bound the outline fixed at the RTL freeze, at most
       1,554,000 um² for the lane and 10,305,800 um² for the top. A later pass that grows
       either outline would go unnoticed, since no check read a bound on it.
     - low
     - The limits with both goals are the project's; both outlines equal their goals
       (2,220 x 700 um and 4,540 x 2,270 um).
     - the goals check of every whole sign-off run since (runs/17)
   * - C2
     - Flat timing read the flow's own extraction, one SPEF for both corners. The fast
       hold of 0.058 ns that it gave was smaller than the difference between two
       extractions, so it could not show the margin. On the sign-off command's parasitics
       the same path, at the lanes' SRAM write inputs and not across the spine, had
       0.042 ns.
     - medium
     - Flat timing and flat clock insertion read each level's sign-off netlist and the SPEF
       of each corner, and fail on a stale or missing run, a corner without its SPEF or a
       driver without wires. The repair after routing now keeps 0.1 ns of hold margin,
       as the repairs before it, so that the nominal extraction it measures on leaves room
       for sign-off's minimum capacitance.
     - ``make flat-timing``, ``make clock-insertion`` and their bad cases in
       ``make flat-checks-bad``; runs/16 (both extractions compared); the layouts with the
       new margin have flow figures only so far (hold at fast 0.101 ns in the lane)
   * - C3
     - Eleven mutants survived, each changing only behaviour inside the block: when an
       SRAM is enabled, a read and a write of a single-port SRAM in one cycle, a clock
       gate's enable, the lanes' unread outputs, a memory access inside a frame. The bench
       observed the block's ports only.
     - medium
     - White-box checks in the bench from the rules of the specification and the plan:
       the SRAM access schedule at every wrapper, each clock gate's enable against the
       cycles in which its stage holds data, every lane's boundary outputs against the
       reference model, a directed run with a memory access inside a frame, and the
       four-state reset check with ``test_mode`` high. They run as an extra bench, since
       the sign-off command's design check refuses a bench that reaches inside the design.
     - the extra bench of the released configurations and ``make whitebox-cases`` (15 bad
       RTL copies); mutants 30/30 at both levels with it, three survivors left as misses
       in the verification notes, section Surviving mutants
   * - C4
     - The 3% static drop is shared by the two levels, whose drops add, and each level's
       figure was given alone.
     - low
     - ``make ir-levels`` adds the lane's worst drop to the top's drop at that lane's
       supply pins, for VDD and VSS apart, from the sign-off reports of the same layouts.
     - ``make ir-levels`` and ``make ir-levels-eco`` with their bad case; runs/16
   * - E1
     - The GDS files carried their write dates, so two builds of the same layout differed
       in those bytes. A sign-off run then no longer matched the GDS of the next build, and
       the hand-off could not show by its hash that a GDS was the signed-off one.
     - medium
     - The GDS merge writes no dates. Two builds of the lane's DEF now give the same bytes.
     - the hand-off's source check in ``make handoff``
   * - E2
     - The constraints source a helper from the sign-off command's installation and take
       their mode from the environment, so a chip team's timer could not read them.
     - high
     - ``make handoff`` writes a plain SDC for each level and mode from the constraints in
       a timer session, with clock, uncertainty, derates, case analysis and port budgets.
     - ``make sdc-check``, which requires equal slack at every endpoint with both, and its
       bad cases in ``make sdc-check-bad``
   * - E3
     - The sign-off command times with its own copy of the cell Liberty, an older revision
       than the kit's that the flow and the hand-off read. The lane's worst setup at slow
       reads 0.749 ns in sign-off and 0.718 ns with the kit's Liberty on the same layout.
     - low
     - None in the design: both revisions pass, and the kit's, which the chip team will
       read, is the more pessimistic here. The integration notes say which figures come
       from which.
     - flat timing and ``make sdc-check`` (kit's Liberty) beside the sign-off runs
   * - E4
     - Four ``sg13g2_buf_1`` cells in each level drive nothing. Synthesis places them on
       the scan outputs, which the RTL ties low, and the scan stitch takes the outputs to
       the chains' last flops without removing them; in the lane a repair buffer feeds them.
     - low
     - None in release 1.0, whose signed-off layouts they stay in. In release 1.1 the scan
       stitch removes each net that it leaves without a load, with the cells that then
       drive nothing, back through their inputs: four ``sg13g2_buf_1`` and one repair
       buffer in each level.
     - the scan stitch's log in the layouts of release 1.1 (runs/21); the scan shift
       simulation and sign-off's equivalence and LVS on them
   * - E5
     - A gain code 2 pixel at lane slot 482 or 483 loses its spare flag: the top takes
       the first bit of the error readout from ``err_out`` one cycle before the shift is
       presented, and the lane shifts that position out and clears it at the end of the
       cycle after, so a flag set in between reaches no trailer. The interface
       specification, section Error flags, has every flag reach its frame's trailer or
       the next. Only the spare flag is hit, which the gain code 2 ECO set to work: before
       the ECO nothing set it, and flags 0 to 2 set in that window move on to later shifts.
     - medium
     - Fixed before release 1.0: ``top_err_ctrl`` takes each bit of the readout from
       ``err_out`` in the cycle after the shift is presented, as the interface
       specification, section Lane port timing, puts it there. Both states share the
       change, with a new frozen list (plan, section RTL freeze); the top's layout is
       built again, the lane's and the ECO lane's are not.
     - bench run ``spare_tail``: 2 mismatches on the RTL before the fix, none after; now
       one of the bench's runs in ``make test`` and in the white-box sign-off bench of
       both ECO configurations. The release run (runs/20) built and signed off the fixed top.
   * - E6
     - ``make signoff`` ran the top's final layout stage a second time when it built the
       ECO views after ``make final``, so the top's GDS and timing views were older than
       its routed database, and ``make handoff`` refused them (release run of commit
       ``3d8c930``, runs/19). The stage's stamp had not changed, and make gave no changed
       input (``make --debug=why``: ``due to: unknown reasons``). It showed only in the
       invocation that first built the ECO targets, with every target secondary
       (``.SECONDARY``), under which make treats files reached through pattern rules as
       intermediate and judges them by their own, here forced, prerequisites. With no
       file intermediate it did not show.
     - medium
     - No file is intermediate (``.NOTINTERMEDIATE``, GNU make 4.4, in place of
       ``.SECONDARY``); the Makefile stops on an older make. In a copy of the release
       build, ``make --debug=why`` of the ECO targets reported ``update target
       'build/pce_top/12_final.odb' due to: unknown reasons`` before and remade nothing
       of the top after.
     - the release run of the fixed commit (runs/20), whose hand-off and SDC check ran
       inside ``make signoff``

Review of the release 1.1 outline
---------------------------------

Release 1.1 builds the released design in a smaller outline (plan, section
Floorplan). O1 to O3 come from a reading of the outline's derivation before the plan's
section was written. O4 to O10 come from a review of that section, before the first
layout, by a reviewer who had only the requirements and the plan, and who worked
area, pin and track counts, the runs across the spine, the grid and the clock
through it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A 2 x 2 FIFO stack does not fit a smaller outline. At a spine of 580 um the lane
       is 2,076.6 x 748.3 um and the die 4,253.3 x 2,126.6 um, and the stack east of the
       packer ends 9.6 um past the die edge before the output stage; between the pin
       stretches every spine wire would cross it.
     - medium
     - The FIFO SRAMs stand in one row of four.
     - the outline derivation in the plan; the top's global route without overflow
   * - O2
     - The row of four, about 2,893 um long, can't stand clear of the lanes' pin
       stretches, so the packer's results and the FIFO data meet across it, and the
       read data run up to 3 mm, while only about 1.0 ns is left after the SRAM's read.
     - medium
     - The plan states the row's place, the ways across it (ends, slot and gaps), each
       band's contents and the output stage's area. Each SRAM has its own 32-bit read
       and write register slices at its pins, placed there by the floorplan script.
     - routed timing of the FIFO read and write paths and of the lane-to-packer runs
       (runs/22: read 0.968 ns, lane results 6.477 ns of setup slack at slow in the
       flow); the top's global route and congestion reports
   * - O3
     - The narrowest lane of an earlier example (1,974 um) is narrower than its
       far-edge macro row, 1,996.37 um with the released spacing.
     - low
     - The lane is 1,996.80 um wide; its floorplan script stops when the row leaves
       less than two halos between ``u_const_b`` and ``u_mean``.
     - the lane's floorplan and its whole sign-off run
   * - O4
     - The centre slot of 300.43 um holds 123,300 um² of rows, and the packer
       (36,200 um²), the loader (42,500 um²), the 512 last-beat marks with their
       read multiplexer (about 41,800 um²) and the pointers (about 2,000 um²) would
       fill 99% of it, where every lane result and write bit crosses.
     - high
     - The slot is about 600 um wide (605.23 um as built, 246,000 um² of rows). The
       west end keeps 266 um and the output stage 290.51 um (127,900 um², against
       109,500 um² in release 1.0).
     - the top's placement and global route without overflow (runs/22)
   * - O5
     - One clock gate drives the read register's four slices 3.1 mm apart, and one the
       write register's, so a slice can't share its SRAM's clock branch; at the
       skew limit the read path keeps about 0.03 ns.
     - medium
     - None in the netlist: cloning the gates is a netlist change that the RTL does not
       hold. The slices hang below their gates, and the tree's skew on these paths is
       read rather than assumed.
     - setup at slow and hold at fast of the FIFO read and write paths at every stage
       and at sign-off: 0.968 ns of read setup slack in the flow (runs/22), 0.948 ns
       flat on the sign-off outputs (runs/23)
   * - O6
     - Release 1.0's worst flat setup path, from ``out_ready`` to the skid count
       (0.585 ns), had no place in the spine; in the slot it would gain 1.9 mm.
     - medium
     - The run is in the plan's table. The placer put the skid count in the south band
       under ``u_fifo3``, 0.9 mm from the pin, not within the planned 0.5 mm; the path
       kept 1.0 ns of setup slack in the flow, where release 1.0's flow had less.
     - setup at the ``out_ready`` input in the flow (runs/22, 1.004 ns), sign-off and
       flat (runs/23: every port path keeps at least 0.967 ns at slow)
   * - O7
     - The south band's worst cut is at the slot's west edge with about 326 signals
       (bypass data included), not 210 at x = 1,190 um; the north band's has about 186.
     - low
     - The counts are corrected. Global routing of the first layouts overflowed in the
       pairs' gaps and at the slot's corners, so the gaps became 85 um and free of
       cells, the south band 137 um wide, the SRAM edges stand on routing cells' edges,
       and the top reserves less of Metal2 and Metal3 than the lane.
     - the top's congestion reports at global route, runs/22
   * - O8
     - The four lane clock pins are not equidistant from the clock port (1.89 and
       2.65 mm along the wires).
     - low
     - The statement is corrected: the pins are symmetric about the centre line.
     - flat clock insertion and skew
   * - O9
     - ``rst_n`` reaches the lanes from the synchronizer without a register over up to
       3.0 mm, and the lane port budget still counted a spine run of 2 mm.
     - low
     - The plan names the run and its checks, and the lane port budget counts 3 mm.
     - recovery and removal slack in sign-off, both levels
   * - O10
     - The plan gave 521 um as the spine under which the 2 x 2 stack does not fit; with
       the lanes' halos it needs 609.54 um.
     - low
     - Corrected in the plan.
     - the plan, section Floorplan

Review of the release 1.2 spare cells
-------------------------------------

Release 1.2 adds spare cells at both levels (plan, section Spare cells). K1 to K7 come
from a review of that section before the first layout, by a reviewer who had only the
requirements, the plan and the released project, and who worked the flow, the checks
and the budgets through it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The groups come after global placement and before the scan stitch, which takes
       every scan flop and never touches its scan enable. A spare with its scan enable
       tied low loads its tied data input in shift and cuts its chain. Skipped by the
       stitch instead, the spares leave the floorplan check's chain count short and the
       scan shift script's total below the netlists' flops.
     - high
     - Spare flops have ``SCE`` on ``scan_en``, data tied low and reset tied high, and
       the stitch takes them like every other flop. Chains grow to 623 flops in the lane
       and 813 in the top.
     - the floorplan check in CI and on the final layouts (every scan flop in a chain),
       and the scan shift simulation on the release 1.2 layouts (runs/26)
   * - K2
     - ``top_err_ctrl`` drives flag 3 as a constant 0, folded out of trailer bit 99, so
       the lane result check needs a new sticky flop, its set and clear and a way into
       bit 99 besides eight XOR2 and a seven-gate OR tree: about 20 gates and 4 flops,
       more than a group of 14 gates, 2 XOR2 and 2 flops.
     - high
     - A group holds 3 XOR2, a NAND4, a NOR4 and 3 flops among 18 cells, and the top
       has groups at each lane's pin stretch and two in the packer's slot, so the
       change draws on neighbouring groups.
     - the metal-only trial on the routed top, which drew on two groups and a spare flop
       (runs/25); the change itself is the next release's
   * - K3
     - 5 x 3 groups over the west block leave the tracking logic between ``u_mean`` and
       ``u_var`` (about 22% of the lane's cell area) about 790 um from the nearest group.
     - high
     - Three more groups along the tracking block, 18 a lane.
     - the floorplan check's reach figure, with its bad case: 177.8 um against 200 um in
       the lane (runs/24)
   * - K4
     - About 2,000 cells that drive nothing could be read as logic added for another end.
     - medium
     - The plan states that spares serve the function's later changes, and every count
       gives them apart and never toward the planned size.
     - the README's cells row and the integration notes' spare table
   * - K5
     - About 32 tied inputs a group on two tie cells put 16 loads on one, against the
       slow Liberty's ``default_max_fanout`` of 8, which the sign-off electrical check
       applies.
     - medium
     - Five tie-low cells and one tie-high cell a group, none over 8 loads.
     - the floorplan check's tie item, with its bad case; the electrical check of the
       whole runs (runs/26)
   * - K6
     - The typical Liberty gives about 0.011 pJ a clock edge a flop, about 2.5 uW at
       115 MHz, so some 260 spare flops take about 0.7 mW before wire and tree, not a
       few microwatts.
     - low
     - The plan states about 0.7 mW, and the release table gives the power before and
       after.
     - the power check of the whole runs (runs/26)
   * - K7
     - The alignment, the pin registers and the reset synchronizer (x = 4.8 to 271 um)
       were more than 1 mm from the nearest planned group.
     - low
     - A group at the west end.
     - the floorplan check's reach figure at the top: 293.2 um against 400 um (runs/24)

Review of the release 1.3 metal-only change
-------------------------------------------

Release 1.3 makes the lane result check in metal from the top's spare cells (plan,
section ECO 2: lane result check). M1 to M3 come from a review of that section by a
reviewer who had only the requirements and the plan, with the released sources for
facts, and who worked cases through the check, its states and its checks.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Frames 520 cycles apart, as in the ``workload`` run. Slot p of a frame is at the
       pins at frame age 32 + p, so slots 488 to 511 arrive while ``frame_age`` already
       counts the next frame from 0 to 23. A result window decoded from ``frame_seen``
       and ``frame_age`` is low there while all four ``res_valid`` are high, so flag 3
       is set in every trailer. A window taken from the packer's frame state ends on a
       drop or an early close, so the ``overflow`` run would flag frames whose lanes
       delivered. A window register built from spares needs about 9 flops, and a spare
       flop left on its tie-high reset starts set.
     - high
     - Each lane's ``res_sof`` is compared with ``header_due`` and the ``res_valid`` of
       lanes 1 to 3 with lane 0's. The interface specification states that a result
       missing in all four lanes at once is not seen. The flag's spare flop takes the
       synchronized reset. The change is 16 gates and 1 flop.
     - every existing bench run passing with flag 3 expected 0, the ``workload`` and
       ``overflow`` runs above all, on the RTL (runs/27) and on the netlist of
       ``pce_top_eco2`` (runs/29); the new bench run ``lane_result``
   * - M2
     - ``pce_top_eco`` read the common design file, whose sources are ``rtl/``. Once
       ``rtl/`` holds the flag register and the new term of trailer bit 99, its ``rtl``
       check compares the top netlist of release 1.2 with that RTL. The lanes are
       macros there, so ``res_valid`` is free, a counterexample exists, and ``make
       signoff`` fails at ``pce_top_eco``.
     - medium
     - Every configuration of an earlier state reads a design file on the copy of its
       own sources, as ``pce_top`` does for the state before ECO 1.
     - the whole runs of ``pce_top_eco`` and ``pce_lane_eco`` in the release run
       (runs/29), reading ``designs/pce_top_eco.json`` and ``designs/pce_lane_eco.json``
       on the copy ``build/pre_eco2``
   * - M3
     - The four-state bench held ``pix_valid`` low for 400 cycles after reset and
       checked only ``out_valid`` and ``out_last``. Flag 3 leaves the block only as bit
       99 of a trailer, and no trailer is formed without a frame, so a flag register
       without reset still passed the check.
     - low
     - The four-state check sends one frame after reset and requires trailer bit 99 to
       be known.
     - the four-state check, with its bad case in ``tests/cases/four_state``
       (``result_flag`` without a reset value), which must fail

Review of the release 1.4 spare cells
-------------------------------------

Release 1.4 places the spare groups from the registers and gates their flops' clock
(plan, section Release 1.4 spare cells placed by the data flow). G1 to G4 come from a
review of that section before the first layout, by a reviewer who had only the
requirements and the plan, with the released sources and the kit's Liberty for facts.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The stitch stage treats only blockages, macro halos, fixed cells and keep-outs as
       obstacles. A lane group anchored at the constant read registers beside
       ``u_const_a`` would take four rows among 20 to 30 placed cells, and legalization
       would push those registers off the SRAM's pins, on the lane's worst path. The
       top lost 0.23 ns that way in release 1.2.
     - medium
     - The groups are fixed before the final global placement, which places every cell
       around them, and then take rows that no placed cell overlaps. Two rows stay clear
       along every SRAM pin edge, and 10 um round the cells of the 200 worst endpoints.
     - the floorplan check's ``spare displaced`` item (the stage's count of placed cells
       over a group must be 0), with its bad case ``lane_bad`` in
       ``tests/cases/check_floorplan``, which must fail; the lane's setup target at
       sign-off
   * - G2
     - The loader stands in the south band beside the west lanes' pins (x about 1,342
       to 1,742 um) and is a register cluster, so a cluster anchor would put a group at
       about x = 1,667 um, where a group overflowed global routing in runs/24, inside the
       top's worst path.
     - medium
     - The slot's corner keep-outs stay, that stretch of the south band is a keep-out
       for groups, and no group stands among the worst paths' cells. The global route
       report is read there for each layout.
     - the floorplan check's ``spare keep-outs`` item with its bad case, the top's global
       route without overflow, and the top's setup target
   * - G3
     - Four lanes at 15.95 mW leave the top 12.2 mW, 0.04 mW over release 1.1's 12.16
       mW for 17 groups whose gates' clock pins alone take about 2.5 uW each, and 89
       groups at 8 uW give 76.03 mW, over the block's 76.0 mW.
     - low
     - One figure a group (8 uW), the lane at 15.94 mW, the top alone at 12.31 mW with 10
       uW for the group that ECO 2 opens, the block at 76.1 mW; setup wording and spare
       counts (450 / 425) corrected.
     - the power figures of the release run and the run record's breakdown by level and
       group
   * - G4
     - After ECO 2, with ``rst_n`` low for its minimum of two cycles and the clock
       running, a spare gate whose enable is on the tie-high net passes both edges to its
       three flops, against the rule that no clock gate passes the clock in reset. The
       tie nets are ``dont_touch``, so the metal-only stage may refuse the connection.
     - low
     - A change that takes a spare flop drives its group's gate enable from the
       synchronized reset net, which it already routes to the flop's reset.
     - the floorplan check's ``spare use`` item, which requires every opened group's
       gate enable on the taken flop's reset net, tested on a bad change file that
       leaves it elsewhere; the netlist run of ``lane_result`` across a reset
