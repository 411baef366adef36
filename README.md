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

Sign-off state. Before the ECO, `make signoff` from a clean checkout of commit `d7732fd`
gave `SIGNOFF PASS` for `pce_lane` and `pce_top` (runs/13). After the ECO, at commit
`23708a0`, the ECO lane passed its whole run, and the top after the ECO passed every
check but a frozen table of its configuration, since dropped (runs/17). Commit `fb0743d`
then raised the route repair's hold margin from 0.05 to 0.1 ns (runs/16 found 0.042 ns
of flat hold at fast), which changed both levels' layouts. On these layouts the lane passed a release run
(`--release`, `SIGNOFF PASS`, hold at fast 0.103 ns, runs/18); the ECO lane and both tops
have flow figures only. Flow figures are the flow's own extraction
and are estimates; sign-off and flat figures are the sign-off command's parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func`, setup | 8.695 ns | slack lane +0.749, top +0.821 ns (sign-off, both states); flat +0.718 ns | runs/13, runs/17, runs/16 |
| Hold, fast | 0 ns | lane +0.057, top +0.109 ns (sign-off); flat +0.042 ns | runs/13, runs/16 |
| Same, layouts of `fb0743d` | | lane setup 0.749, hold fast 0.103 ns (sign-off); top setup 0.697, hold fast 0.100 ns (flow, estimates) | runs/18, flow final reports |
| Clock, `shift` | 40 ns | setup slack +18.65 ns lane, +16.69 ns top (sign-off) | runs/11, runs/12 |
| Insertion delay, block | 5.1 ns | 2.542 ns (slow, flat on sign-off parasitics) | runs/16 |
| Insertion delay, lane | 2.7 ns | 1.318 ns (slow) | runs/16 |
| Skew, all sinks | 0.8 ns | 0.370 ns (slow) | runs/16 |
| Outline goals | 1,554,000 / 10,305,800 um² | equal to both goals | runs/17 (goals check) |
| Lane utilization | 52% | 52.8% | runs/11 |
| Channels | 50 um at most | 50 um | floorplan check |
| Latency | 40 cycles | 37 | bench `workload` |
| Frame period at full rate | 520 cycles | 520 | bench `workload` |
| Static IR drop, both levels | 3% | 0.0635% VDD, 0.0634% VSS (lane worst plus top at the lane's pins) | runs/16 |
| Power | no limit set | 16.1 mW a lane, 76.2 mW the block (bench workload, typical corner) | runs/13, runs/17 |
| Scan chains | under 1,000 flops | 609 a lane chain, 798 to 801 in the top | scan shift simulation |
| DRC, LVS | clean | clean at both levels and after the ECO | runs/13, runs/17 |
| Coverage | 90% lines and branches | 100% lines, 99.7% (top) and 99.3% (lane) branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | with the white-box bench: top 30/30, 17/20; lane 30/30, 20/20 (bench alone: 29/30 and 27/30) | sign-off mutants, commit `c0999f3` |
| Cells | 85,000 planned, 71,000 corrected | 13,830 a lane and 16,130 top placed, 71,450 (logic, registers, clock tree, repair and hold buffers, tie cells; no fill or decap) | final DEFs of runs/13 |

## Closed and open

Closed: the interface specification, the plan and the review table (doc/), the RTL of
both levels, frozen with one ECO, the reference model and the self-checking bench,
constraints by mode, the flow from synthesis to GDS and views at both levels and for the
ECO lane and the top after it, the hand-off folder (`make handoff`: both levels, both
states, GDS, LEF, Liberty at three corners, sign-off netlist, SPEF for each corner, plain
SDC for each mode, manifest) with its SDC check, flat timing, flat clock insertion and the
IR drop of both levels on the sign-off command's outputs, the floorplan check, the scan
shift simulation and the four-state reset check, each seen to fail on its bad case in
tests/cases/, white-box checks in the bench (SRAM access schedule, clock gate enables, every lane's
boundary outputs, a memory access inside a frame, reset with `test_mode` high; mutants
30/30 at both levels with them), and the integration notes. GDS files carry no write date, so a build of the
same layout gives the same bytes.

Open:

- The release. Of the layouts of commit `fb0743d` (route repair margin 0.1 ns) only the
  lane has a whole run (runs/18); `make signoff`, which builds everything and runs the four configurations
  (`pce_lane`, `pce_top`, `pce_lane_eco`, `pce_top_eco`) and the project's checks, has not
  run end to end with the ECO and the hand-off. Its row stands in `signoff/pending`.
- Three mutants survive the white-box checks and stay listed as misses (verification
  notes, section Surviving mutants). The white-box checks run as an extra bench, which a
  release run does not count, and were not run in gate-level simulation or for coverage,
  nor in the configurations before the ECO.

The top's DRC reads each lane as a black box and marks two Metal3 pieces under the
least area (`M3.d`) inside the north lanes, which it does not count, since the lane's
own run passed on the whole lane (runs/09, runs/12).

Known weaknesses: the top does not read the lanes' `res_valid`, `res_sof` and
`err_flag`, which the packer's fixed schedule makes redundant. Four `sg13g2_buf_1` cells
in each level drive nothing: synthesis puts them on the scan outputs, which the RTL ties
low, and the scan stitch leaves them when it moves the outputs to the chains. The sign-off
command times with its own copy of the cell Liberty, an older revision than the kit's,
which the flow and the hand-off read (lane setup 0.749 ns there, 0.718 ns with the kit's).
The IR figures feed each net over all its pin shapes as ideal sources, not at the chip's
feed points.

## Use

The test command, which CI runs, is `make test`. It needs the sign-off command
`signoff`, which is the project's sign-off, with Verilator, Yosys and OpenROAD, and
the tools named in [tools/README.rst](tools/README.rst). `make final` builds both
levels to GDS and views, `make eco-lane eco-views eco-top` the ECO lane and the top
after the ECO, `make handoff` the hand-off folder, and `make signoff` rebuilds everything
and runs the sign-off command on the four configurations with the project's own checks.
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
