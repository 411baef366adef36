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

## Release 1.1 candidate

Release 1.1 builds the released design of 1.0 in a smaller outline: a lane of
1,996.80 x 778.20 um and a top of 4,093.6 x 2,046.8 um (8,378,780 um², 18.7% under
1.0), with the FIFO SRAMs in one row of four (plan, section Floorplan; design review,
O1 to O10). The function, the RTL, the ECO and every target stay as they were, and the
scan stitch no longer leaves unloaded buffers (review E4). In the working tree, before
the release run (runs/21 and runs/22): the lane's whole sign-off run passed and wrote its
record, the top's and the ECO lane's whole runs passed with `--release`, and flat timing,
flat clock insertion, the IR drop of both levels, the scan shift simulation and the
four-state reset check passed. The release run from a clean checkout has not run yet;
until it has, release 1.0 below is the signed-off design.

## Release 1.0

Release 1.0 is commit `a4e68ce`. From a clean clone of that commit, with an empty
`build/`, one `make signoff` built both levels before the ECO, the ECO lane and the top
after the ECO, ran the sign-off command's whole runs with `--release`, one at a time, and
then every own check, the hand-off and its SDC check, and ended with status 0 after
154 minutes (runs/20):

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pce_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

Beside them, in runs of their own without `--release`: the kit's extra DRC rules, which a
release of over 10,000 cells leaves out, passed on `pce_lane`, `pce_lane_eco`, `pce_top`
and `pce_top_eco`; the white-box benches with their mutants, which a release does not
count, passed on both released configurations. Flat timing, flat clock insertion, the IR
drop of both levels, the floorplan check, the scan shift simulation and the four-state
reset check passed in both states. `make handoff` wrote its 44 files with their
manifest, and `make sdc-check` passed all 16 sessions.

This release differs from the candidate of runs/19 (commit `3d8c930`) in two fixes, both
in the review table: the lost spare flag (E5), fixed in `top_err_ctrl`, so the top's
layout was built again, and the second run of the top's final layout stage inside
`make signoff` (E6), which had stopped the hand-off there. Commits after `a4e68ce`
change only documents, run records, the integration figures' scripts and their make
target.

The figures below are of that run unless a row says otherwise. Sign-off and flat figures
use the sign-off command's extraction; power is at the typical corner on the bench
workload.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func`, setup | 8.695 ns | slack lane +0.749, top +0.745 ns (sign-off, both states); flat +0.585 ns (+0.573 after the ECO), at the `out_ready` input | runs/20 |
| Hold, fast | 0 ns | lane +0.103, top +0.100 ns (sign-off, both states); flat +0.078 ns (+0.073 after the ECO) at an input port, +0.086 ns inside the lanes | runs/20 |
| Clock, `shift` | 40 ns | setup slack +18.65 ns lane, +17.16 ns top | runs/20 |
| Insertion delay, block | 5.1 ns | 2.334 ns (slow, flat) | runs/20 |
| Insertion delay, lane | 2.7 ns | 1.299 to 1.315 ns (slow, flat) | runs/20 |
| Skew, all sinks | 0.8 ns | 0.343 ns (slow, flat) | runs/20 |
| Outline goals | 1,554,000 / 10,305,800 um² | equal to both goals (goals check, all four runs) | runs/20 |
| Lane utilization | 52% | 52.8% | runs/20 |
| Channels | 50 um at most | 50 um | floorplan check, runs/20 |
| Latency | 40 cycles | 37 | bench `workload`, runs/20 |
| Frame period at full rate | 520 cycles | 520 | bench `workload`, runs/20 |
| Static IR drop, both levels | 3% | 0.0635% VDD, 0.0634% VSS in both states (lane worst plus top at the lane's pins) | runs/20 |
| Power | no limit set | 16.13 mW a lane, 76.11 mW the block; after the ECO 16.12 and 76.10 mW | runs/20 |
| Scan chains | under 1,000 flops | 609 a lane chain, 798 to 800 in the top (12,942 flops) | scan shift simulation, runs/20 |
| DRC, LVS | clean | 0 markers and LVS clean at both levels in both states; the kit's extra rules clean on all four in their own runs | runs/20 |
| Coverage | 90% lines and branches | 100% lines, 99.7% (top) and 99.3% (lane) branches | runs/20 |
| Mutants | 26 of 30, 14 of 20 control | bench alone: top 29/30, 17/20; lane 27/30, 16/20. With the white-box bench: top 30/30, 17/20; lane 30/30, 20/20 | runs/20 |
| Cells | 85,000 planned, 71,000 corrected | 13,853 a lane and 15,820 top placed, 71,232 in all; after the ECO 13,856 a lane, 71,244 (logic, registers, clock tree, repair and hold buffers, tie cells; no fill or decap) | runs/20, final DEFs (`make integration-figures`) |

## Closed and open

Closed: the interface specification, the plan and the review table (doc/), the RTL of
both levels, frozen with one ECO and one fix, the reference model and the self-checking
bench, constraints by mode, the flow from synthesis to GDS and views at both levels and
for the ECO lane and the top after it, release 1.0 from one `make signoff` (the four
release sign-off runs, the runs beside them, the own checks, the hand-off folder and its
SDC check), the hand-off folder (`make handoff`: both levels, both states, GDS, LEF,
Liberty at three corners, sign-off netlist, SPEF for each corner, plain SDC for each
mode, manifest), flat timing, flat clock insertion and the IR drop of both levels on the
sign-off command's outputs, the floorplan check, the scan shift simulation and the
four-state reset check, each seen to fail on its bad case in tests/cases/, white-box
checks in the bench (SRAM access schedule, clock gate enables, every lane's boundary
outputs, a memory access inside a frame, reset with `test_mode` high), the rules they
rest on in the specification and the plan, the lost spare flag (review E5, bench run
`spare_tail`), and the integration notes. GDS files carry no write date, so a build of
the same layout gives the same bytes.

Open:

- Three mutants survive the white-box checks and stay listed as misses (verification
  notes, section Surviving mutants). The white-box checks run as an extra bench, which a
  release run does not count (`make signoff` runs them in runs of their own), and were
  not run in gate-level simulation or for coverage, nor in the configurations before the
  ECO.
- The scan stitch leaves four unloaded buffers in each level (review E4).

The top's DRC reads each lane as a black box; each lane's own run covers its inside.
A release of over 10,000 cells leaves out the kit's extra DRC rules, so `make signoff`
runs them in runs of their own beside the whole runs.

Known weaknesses: the top does not read the lanes' `res_valid`, `res_sof` and
`err_flag`, which the packer's fixed schedule makes redundant. Four `sg13g2_buf_1` cells
in each level drive nothing: synthesis puts them on the scan outputs, which the RTL ties
low, and the scan stitch leaves them when it moves the outputs to the chains. The sign-off
command times with its own copy of the cell Liberty, an older revision than the kit's,
which the flow and the hand-off read (lane setup 0.749 ns there, 0.718 ns with the kit's,
runs/16). The IR figures feed each net over all its pin shapes as ideal sources, not at
the chip's feed points. The sign-off record of the top after the ECO keeps its power
figure from runs/17 (76.17 mW; the release run measured 76.10 mW), since the partial run that
renewed the top's record had no whole run of the ECO lane beside it.

## Use

The test command, which CI runs, is `make test`. It needs the sign-off command
`signoff`, which is the project's sign-off, with Verilator, Yosys and OpenROAD, and
the tools named in [tools/README.rst](tools/README.rst). `make final` builds both
levels to GDS and views, `make eco-lane eco-views eco-top` the ECO lane and the top
after the ECO, `make handoff` the hand-off folder, and `make signoff` rebuilds everything
and runs the sign-off command on the four configurations with `--release`, the kit's
extra DRC rules and the white-box benches in runs of their own, and the project's own
checks; it took 154 minutes in the release run (runs/20) at 7 cores for the whole runs
and 3 for each run beside them. `make integration-figures` then writes the integration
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
