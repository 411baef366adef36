# Ajloun-PCE

Ajloun-PCE is the four-lane pixel calibration engine of an X-ray detector back-end
ASIC in IHP SG13G2 at 115 MHz. Each lane turns 16-bit pixel words into calibrated
results: offset and gain per gain stage from SRAM, the common-mode median of each
16-pixel group, an FP16 energy and a photon count, and pedestal tracking on dark
frames. The top aligns the four input lanes, takes configuration packets on lane 0
and sends the results as 128-bit frames with a CRC-32 through an SRAM FIFO on a
valid/ready stream. A lane is a hardened partition, `pce_lane`, placed four times in
the top, `pce_top`, with 20 SRAMs in all.

![Placed and routed top, 4,093.6 x 2,046.8 um: four lanes turned toward the centre line, the spine with its row of four FIFO SRAMs](doc/images/pce_top.png)

The sources hold the design after two ECOs: the gain code 2 rule in the lanes (ECO 1)
and the lane result check in the top (ECO 2, top flag 3 in trailer bit 99), which is made
in metal alone from the top's spare cells. `rtl/`, the bench in `tb/` and the interface
specification hold it. The earlier states stay buildable and signed off from the same
checkout: make takes the ECOs' patches back into `build/pre_eco2/src` (release 1.2) and
`build/pre_eco/src` (before ECO 1), builds the levels `pce_lane` and `pce_top` from the
latter, makes the ECO lane from the routed lane by a script, and makes the top after
ECO 2 from the routed top by the change file `eco/lane_result.tcl` (`eco/README.rst`). The
picture shows the top's cells, which ECO 2 leaves in place.

The latest release is 1.2 (commit `17947b6`). Release 1.3, the design after ECO 2, is
not released yet: its candidate run passed every sign-off run but ended with status 2 on
a fault of the make file, which is fixed (below).

## Release 1.3 candidate

ECO 2 (plan, section ECO 2: lane result check; design review, M1 to M3) takes 16 spare
gates and one spare flop from the groups `lane0` to `lane3` and `slot_s` of the released
top, with no cell added, removed, moved or resized (runs/27). From a clean clone of
commit `af7085e`, with an empty `build/`, one `make signoff` built every state, the top
after ECO 2 included, and ran the five whole runs with `--release` (runs/28):

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pce_top_eco: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_top_eco2: 32 passed; not applicable: rebuilt, faults

`frozen` on `pce_top_eco2` kept the base layers, pins, pin order, outline and clock tree
(0 cells added, removed or moved, 54 nets rerouted). The runs beside them (the kit's extra
DRC rules on all five, the white-box benches with mutants on the three configurations
after an ECO), the own checks, the netlist run of `lane_result` and its bad case, the
hand-off (55 files) and the SDC check (20 sessions) passed. The layouts of `pce_lane`,
`pce_top` and the ECO lane equal release 1.2's byte for byte. Two own checks of the top
after ECO 2, flat timing and the IR drop of both levels, failed in that run because the
make file looked for the sign-off run in `/pce_top_eco2`; they passed when run by hand in
the same clone, and commit `6d1d14f` fixes the make file. make ended with status 2, so
release 1.3 needs one more `make signoff` from a clean clone, about 170 minutes.

The figures of the top after ECO 2 in that run: setup slack +0.329 ns and hold +0.123 ns
at sign-off (0.330 and 0.123 before), flat setup +0.146 ns and hold +0.061 ns, the new
paths from the lanes' `res_valid` to the flag 4.283 to 5.331 ns of setup slack flat at
slow, power 79.12 mW, wire 1.740 m (1.730 m before), IR of both levels 0.691 / 0.760 mV.
All other figures below stand for it unchanged.

## Release 1.2

Release 1.2 is commit `17947b6`, the latest release. It is release 1.1 with groups of spare cells at
both levels, so that a change after tape-out can be made in metal and vias alone (plan,
section Spare cells; design review, K1 to K7). Each group holds 18 usable cells (two
inverters, two NAND2, two NOR2, three XOR2, a NAND4, a NOR4, a MUX2, an AOI21, an OAI21, a
`sg13g2_buf_4` and three scan flops) and six tie cells. The lane has 18 groups and the top
17, named `spare_<group>_<index>`; the spare flops are in the scan chains and on the clock
tree. The spare cells serve later changes of the function and are counted apart from its
cells. The function, the RTL, the bench, the ECO, the outline and pins of 1.1 and every
target are unchanged. `make metal-only` applies a change file to a routed level's spare
cells and routes only the touched nets (integration notes, section Metal-only changes);
it was tried once on the top, outside the release (runs/25).

From a clean clone of that commit, with an empty `build/`, one `make signoff` built both
levels before the ECO, the ECO lane and the top after the ECO, ran the sign-off command's
whole runs with `--release`, one at a time, and then every own check, the hand-off and its
SDC check, and ended with status 0 after 104 minutes (runs/26):

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pce_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

Beside them, in runs of their own without `--release`: the kit's extra DRC rules passed on
all four configurations, and the white-box benches with their mutants passed on both
released configurations. Flat timing, flat clock insertion, the IR drop of both levels,
the floorplan check (spare cells included), the scan shift simulation and the four-state
reset check passed in both states. `make handoff` wrote its 44 files with their manifest,
and `make sdc-check` passed all 16 sessions. Commits after `17947b6` change only
documents and run records.

The figures below are of that run unless a row says otherwise. Sign-off and flat figures
use the sign-off command's extraction; power is at the typical corner on the bench
workload.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func`, setup | 8.695 ns | slack lane +0.745, top +0.330 ns (sign-off, both states); flat +0.147 ns, from the configuration loader to a lane port's clock gate | runs/26 |
| Hold, fast | 0 ns | lane +0.096, top +0.123 ns (sign-off, both states); flat +0.050 ns | runs/26 |
| Clock, `shift` | 40 ns | setup slack +18.71 ns lane, +16.82 ns top | runs/26 |
| Insertion delay, block | 5.1 ns | 2.451 ns (slow, flat) | runs/26 |
| Insertion delay, lane | 2.7 ns | 1.252 to 1.260 ns (slow, flat) | runs/26 |
| Skew, all sinks | 0.8 ns | 0.336 ns (slow, flat) | runs/26 |
| Outline goals | 1,554,000 / 10,305,800 um²; own goal 8,378,781 um² | lane 1,553,910 um², top 8,378,780 um² (goals check, all four runs) | runs/26 |
| Lane utilization | 52% (floorplan check 48 to 56%) | 53.4%, spare cells included | runs/26 |
| Channels | 50 um at most | 49.92 um | floorplan check, runs/26 |
| Latency | 40 cycles | 37 | bench `workload`, runs/26 |
| Frame period at full rate | 520 cycles | 520 | bench `workload`, runs/26 |
| Static IR drop, both levels | 3% | 0.0577% VDD, 0.0633% VSS in both states (lane worst plus top at the lane's pins) | runs/26 |
| Power | no limit set | 16.62 mW a lane, 79.13 mW the block; after the ECO 16.62 and 79.12 mW | runs/26 |
| Scan chains | under 1,000 flops | 621 to 623 a lane chain, 810 to 813 in the top (13,209 flops, 267 of them spares) | scan shift simulation, runs/26 |
| DRC, LVS | clean | 0 markers and LVS clean at both levels in both states; the kit's extra rules clean on all four in their own runs | runs/26 |
| Coverage | 90% lines and branches | 100% lines, 99.7% (top) and 99.3% (lane) branches | runs/26 |
| Mutants | 26 of 30, 14 of 20 control | bench alone: top 29/30, 17/20; lane 27/30, 16/20. With the white-box bench: top 30/30, 17/20; lane 30/30, 20/20 | runs/26 |
| Cells | 85,000 planned, 71,000 corrected | function: 13,819 a lane and 16,124 top placed, 71,400 in all; after the ECO 13,822 a lane, 71,412 (logic, registers, clock tree, repair and hold buffers, tie cells; no fill or decap). Spare cells apart: 432 a lane and 408 top, 2,136 in all | final DEFs (`make integration-figures`), runs/26 |

Against 1.1 the spare cells cost 0.7 points of the lane's utilization, 269 more clock tree
cells and 0.83 mW a lane, and 0.23 ns of the top's setup slack at sign-off (the loader's
worst path, which now reads 0.147 ns flat). The plan's table of 1.1 against 1.2 gives
every figure with its run.

## Release 1.1

Release 1.1 is commit `86176fd`, 4,093.6 x 2,046.8 um without spare cells. One `make
signoff` from a clean clone passed end to end in 109 minutes, with SIGNOFF PASS with
`--release` at all four configurations (runs/23). Its figures are in the plan's table of
1.1 against 1.2 and in runs/23.

## Release 1.0

Release 1.0 is commit `a4e68ce`, 4,540 x 2,270 um. One `make signoff` from a clean clone
passed end to end in 154 minutes, with SIGNOFF PASS with `--release` at all four
configurations (runs/20). Its figures are in the plan's table of 1.0 against 1.1 and in
runs/20.

Releases 1.0 and 1.1 stay buildable from their commits: clone the repository, check out
`a4e68ce` or `86176fd`, leave `build/` empty (or link it to an empty folder) and run
`make signoff`, or `make final` for the layouts alone. Each commit's README names the tools
that it needs.

## Closed and open

Closed: the interface specification, the plan and the review table (doc/), the RTL of
both levels, frozen with two ECOs and one fix, the reference model and the self-checking
bench, constraints by mode, the flow from synthesis to GDS and views at both levels and
for the ECO lane and the tops after each ECO, releases 1.0, 1.1 and 1.2 each from one
`make signoff` (the release sign-off runs, the runs beside them, the own checks, the
hand-off folder and its SDC check), ECO 2 (the lane result check, top flag 3) made in
metal from 17 spare cells of the released top with its review (M1 to M3), the bench's
flag 3 model and run `lane_result` on the RTL and the routed netlists, the floorplan
check's count of used and free spare cells against the change file, the release 1.1 outline with its review (O1 to O10),
the spare cells of release 1.2 at both levels with their review (K1 to K7) and the
floorplan check's spare items (count by kind and group, places against the stitch
stage's record, ties, keep-outs, reach), the metal-only stage, its trial on the top (runs/25)
and ECO 2 (runs/27), the
hand-off folder (`make handoff`: both levels, five states, GDS, LEF, Liberty at three
corners, sign-off netlist, SPEF for each corner, plain SDC for each mode, manifest), flat
timing, flat clock insertion and the IR drop of both levels on the sign-off command's
outputs, the floorplan check, the scan shift simulation and the four-state reset check,
each seen to fail on its bad case in tests/cases/, white-box checks in the bench (SRAM
access schedule, clock gate enables, every lane's boundary outputs, a memory access
inside a frame, reset with `test_mode` high), the rules they rest on in the
specification and the plan, the lost spare flag (review E5, bench run `spare_tail`), the
unloaded scan output buffers (review E4, removed by the scan stitch in 1.1), and the
integration notes. GDS files carry no write date, so a build of the same layout gives
the same bytes.

Open:

- Release 1.3: one `make signoff` from a clean clone of a commit with the make file's fix
  (`6d1d14f` or later) must end with status 0. The candidate run (runs/28) passed all
  five whole runs and every other step, and failed only the two own-check targets that
  the fix mends.
- Three mutants survive the white-box checks and stay listed as misses (verification
  notes, section Surviving mutants). The white-box checks run as an extra bench, which a
  release run does not count (`make signoff` runs them in runs of their own), and were
  not run in gate-level simulation or for coverage, nor in the configurations before the
  ECO.
- The run `lane_result` can't be part of the sign-off command's mutant check, whose
  flattened design has no lane ports to force, and that check's draw held no mutant of
  the result check. Four faults of it kept in `tests/cases/whitebox` stand in, and the
  bench fails each. The netlist run of `lane_result` is the project's own script, at zero
  delay. The run does not reach events near a trailer closed early, in a frame dropped
  whole or across a reset, nor forces on two lanes at once (verification notes, section
  Known misses).
- The FIFO's read and write slices share one clock gate each across the row of SRAMs,
  so a slice is not on its SRAM's clock branch (review O5); the read paths keep about
  1 ns of setup slack, read at every stage, rather than by construction.
- The output stage stands 0.5 to 0.9 mm from the east pins, not within the planned
  0.5 mm (review O6); `out_ready` keeps its slack.
- The top's worst setup path, from the configuration loader's read pointer in the south
  band round `u_fifo1` to lane 0's port clock gate, keeps 0.330 ns at sign-off and
  0.147 ns flat (0.562 and 0.377 ns in 1.1). The flow reads it 0.21 ns better than
  sign-off, so its repair did not take it up; a 0.8 ns repair margin overflowed global
  routing at the slot's corner (runs/24).
- The spare flops cost more clock power than planned: the lane's tree grew by 269 cells
  for 54 spare flops, since the west column of groups stands far from other registers,
  and a lane takes 0.83 mW more (the plan estimated 0.7 mW for the block).
- The metal-only stage has been run on the top only (a trial and ECO 2), never on a
  lane.

The top's DRC reads each lane as a black box; each lane's own run covers its inside.
A release of over 10,000 cells leaves out the kit's extra DRC rules, so `make signoff`
runs them in runs of their own beside the whole runs.

Known weaknesses: the top does not read the lanes' `err_flag`, which the chains make
redundant. Flag 3 does not see a result missing in all four lanes at once, since lane 0's
`res_valid` is its only reference. The sign-off command
times with its own copy of the cell Liberty, an older revision than the kit's, which the
flow and the hand-off read (release 1.0's lane: setup 0.749 ns there, 0.718 ns with the
kit's, runs/16). The IR figures feed each net over all its pin shapes as ideal sources,
not at the chip's feed points. The sign-off records of the tops after each ECO come from
runs of seven and eight checks, since a record can't be written in a release run; the
other three come from whole runs without `--release`.

## Use

The test command, which CI runs, is `make test`. It needs the sign-off command
`signoff`, which is the project's sign-off, with Verilator, Yosys and OpenROAD, and
the tools named in [tools/README.rst](tools/README.rst). `make final` builds both
levels to GDS and views, `make eco-lane eco-views eco-top` the ECO lane and the top
after ECO 1, `make eco2-top` the top after ECO 2, `make handoff` the hand-off folder, and `make signoff` rebuilds everything
and runs the sign-off command on the five configurations with `--release`, the kit's
extra DRC rules and the white-box benches in runs of their own, and the project's own
checks; it took 168 minutes in the release 1.3 candidate run (runs/28) at 7 cores for the
whole runs and 3 for each run beside them. `make metal-only METAL_CHANGE=FILE` makes a
metal-only change on a routed level (integration notes, section Metal-only changes). `make integration-figures` then writes the integration
notes' remaining figures from that build.
`make rtl-freeze` holds the released RTL and the RTL of the earlier states to their
frozen lists.
Only `SIGNOFF PASS` from that command counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, top-level bench, scan and four-state benches |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | layout scripts by stage and block |
| `tools/` | tool commands, synthesis script, equivalence script |
| `scripts/` | test command and the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `eco/` | both ECOs' patches and notes, ECO 2's change file, the frozen lists of the earlier states' RTL |
| `mk/` | make targets of the ECOs, the flat checks, the hand-off and the metal-only change |
| `doc/` | specification, plan, review table, verification and integration notes |
| `runs/` | run table and records |
