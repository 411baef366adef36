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

The lane, `pce_lane`, passed a whole sign-off run (`SIGNOFF PASS`, runs/11). The
block as a whole is **not signed off**: the top has no whole run yet. Layout figures come from the build of commit
`fae19b6` (port buffers added), bench figures from commit `7e654e5`; each row names
its source. Flow and flat figures rest on the flow's own extraction and are
estimates; sign-off figures are the sign-off command's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func`, setup | 8.695 ns | slack +0.749 ns lane (sign-off), +0.821 ns top (sign-off), +0.746 ns flat | runs/08, runs/09, flat timing |
| Hold, slow / fast | 0 ns | lane +0.201 / +0.057 ns (sign-off); flat +0.149 / +0.058 ns | runs/08, flat timing |
| Clock, `shift` | 40 ns | setup slack above 16 ns at both levels | flow final stage |
| Insertion delay, block | 5.1 ns | 2.457 ns (slow) | clock insertion script |
| Insertion delay, lane | 2.7 ns | about 1.2 ns (slow) | clock insertion script |
| Skew, all sinks | 0.8 ns | 0.349 ns (slow) | clock insertion script |
| Lane utilization | 52% | 52.8% | floorplan check, final lane |
| Top outline | 2:1 | 4,540 x 2,270 um | floorplan check |
| Channels | 50 um at most | 50 um | floorplan check |
| Latency | 40 cycles | 37 | bench `workload` |
| Frame period at full rate | 520 cycles | 520 | bench `workload` |
| Static IR drop | 1.5% a level | lane 0.046%, top 0.07% (each fed at its own pins) | runs/08, runs/09 |
| Scan chains | under 1,000 flops | 609 a lane chain, 798 to 801 in the top | scan shift simulation |
| DRC, LVS | clean | lane clean; top LVS clean, DRC 2 M3.d faults so far | runs/11, runs/09 |
| Sign-off | SIGNOFF PASS at every level | lane PASS; top not run whole | runs/11 |
| Coverage | 90% lines and branches | 100% lines, 99.7% (top) and 99.3% (lane) branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | top 29/30, 17/20; lane 27/30, 16/20 | sign-off mutants |
| Cells | 85,000 planned, 71,000 corrected | 13,830 a lane and 16,130 top placed, 71,450 | final DEFs |

## Closed and open

Closed: the interface specification, the plan and the review table (doc/), the RTL
of both levels, the reference model and the self-checking bench (12 runs pass),
constraints by mode, the flow from synthesis to GDS and the lane's hand-off views, the
floorplan check, flat timing, flat clock insertion, the scan shift simulation and the
four-state reset check, each seen to fail on its bad case in tests/cases/. `make test`
passes in about 6 minutes.

Open, each with its row in `signoff/pending`:

- The top's DRC reports two Metal3 minimum-area faults at the north lanes'
  `in_data[0]` pins, where the lane's shapes meet the top's black-box view of the
  lane; the cause is not found yet.
- No whole sign-off run of the top yet, so its `levels` check is open. The lane's
  whole run passed (runs/11).
- The top's views (LEF, Liberty) are not built yet; the lane's are.
- The ECO and RTL freeze are not begun.

Known weaknesses: the top does not read the lanes' `res_valid`, `res_sof` and
`err_flag`, which the packer's fixed schedule makes redundant, so that logic in each
lane serves nothing at the block's ports (two of the lane's surviving mutants sit
there). The IR figures feed each level at its own pins, so the drops of the two
levels have not been added in one run.

## Use

The test command, which CI runs, is `make test`. It needs the sign-off command
`signoff`, which is the project's sign-off, with Verilator, Yosys and OpenROAD, and
the tools named in [tools/README.rst](tools/README.rst). `make final` builds both
levels to GDS and views, `make signoff` rebuilds everything and runs the sign-off
command on the lane and then the top with the project's own checks. Only
`SIGNOFF PASS` from that command counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, top-level bench, scan and four-state benches |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | layout scripts by stage and block |
| `tools/` | tool commands, synthesis script, equivalence script |
| `scripts/` | test command and the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table and records |
