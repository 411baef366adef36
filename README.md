# Ajloun-PCE

Ajloun-PCE is the four-lane pixel calibration engine of an X-ray detector back-end
ASIC in IHP SG13G2 at 115 MHz. Each lane turns 16-bit pixel words into calibrated
results: offset and gain per gain stage from SRAM, the common-mode median of each
16-pixel group, an FP16 energy and a photon count, and pedestal tracking on dark
frames. The top aligns the four input lanes, takes configuration packets on lane 0
and sends the results as 128-bit frames with a CRC-32 through an SRAM FIFO on a
valid/ready stream. A lane is a hardened partition, `pce_lane`, placed four times in
the top, `pce_top`, with 20 SRAMs in all.

![Placed and routed top, 4,540 x 2,270 um: four lanes, the spine and the FIFO SRAMs](doc/images/pce_top.png)

The released design is the one after the gain code 2 ECO: `rtl/`, the bench in `tb/` and
the interface specification hold it. The design before the ECO stays buildable and
signed off from the same checkout: make takes the ECO's patches back into
`build/pre_eco/src` and builds the levels `pce_lane` and `pce_top` from it; the ECO lane
is made from the routed lane by a script, and the top after the ECO is the same top
layout with the ECO lane's views and GDS (`eco/README.rst`).

## Release 1.0: not complete

The release candidate is commit `3d8c930`. From a clean clone of that commit, with an
empty `build/`, `make signoff` built both levels before the ECO, the ECO lane and the top
after the ECO, and ran the sign-off command's whole runs with `--release`, one at a time
(runs/19):

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pce_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

Beside them, in runs of their own without `--release`: the kit's extra DRC rules, which a
release of over 10,000 cells leaves out, passed on `pce_lane`, `pce_lane_eco`, `pce_top`
and `pce_top_eco`; the white-box benches with their mutants, which a release does not
count, passed on both released configurations. Flat timing, flat clock insertion, the IR
drop of both levels, the floorplan check, the scan shift simulation and the four-state
reset check passed in both states. The hand-off step failed, and with it the SDC check, so
`make signoff` ended with status 2 after 158 minutes: the make step that builds the ECO
views runs the top's final layout stage a second time, which leaves the top's views older
than its database, and `make handoff` refuses such views. Run by hand afterwards in the same clone, `make
top-views eco-top` rewrote the views (the GDS with the hash that the top's run recorded),
`make handoff` wrote its 44 files and manifest, and `make sdc-check` passed all 16
sessions. The release is complete only when the second run is fixed and `make signoff`
passes end to end. Commits after `3d8c930` change
only documents, run records and one test list: `make test` of the release
commit failed its step `eco_bench_bad`, whose list of runs that fail on the RTL before the
ECO lacked the new run `spare_tail` (commit `899036e`).

The figures below are of that run unless a row says otherwise. Sign-off and flat figures
use the sign-off command's extraction; power is at the typical corner on the bench
workload.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func`, setup | 8.695 ns | slack lane +0.749, top +0.916 ns (sign-off, both states); flat +0.718 ns | runs/19 |
| Hold, fast | 0 ns | lane +0.103, top +0.114 ns (sign-off, both states); flat +0.056 ns (at an input port), +0.086 ns inside the lanes | runs/19 |
| Clock, `shift` | 40 ns | setup slack +18.65 ns lane, +17.08 ns top | runs/19 |
| Insertion delay, block | 5.1 ns | 2.558 ns (slow, flat) | runs/19 |
| Insertion delay, lane | 2.7 ns | 1.286 to 1.317 ns (slow, flat) | runs/19 |
| Skew, all sinks | 0.8 ns | 0.544 ns (slow, flat) | runs/19 |
| Outline goals | 1,554,000 / 10,305,800 um² | equal to both goals (goals check, all four runs) | runs/19 |
| Lane utilization | 52% | 52.8% | runs/19 |
| Channels | 50 um at most | 50 um | floorplan check, runs/19 |
| Latency | 40 cycles | 37 | bench `workload`, runs/19 |
| Frame period at full rate | 520 cycles | 520 | bench `workload`, runs/19 |
| Static IR drop, both levels | 3% | 0.0635% VDD, 0.0634% VSS in both states (lane worst plus top at the lane's pins) | runs/19 |
| Power | no limit set | 16.13 mW a lane, 76.11 mW the block; after the ECO 16.12 and 76.09 mW | runs/19 |
| Scan chains | under 1,000 flops | 609 a lane chain, 798 to 801 in the top | scan shift simulation, runs/19 |
| DRC, LVS | clean | 0 markers and LVS clean at both levels in both states; the kit's extra rules clean on all four in their own runs | runs/19 |
| Coverage | 90% lines and branches | 100% lines, 99.7% (top) and 99.3% (lane) branches | runs/19 |
| Mutants | 26 of 30, 14 of 20 control | bench alone: top 29/30, 17/20; lane 27/30, 16/20. With the white-box bench: top 30/30, 17/20; lane 30/30, 20/20 | runs/19 |
| Cells | 85,000 planned, 71,000 corrected | 13,853 a lane and 16,060 top placed, 71,472 in all; after the ECO 13,856 a lane, 71,484 (logic, registers, clock tree, repair and hold buffers, tie cells; no fill or decap) | runs/19, final DEFs |

## Closed and open

Closed: the interface specification, the plan and the review table (doc/), the RTL of
both levels, frozen with one ECO, the reference model and the self-checking bench,
constraints by mode, the flow from synthesis to GDS and views at both levels and for the
ECO lane and the top after it, the release sign-off runs of all four configurations from one
`make signoff` (its hand-off step open, below), the hand-off folder (`make handoff`: both levels, both states, GDS, LEF,
Liberty at three corners, sign-off netlist, SPEF for each corner, plain SDC for each
mode, manifest) with its SDC check, flat timing, flat clock insertion and the IR drop of
both levels on the sign-off command's outputs, the floorplan check, the scan shift
simulation and the four-state reset check, each seen to fail on its bad case in
tests/cases/, white-box checks in the bench (SRAM access schedule, clock gate enables,
every lane's boundary outputs, a memory access inside a frame, reset with `test_mode`
high), the rules they rest on in the specification and the plan, and the integration
notes. GDS files carry no write date, so a build of the same layout gives the same bytes.

Open:

- The release (runs/19): the hand-off and its SDC check did not pass in `make signoff`,
  because the top's final layout stage runs a second time when the ECO views are built
  (cause in the make rules not yet found). The four whole runs passed, and the hand-off
  and SDC check passed when run by hand after it.
- A gain code 2 pixel at lane slot 482 or 483 loses its spare flag (review table, E5):
  the top takes the first bit of the error readout one cycle before the shift is
  presented. The bench run `spare_tail` shows it and stays in as a listed miss
  (verification notes, section Known misses). Release 1.0 carries it; the fix needs a
  change of `top_err_ctrl` and a new frozen list.
- Three mutants survive the white-box checks and stay listed as misses (verification
  notes, section Surviving mutants). The white-box checks run as an extra bench, which a
  release run does not count (`make signoff` runs them in runs of their own), and were
  not run in gate-level simulation or for coverage, nor in the configurations before the
  ECO.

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
the chip's feed points. `make signoff` runs the top's final layout stage a second time when
it builds the ECO views; the second run wrote the same layout in the earlier try, but the
top's views are then older than its database (runs/19).

## Use

The test command, which CI runs, is `make test`. It needs the sign-off command
`signoff`, which is the project's sign-off, with Verilator, Yosys and OpenROAD, and
the tools named in [tools/README.rst](tools/README.rst). `make final` builds both
levels to GDS and views, `make eco-lane eco-views eco-top` the ECO lane and the top
after the ECO, `make handoff` the hand-off folder, and `make signoff` rebuilds everything
and runs the sign-off command on the four configurations with `--release`, the kit's
extra DRC rules and the white-box benches in runs of their own, and the project's own
checks; it takes about three hours at 7 cores for the whole runs and 3 for each run beside
them.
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
