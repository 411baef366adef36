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

The block is signed off: `make signoff` from a clean checkout of commit `d7732fd`
rebuilt both levels to GDS and gave `SIGNOFF PASS` for the lane, `pce_lane`, and for the
top, `pce_top`, and the project's own checks passed (runs/13). The RTL is frozen at
commit `354313a` (the implementation plan, section RTL freeze). Layout figures come
from the build of commit `fae19b6`, whose layouts every later commit rebuilds unchanged
(the same DEFs and netlists); bench figures from commit `7e654e5`. Each row names its
source. Flow and flat figures rest on the flow's own extraction and are estimates;
sign-off figures are the sign-off command's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func`, setup | 8.695 ns | slack +0.749 ns lane, +0.821 ns top (sign-off); +0.746 ns flat | runs/11, runs/12, flat timing |
| Hold, slow / fast | 0 ns | lane +0.201 / +0.057 ns, top fast +0.109 ns (sign-off); flat +0.149 / +0.058 ns | runs/11, runs/12, flat timing |
| Clock, `shift` | 40 ns | setup slack +18.65 ns lane, +16.69 ns top (sign-off) | runs/11, runs/12 |
| Insertion delay, block | 5.1 ns | 2.457 ns (slow) | clock insertion script |
| Insertion delay, lane | 2.7 ns | about 1.2 ns (slow) | clock insertion script |
| Skew, all sinks | 0.8 ns | 0.349 ns (slow) | clock insertion script |
| Lane utilization | 52% | 52.8% | runs/11 |
| Top outline | 2:1 | 4,540 x 2,270 um | floorplan check |
| Channels | 50 um at most | 50 um | floorplan check |
| Latency | 40 cycles | 37 | bench `workload` |
| Frame period at full rate | 520 cycles | 520 | bench `workload` |
| Static IR drop | 1.5% a level | lane 0.046%, top 0.072% (each fed at its own pins) | runs/11, runs/12 |
| Power | no limit set | 16.1 mW a lane, 76.2 mW the block (bench workload, typical corner) | runs/11, runs/12 |
| Scan chains | under 1,000 flops | 609 a lane chain, 798 to 801 in the top | scan shift simulation |
| DRC, LVS | clean | both levels clean | runs/11, runs/12 |
| Sign-off | SIGNOFF PASS at every level | lane PASS (29 checks), top PASS (31 checks) | runs/13 |
| Coverage | 90% lines and branches | 100% lines, 99.7% (top) and 99.3% (lane) branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | top 29/30, 17/20; lane 27/30, 16/20 | sign-off mutants |
| Cells | 85,000 planned, 71,000 corrected | 13,830 a lane and 16,130 top placed, 71,450 | final DEFs |

## Closed and open

Closed: the interface specification, the plan and the review table (doc/), the RTL
of both levels, frozen, the reference model and the self-checking bench (12 runs
pass), constraints by mode, the flow from synthesis to GDS and both levels' hand-off
views (LEF, Liberty a corner a session, GDS, netlist, SPEF), a whole sign-off run of
each level, and the project's own checks in `make signoff`: flat timing, flat clock
insertion, the floorplan check, the scan shift simulation
and the four-state reset check, each seen to fail on its bad case in tests/cases/.
`make test` passes in about 10 minutes.

Open:

- The ECO (gain code 2). Its patches are in `eco/`, its layout script adds three cells
  to the frozen routed lane, and the ECO lane passed a whole sign-off run
  (`SIGNOFF PASS`, runs/15); flat timing of the top with the ECO lane passes with the
  same figures. The top has not been rebuilt with the ECO lane's views and GDS and
  signed off, and `make signoff`, which now runs the ECO last, has not run end to end
  with it. Its row stands in `signoff/pending`.

The top's DRC reads each lane as a black box and marks two Metal3 pieces under the
least area (`M3.d`) inside the north lanes, which it does not count, since the lane's
own run passed on the whole lane (runs/09, runs/12).

Known weaknesses: the top does not read the lanes' `res_valid`, `res_sof` and
`err_flag`, which the packer's fixed schedule makes redundant, so that logic in each
lane serves nothing at the block's ports (two of the lane's surviving mutants sit
there). The eleven surviving mutants of the last runs have no test, because none can
change the block's outputs within the interface specification; the verification notes,
section Surviving mutants, give the reason for each. The IR figures feed each level at its own pins, so the drops of the two
levels have not been added in one run. The GDS files carry write dates, so two builds
of the same commit give the same DEFs and netlists but GDS files that differ in those
bytes.

## Use

The test command, which CI runs, is `make test`. It needs the sign-off command
`signoff`, which is the project's sign-off, with Verilator, Yosys and OpenROAD, and
the tools named in [tools/README.rst](tools/README.rst). `make final` builds both
levels to GDS and views, `make signoff` rebuilds everything and runs the sign-off
command on the lane and then the top with the project's own checks. `make rtl-freeze`
holds the RTL to its frozen list. Only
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
| `doc/` | specification, plan, review table, verification and integration notes |
| `runs/` | run table and records |
