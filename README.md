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

The RTL in `rtl/` holds the design with both ECOs: the gain code 2 rule in the lanes
(ECO 1) and the lane result check in the top (ECO 2, top flag 3 in trailer bit 99). From
release 1.5 on, both levels are laid out from `rtl/` itself. The ECOs' patches, ECO 2's
change file, their configurations and make files stay in `eco/` and `mk/` as their record,
outside the build and CI, and run at commit `f3d8447` (release 1.4), where make still
built the earlier states from them (`eco/README.rst`). The picture shows the top's
cells with its spare groups outlined.

The latest release is 1.6 (commit `84a2d34`): release 1.5's RTL and bench, with the clock
trees of both levels built anew.

## Release 1.6

Release 1.6 is commit `84a2d34`. It keeps the RTL of release 1.5, with its three mends,
and lays out both levels again, so that no figure that release 1.4 states ends worse, as
some did in release 1.5 (runs/34). The causes and the layouts that were tried are in
runs/35:

- The tree builder's leaves aimed at a slew of 92.5 ps at slow, far sharper than the
  150 ps at typical that sign-off allows, and sized the leaves and the levels above them
  for it. Both trees now aim at 1.5 times that, about 140 ps at slow and 85 ps at typical,
  with smaller buffers: the lane's tree takes 2.16 mW instead of 2.49, and its mean clock
  latency is 1.14 ns instead of 1.25 ns.
- In the top, the trunk from the west port to the tree's first branch, which every sink's
  latency includes, takes the largest cells, and each design clock gate stands at the
  centre of its registers before the tree is built. The top's latency at sign-off is
  1.89 ns (release 1.4: 2.14, release 1.5: 2.33).
- The repair on the routed design aims at 0.75 ns of setup in the top, since the global
  route stage's hold repair on estimated clock wires put too much delay on `out_ready`.
- The lane's spare cover share is 0.70 again (reach 186.4 um), and the top's spare groups
  are held 40 um clear during the final global placement, so that no group has to leave its
  rows at the dense east end (reach 357.2 um).
- The bench's run `ready` ends with a stall of four cycles, which sends a frame's beats from
  the FIFO's read register straight to the output register, an arm that no run reached
  (verification notes). The sign-off bench reaches 377 of the top's 378 branches.

From a clean clone of that commit, with an empty `build/`, one `make signoff` built both
levels, ran the sign-off command's whole runs with `--release`, one at a time, and then
every own check, the hand-off and its SDC check, and ended with status 0 after
23 minutes (runs/36):

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 31 passed; not applicable: frozen, rebuilt, faults

Beside the whole runs, in runs of their own without `--release`: the kit's extra DRC
rules and the white-box benches with their mutants on both levels. Flat timing, flat
clock insertion, the IR drop of both levels, the floorplan check (0 cells displaced by the
groups), the memory control check, the scan shift simulation and the four-state check
all passed. `make handoff` wrote its 22 files with their manifest at `84a2d34`, and `make
sdc-check` passed all 8 sessions. Commits after `84a2d34` change only documents and run
records.

| Target of release 1.4 | 1.4 (runs/32) | Target | 1.5 (runs/34) | 1.6 (runs/36) |
|---|---|---|---|---|
| power, block, typical, workload | 76.53 mW | at most 76.1 mW | 76.56 mW, missed | 74.49 mW, met |
| power, lane | 16.02 mW | at most 15.94 mW | 15.99 mW, missed | 15.63 mW, met |
| power, top alone (block less four lanes) | 12.46 mW | at most 12.31 mW | 12.60 mW, missed | 11.95 mW, met |
| setup slack, lane, sign-off | 0.751 ns | at least 0.78 ns | 0.905 ns, met | 0.967 ns, met |
| setup slack, top, sign-off | 0.754 ns | at least 0.50 ns | 0.837 ns, met | 1.003 ns, met |
| setup slack, flat, slow | 0.630 ns | at least 0.30 ns | 0.703 ns, met | 0.808 ns, met |
| spare cells, lane / top | 450 / 425 | 450 / 425 | 450 / 425, met | 450 / 425, met |

Every target of release 1.4 is met, and `signoff/pending` is gone. Four figures that
release 1.4 states end worse (runs/36):

- the top's clock skew at sign-off, 0.234 ns against 0.177 ns (0.213 ns in release 1.5);
- the block's flat skew at fast, 0.129 ns against 0.118 ns (0.137 ns in release 1.5);
- the top's IR drop at sign-off, 0.096% against 0.091% (1.15 mV at a clock buffer at the
  west end);
- the flat setup slack at fast, 2.730 ns against 2.793 ns.

The two skews are the spread of the top's registers over the 4 mm spine, whose gated
branches span up to 800 um each, and no tree that we built came closer (runs/35). The
lane's utilization is 53.9% against 53.3%, with release 1.5's RTL, and the top's scan
chains hold 865 or 866 flops against 810 to 813.

The figures below are of that run. Sign-off and flat figures use the sign-off command's
extraction; power is at the typical corner on the bench workload.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func`, setup | 8.695 ns | slack lane +0.967, top +1.003 ns (sign-off); flat +0.808 ns | runs/36 |
| Hold, fast | 0 ns | lane +0.108, top +0.130 ns (sign-off); flat +0.093 ns | runs/36 |
| Clock, `shift` | 40 ns | flat setup slack +17.68 ns | runs/36 |
| Insertion delay, block | 5.1 ns | 2.138 ns (slow, flat) | runs/36 |
| Insertion delay, lane | 2.7 ns | 1.275 to 1.280 ns (slow, flat) | runs/36 |
| Skew, all sinks | 0.8 ns | 0.248 ns (slow, flat), 0.129 ns (fast) | runs/36 |
| Outline goals | 1,554,000 / 10,305,800 um²; own goal 8,378,781 um² | lane 1,553,910 um², top 8,378,780 um² (goals check) | runs/36 |
| Lane utilization | 52% (floorplan check 48 to 56%) | 53.9%, spare cells included | runs/36 |
| Latency | 40 cycles | 37 | bench `workload`, runs/36 |
| Frame period at full rate | 520 cycles | 520 | bench `workload`, runs/36 |
| Static IR drop, both levels | 3% | 0.0558% VDD, 0.0578% VSS (lane worst plus top at the lane's pins) | runs/36 |
| Power | no limit set | 15.63 mW a lane, 74.49 mW the block, 11.95 mW the top alone | runs/36 |
| Spare cells' own power | 8 uW a group (plan) | 0.076 mW a lane (18 groups), 0.092 mW in the top, both estimates by sink count | `make power-breakdown`, runs/36 |
| Scan chains | under 1,000 flops | 621 to 623 a lane chain, 865 or 866 in the top (13,423 flops) | scan shift simulation, runs/36 |
| DRC, LVS | clean | 0 markers and LVS clean at both levels | runs/36 |
| Spare cells | 450 a lane, 425 top | 450 and 425, reach 186.4 um (lane, limit 200) and 357.2 um (top, limit 400) | floorplan check, runs/36 |

## Release 1.5

Release 1.5 is commit `3147db0`. It mends three faults of release 1.4's RTL against the
interface specification, each with a bench run or check that fails on release 1.4's RTL
and passes now (`make release14-bad`, in CI; verification notes, section Release 1.4's
RTL):

- The output FIFO left `out_valid` low while a beat waited in it, after a stall that left
  the output exactly three beats behind, or when a frame's header met a drained backlog.
  The skid buffer now has five entries, and every beat takes the next entry in order, a
  memory beat as its read is issued and a packer beat as it arrives, so the FIFO presents
  a beat in every cycle in which it holds one. Runs `fifo_stall` and `fifo_drain`.
- The lane memories' enables were cleared by the asynchronous reset. They now have no
  reset, and the lanes take their reset through two more registers in `pce_reset_sync`,
  so every lane memory control changes only at clock edges and an access under way when
  the reset acts is made whole. `make memory-controls` reads the RTL and fails where an
  asynchronous reset reaches a lane memory's control registers or their sources.
- A valid word that a shrinking lane delay skipped set no `frame_length`. It now reaches
  the lane as a word outside a frame. Run `align_shrink`.

The latency of 37 cycles and the 520-cycle frame period stay. The skid buffer's extra
entry and the packer's bypass register (`bypass_low`) add 213 flops to the top. One `make
signoff` from a clean clone ended with status 0 after 27 minutes, with SIGNOFF PASS with
`--release` at both levels (runs/34). Its top alone took 12.60 mW and its block 76.56 mW,
over release 1.4, and its flat insertion (2.593 ns at slow), flat skew at fast, lane spare
reach and top branch coverage were worse than release 1.4's; release 1.6 lays out the
same RTL again for that reason. Its figures are in runs/34.

## Release 1.4

Release 1.4 is commit `f3d8447`. It is release 1.3 with the spare groups placed from the
data flow and their flops clocked only when used (plan, section Release 1.4 spare cells
placed by the data flow; design review, G1 to G4). A power breakdown of release 1.3
(runs/30) showed that its spare flops' clock pins and a clock tree that the builder had
made with skew on purpose took most of the 3.8 mW over release 1.1. Now each group has a
clock gate (`sg13g2_slgcp_1`) whose enable comes from the group's first flop on the
level's reset, so the spare flops take no clock in `func` and shift as before in `shift`.
The groups are anchored at clusters of the registers on the free-running clock in a
trial placement and placed before the final placement in rows that no placed cell
overlaps (0 displaced at both levels), clear of the SRAM pin edges, the worst paths' cells,
the slot's corners and the south band by the west lanes' pins. The lane's tree is built
balanced. ECO 2 was made again on the new top in metal alone, from 18 spare cells of five
groups, with the opened group's gate enable on the synchronized reset net. The RTL, the
bench, the function, both ECOs, the outline and pins, the groups' number and content and
every target of 1.3 stay, and the layouts of all five states are new.

From a clean clone of that commit, with an empty `build/`, one `make signoff` built all
five states, ran the sign-off command's whole runs with `--release`, one at a time, and
then every own check, the hand-off and its SDC check, and ended with status 0 after
162 minutes (runs/32):

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pce_top_eco: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_top_eco2: 32 passed; not applicable: rebuilt, faults

`frozen` on `pce_top_eco2` kept the base layers, pins, pin order, outline and clock tree
of the released top: 0 cells added, removed, resized or moved, 53 nets rerouted. Beside the
whole runs, in runs of their own without `--release`: the kit's extra DRC rules on all five
configurations and the white-box benches with their mutants on the three configurations
after an ECO. Flat timing, flat clock insertion, the IR drop of both levels, the
floorplan check (0 cells displaced by the groups at both levels; on the top after ECO 2,
18 spare cells used in 5 groups, 407 free, the opened gate on the taken flop's reset) with
its bad cases, the scan shift simulation, the four-state check and the netlist runs of
`lane_result`, `workload` and `reset` on the top after ECO 2 with the bad case all passed.
`make handoff` wrote its 55 files with their manifest at `f3d8447`, and `make sdc-check`
passed all 20 sessions.

| Target of release 1.4 | 1.1 (runs/23) | 1.3 (runs/29) | Target | 1.4 (runs/32) |
|---|---|---|---|---|
| power, block, typical, workload | 75.32 mW | 79.12 mW | at most 76.1 mW | 76.53 mW, missed |
| power, lane | 15.79 mW | 16.62 mW | at most 15.94 mW | 16.02 mW, missed |
| power, top alone (block less four lanes) | 12.16 mW | 12.64 mW | at most 12.31 mW | 12.46 mW, missed |
| setup slack, lane, sign-off | 0.834 ns | 0.745 ns | at least 0.78 ns | 0.751 ns, missed |
| setup slack, top, sign-off | 0.562 ns | 0.329 ns | at least 0.50 ns | 0.754 ns, met |
| setup slack, flat, slow | 0.377 ns | 0.146 ns | at least 0.30 ns | 0.630 ns, met |
| spare cells, lane / top | none | 432 / 408 | 450 / 425 | 450 / 425, met |

Four targets are missed after four different attempts each and stay in `signoff/pending`
with their best figures and causes (runs/31). The lane's free-running clock branch still
takes 0.26 mW more than in release 1.1, with small cells that balance it against the gated
branches, and the top's tree builder chose skew on purpose. The lane's worst path reads
`u_mean`, whose clock arrives 0.15 ns after its capture register's. The spare cells'
own share fell from 0.505 mW a lane to 0.094 mW, within the plan's 8 uW a group (an estimate by sink count).

Release 1.4's figures at its sign-off are in runs/32.

## Release 1.3

Release 1.3 is commit `fb0d694`: release 1.2 with ECO 2, the lane result check (top flag
3 in trailer bit 99), made in metal from 17 spare cells of the released top. One `make
signoff` from a clean clone passed end to end in 142 minutes, with SIGNOFF PASS with
`--release` at all five configurations (runs/29). Its figures are in runs/29 and in the
plan's table of release 1.4: lane 16.62 mW and 0.745 ns, block 79.12 mW, top 0.329 ns at
sign-off and 0.146 ns flat.

## Release 1.2

Release 1.2 is commit `17947b6`. It is release 1.1 with groups of spare cells at both
levels, so that a change after tape-out can be made in metal and vias alone (plan,
section Spare cells; design review, K1 to K7). Each group holds 18 usable cells (two
inverters, two NAND2, two NOR2, three XOR2, a NAND4, a NOR4, a MUX2, an AOI21, an OAI21, a
`sg13g2_buf_4` and three scan flops) and six tie cells. The lane has 18 groups and the top
17, named `spare_<group>_<index>`; the spare flops are in the scan chains and on the clock
tree. `make metal-only` applies a change file to a routed level's spare cells and routes
only the touched nets (integration notes, section Metal-only changes). One `make signoff`
from a clean clone passed end to end in 104 minutes, with SIGNOFF PASS with `--release` at
all four configurations of that release (runs/26). Its figures are in runs/26 and the
plan's table of 1.1 against 1.2; against 1.1 the spare cells cost 0.7 points of the
lane's utilization, 269 more clock tree cells and 0.83 mW a lane, and 0.23 ns of the
top's setup slack at sign-off.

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

Releases 1.0 to 1.5 stay buildable from their commits: clone the repository, check
out `a4e68ce`, `86176fd`, `17947b6`, `fb0d694`, `f3d8447` or `3147db0`, leave `build/` empty (or link it to an empty folder) and run
`make signoff`, or `make final` for the layouts alone. Each commit's README names the tools
that it needs.

## Closed and open

Closed: the interface specification, the plan and the review table (doc/), the RTL of
both levels with both ECOs and the three mends of release 1.5, the reference model and
the self-checking bench with the runs `fifo_stall`, `fifo_drain` and `align_shrink` and
the beat pace check, the memory control check (`make memory-controls`), and the bench and
that check on release 1.4's RTL (`make release14-bad`), constraints by mode, the flow
from synthesis to GDS and views at both levels, releases 1.0 to 1.6 each from one `make
signoff` (the release sign-off runs, the runs beside them, the own checks, the hand-off
folder and its SDC check), ECO 2 (the lane result check, top flag 3) and its review (M1
to M3), the release 1.1 outline with its review (O1 to O10), the spare cells of release
1.2 at both levels with their review (K1 to K7), their placement by the data flow and
clock gating of release 1.4 with its review (G1 to G4), the power breakdown by group
(`make power-breakdown`), the floorplan check's spare items (count by kind and group,
places against the placement stage's record, cells displaced by the groups, clock gates
and their enables, ties, keep-outs, reach), the metal-only stage, the hand-off folder
(`make handoff`: both levels, GDS, LEF, Liberty at three corners, sign-off netlist, SPEF
for each corner, plain SDC for each mode, manifest), flat timing, flat clock insertion
and the IR drop of both levels on the sign-off command's outputs, the floorplan check,
the scan shift simulation and the four-state reset check, each seen to fail on its bad
case in tests/cases/, white-box checks in the bench (SRAM access schedule, clock gate
enables, every lane's boundary outputs, a memory access inside a frame, reset with
`test_mode` high, the lanes' reset lag), the rules they rest on in the specification and
the plan, and the integration notes. GDS files carry no write date, so a build of the
same layout gives the same bytes.

Open:

- Four figures end worse than release 1.4 states them (section Release 1.6): the top's
  clock skew at sign-off, 0.234 ns (0.177), the block's flat skew at fast, 0.129 ns
  (0.118), the top's IR drop at sign-off, 0.096% (0.091), and the flat setup slack at
  fast, 2.730 ns (2.793). Every target of release 1.4 is met.
- The one branch that the top's sign-off bench does not reach is the else of
  `lane_regs.sv` line 243, in the lanes that it runs; we have not looked into whether a
  run can reach it. The lane's own bench reaches 99.3% of the lane's branches, as in
  release 1.4.
- Two mutants survive the white-box checks and stay listed as misses (verification
  notes, section Surviving mutants). The white-box checks run as an extra bench, which a
  release run does not count (`make signoff` runs them in runs of their own), and were
  not run in gate-level simulation or for coverage.
- The run `lane_result` can't be part of the sign-off command's mutant check, whose
  flattened design has no lane ports to force, and that check's draw held no mutant of
  the result check. Four faults of it kept in `tests/cases/whitebox` stand in, and the
  bench fails each. The run does not reach events near a trailer closed early, in a
  frame dropped whole or across a reset, nor forces on two lanes at once (verification
  notes, section Known misses). No bench run sets flag 3 shortly before a reset.
- The netlist runs (`scripts/netlist_bench.sh`) were written for ECO 2's metal-only
  change and run at `f3d8447`; the routed netlists of releases 1.5 and 1.6 were not run
  in them. The
  sign-off command's `gatesim` runs the bench on both levels' netlists.
- The FIFO's read and write slices share one clock gate each across the row of SRAMs,
  so a slice is not on its SRAM's clock branch (review O5); the read paths keep their
  setup slack, read at every stage, rather than by construction.
- The output stage stands 0.5 to 0.9 mm from the east pins, not within the planned
  0.5 mm (review O6); `out_ready` keeps its slack.
- The metal-only stage has been run on the top only (a trial and ECO 2, at release 1.3
  and 1.4), never on a lane or on the layouts of releases 1.5 and 1.6.
- The memory control check reads the RTL, not the netlist, and no simulation with the
  memory models' timing checks drops `rst_n` during a write.

The top's DRC reads each lane as a black box; each lane's own run covers its inside.
A release of over 10,000 cells leaves out the kit's extra DRC rules, so `make signoff`
runs them in runs of their own beside the whole runs.

Known weaknesses: the top does not read the lanes' `err_flag`, which the chains make
redundant. Flag 3 does not see a result missing in all four lanes at once, since lane 0's
`res_valid` is its only reference. The sign-off command
times with its own copy of the cell Liberty, an older revision than the kit's, which the
flow and the hand-off read (release 1.0's lane: setup 0.749 ns there, 0.718 ns with the
kit's, runs/16). The port budgets are given against the register whose clock arrival is nearest the mean,
which the sign-off command's SDC helper picks on each layout, so a port's slack can move
by some tens of picoseconds between states with no change to its path (the flat hold at
`pix_data[58]`, runs/29). The IR figures feed each net over all its pin shapes as ideal sources,
not at the chip's feed points. The top's sign-off record comes from a whole run without
`--release`, since a record can't be written in a release run. The top's global routing
closes with little room at the slot's corners, and small changes of placement move the
edge that overflows (runs/33): with the libraries' own slew aim, one top of runs/35 left
one edge over. The tree builder sizes the top's trunk anew in each layout, which
moved the lanes' clock pins by 0.2 ns between layouts until the trunk took the largest
cells (runs/35).

## Use

The test command, which CI runs, is `make test`. It needs the sign-off command
`signoff`, which is the project's sign-off, with Verilator, Yosys and OpenROAD, and
the tools named in [tools/README.rst](tools/README.rst). `make final` builds both
levels to GDS and views, `make handoff` the hand-off folder, and `make signoff` rebuilds
everything and runs the sign-off command on both levels with `--release`, the kit's
extra DRC rules and the white-box benches in runs of their own, and the project's own
checks; it took 23 minutes in the release 1.6 run (runs/36) at 7 cores for the whole runs
and 3 for each run beside them. `make bench` runs the bench with its
white-box checks, `make memory-controls` the memory control check and `make
release14-bad` both on release 1.4's RTL. `make metal-only METAL_CHANGE=FILE` makes a
metal-only change on a routed level (integration notes, section Metal-only changes).
`make integration-figures` then writes the integration notes' remaining figures from
that build. `make rtl-freeze` holds `rtl/` to its frozen list. Only `SIGNOFF PASS` from
that command counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, top-level bench, scan and four-state benches |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | layout scripts by stage and block |
| `tools/` | tool commands, synthesis script, equivalence script |
| `scripts/` | test command and the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `eco/` | both ECOs' patches, notes, change file and configurations, which run at `f3d8447` |
| `mk/` | make targets of the flat checks, the hand-off, the metal-only change and the release checks; the ECOs' targets, which run at `f3d8447` |
| `doc/` | specification, plan, review table, verification and integration notes |
| `runs/` | run table and records |
