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

The released design is the one after the gain code 2 ECO: `rtl/`, the bench in `tb/` and
the interface specification hold it. The design before the ECO stays buildable and
signed off from the same checkout: make takes the ECO's patches back into
`build/pre_eco/src` and builds the levels `pce_lane` and `pce_top` from it; the ECO lane
is made from the routed lane by a script, and the top after the ECO is the same top
layout with the ECO lane's views and GDS (`eco/README.rst`).

## Release 1.1

Release 1.1 is commit `86176fd`. It is the released design of 1.0, the one after the ECO,
in a smaller outline: a lane of 1,996.80 x 778.20 um and a top of 4,093.6 x 2,046.8 um
(8,378,780 um², 18.7% under 1.0's 10,305,800 um²). The lanes are mirrored so that their
pins face the spine near the centre line, and the FIFO SRAMs stand in one row of four
around a slot for the packer (plan, section Floorplan, with its table of 1.0 against
1.1; design review, O1 to O10). The function, the RTL, the ECO and every target are
those of 1.0, and the scan stitch no longer leaves unloaded buffers (review E4).

From a clean clone of that commit, with an empty `build/`, one `make signoff` built both
levels before the ECO, the ECO lane and the top after the ECO, ran the sign-off command's
whole runs with `--release`, one at a time, and then every own check, the hand-off and its
SDC check, and ended with status 0 after 109 minutes (runs/23):

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pce_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

Beside them, in runs of their own without `--release`: the kit's extra DRC rules passed on
all four configurations, and the white-box benches with their mutants passed on both
released configurations. Flat timing, flat clock insertion, the IR drop of both levels,
the floorplan check, the scan shift simulation and the four-state reset check passed in
both states. `make handoff` wrote its 44 files with their manifest, and `make sdc-check`
passed all 16 sessions. The top carries two outline goals: the specification's locked
one (10,305,800 um²) and the project's own of 8,378,781 um². Commits after `86176fd`
change only documents and run records.

The figures below are of that run unless a row says otherwise. Sign-off and flat figures
use the sign-off command's extraction; power is at the typical corner on the bench
workload.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func`, setup | 8.695 ns | slack lane +0.834, top +0.562 ns (sign-off, both states); flat +0.377 ns, from the configuration loader to a lane port's clock gate | runs/23 |
| Hold, fast | 0 ns | lane +0.098, top +0.120 ns (sign-off, both states); flat +0.068 ns | runs/23 |
| Clock, `shift` | 40 ns | setup slack +18.62 ns lane, +16.80 ns top | runs/23 |
| Insertion delay, block | 5.1 ns | 2.449 ns (slow, flat) | runs/23 |
| Insertion delay, lane | 2.7 ns | 1.248 to 1.260 ns (slow, flat) | runs/23 |
| Skew, all sinks | 0.8 ns | 0.369 ns (slow, flat) | runs/23 |
| Outline goals | 1,554,000 / 10,305,800 um²; own goal 8,378,781 um² | lane 1,553,910 um², top 8,378,780 um² (goals check, all four runs) | runs/23 |
| Lane utilization | 52% | 52.7% | runs/23 |
| Channels | 50 um at most | 49.92 um | floorplan check, runs/23 |
| Latency | 40 cycles | 37 | bench `workload`, runs/23 |
| Frame period at full rate | 520 cycles | 520 | bench `workload`, runs/23 |
| Static IR drop, both levels | 3% | 0.0573% VDD, 0.0600% VSS in both states (lane worst plus top at the lane's pins) | runs/23 |
| Power | no limit set | 15.79 mW a lane, 75.32 mW the block; after the ECO 15.79 and 75.30 mW | runs/23 |
| Scan chains | under 1,000 flops | 609 a lane chain, 798 to 800 in the top (12,942 flops) | scan shift simulation, runs/23 |
| DRC, LVS | clean | 0 markers and LVS clean at both levels in both states; the kit's extra rules clean on all four in their own runs | runs/23 |
| Coverage | 90% lines and branches | 100% lines, 99.7% (top) and 99.3% (lane) branches | runs/23 |
| Mutants | 26 of 30, 14 of 20 control | bench alone: top 29/30, 17/20; lane 27/30, 16/20. With the white-box bench: top 30/30, 17/20; lane 30/30, 20/20 | runs/23 |
| Cells | 85,000 planned, 71,000 corrected | 13,459 a lane and 15,698 top placed, 69,534 in all; after the ECO 13,462 a lane, 69,546 (logic, registers, clock tree, repair and hold buffers, tie cells; no fill or decap) | final DEFs (`make integration-figures`), runs/23 |

## Release 1.0

Release 1.0 is commit `a4e68ce`, 4,540 x 2,270 um, and stays buildable from that commit.
One `make signoff` from a clean clone passed end to end in 154 minutes, with SIGNOFF PASS
with `--release` at all four configurations (runs/20). Its figures are in the plan's table
of 1.0 against 1.1 and in runs/20.

## Closed and open

Closed: the interface specification, the plan and the review table (doc/), the RTL of
both levels, frozen with one ECO and one fix, the reference model and the self-checking
bench, constraints by mode, the flow from synthesis to GDS and views at both levels and
for the ECO lane and the top after it, releases 1.0 and 1.1 each from one `make signoff`
(the four release sign-off runs, the runs beside them, the own checks, the hand-off
folder and its SDC check), the release 1.1 outline with its review (O1 to O10), the
hand-off folder (`make handoff`: both levels, both states, GDS, LEF, Liberty at three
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

- Three mutants survive the white-box checks and stay listed as misses (verification
  notes, section Surviving mutants). The white-box checks run as an extra bench, which a
  release run does not count (`make signoff` runs them in runs of their own), and were
  not run in gate-level simulation or for coverage, nor in the configurations before the
  ECO.
- The FIFO's read and write slices share one clock gate each across the row of SRAMs,
  so a slice is not on its SRAM's clock branch (review O5); the read paths keep about
  1 ns of setup slack, read at every stage, rather than by construction.
- The output stage stands 0.5 to 0.9 mm from the east pins, not within the planned
  0.5 mm (review O6); `out_ready` keeps its slack.

The top's DRC reads each lane as a black box; each lane's own run covers its inside.
A release of over 10,000 cells leaves out the kit's extra DRC rules, so `make signoff`
runs them in runs of their own beside the whole runs.

Known weaknesses: the top does not read the lanes' `res_valid`, `res_sof` and
`err_flag`, which the packer's fixed schedule makes redundant. The sign-off command
times with its own copy of the cell Liberty, an older revision than the kit's, which the
flow and the hand-off read (release 1.0's lane: setup 0.749 ns there, 0.718 ns with the
kit's, runs/16). The IR figures feed each net over all its pin shapes as ideal sources,
not at the chip's feed points. The top's and the top after the ECO's sign-off records
come from runs of seven checks, since a record can't be written in a release run.

## Use

The test command, which CI runs, is `make test`. It needs the sign-off command
`signoff`, which is the project's sign-off, with Verilator, Yosys and OpenROAD, and
the tools named in [tools/README.rst](tools/README.rst). `make final` builds both
levels to GDS and views, `make eco-lane eco-views eco-top` the ECO lane and the top
after the ECO, `make handoff` the hand-off folder, and `make signoff` rebuilds everything
and runs the sign-off command on the four configurations with `--release`, the kit's
extra DRC rules and the white-box benches in runs of their own, and the project's own
checks; it took 109 minutes in the release 1.1 run (runs/23) at 7 cores for the whole
runs and 3 for each run beside them. `make integration-figures` then writes the integration
notes' remaining figures from that build.
`make rtl-freeze` holds the released RTL and the RTL before the ECO to their frozen lists.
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
| `eco/` | the ECO's patches and notes, the frozen list of the RTL before the ECO |
| `mk/` | make targets of the ECO, the flat checks and the hand-off |
| `doc/` | specification, plan, review table, verification and integration notes |
| `runs/` | run table and records |
