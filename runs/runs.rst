Runs
====

One row per run that decided something. WNS and TNS are setup at the slow corner in
``func``, hold WNS is the worst hold over both corners. The flow's rows take them from
the flow's timing reports on its own extraction, the sign-off rows from the sign-off
report. Overflow counts the gcell edges that global routing left over capacity, and DRC
the router's violations (flow rows) or the DRC deck's (sign-off rows). Cell area is the
standard cells without macros or lanes, from the floorplan check or the sign-off report.
A dash means the run stopped before that figure exists, and "not kept" that the run
reached it but its report was overwritten. The record of each run is named in the first
column.

================================== ========== ===== ====================== ======== ======== ======== ======== ======== ======================
Run                                Date       Level Stage reached          WNS, ns  TNS, ns  Hold, ns Overflow DRC      Cells, um²
================================== ========== ===== ====================== ======== ======== ======== ======== ======== ======================
01, lane at 2,220 x 835 um         2026-12-23 lane  placement              not kept not kept not kept –        –        250,235
01, the same lane routed           2026-12-23 lane  GDS and views          met      0        met      0        0        about 260,600
02, spine at 550 um, reproduction  2026-12-24 top   outline (stopped)      –        –        –        –        –        –
02, top at 4,600 x 2,300 um        2026-12-23 top   placement              not kept not kept not kept –        –        294,976
03, lane routed hold               2026-12-23 lane  detailed route         not kept not kept missed   0        not kept not kept
04, top grid VSS                   2026-12-24 top   power grid (stopped)   –        –        –        –        –        –
04, grid reproduction              2026-12-24 top   power grid (stopped)   –        –        –        –        –        –
05, top FIFO at 750 um             2026-12-24 top   global route (stopped) –        –        –        7        –        –
05, run in between                 2026-12-24 top   global route (stopped) –        –        –        2        –        –
05, overflow reproduction          2026-12-24 top   global route (stopped) –        –        –        1        –        –
05, both levels at 700 um          2026-12-24 both  GDS and views          not kept not kept not kept 0        0        250,062 (lane, placed)
06, lane sign-off, no port buffers 2026-12-24 lane  sign-off, four groups  0.472    0        0.050    0        0        263,121
06, lane with port buffers         2026-12-24 lane  GDS and views          0.746    0.000    0.058    0        0        263,540
06, top with port buffers          2026-12-24 top   GDS                    0.802    0.000    0.083    0        0        328,415
08, lane sign-off                  2026-12-24 lane  sign-off, four groups  0.749    0        0.057    0        0        263,540
09, top sign-off                   2026-12-24 top   sign-off, four groups  0.821    0        0.109    0        2 so far 328,415
11, lane whole sign-off            2026-12-24 lane  SIGNOFF PASS           0.749    0        0.057    0        0        263,540
12, top whole sign-off             2026-12-24 top   sign-off, all checks   0.821    0        0.109    0        0        328,415
13, make signoff, clean checkout   2026-12-24 both  SIGNOFF PASS, both     0.749    0        0.057    0        0        591,955 (lane, top)
14, strict antenna deck, top GDS   2026-12-24 both  antenna deck only      –        –        –        –        0        –
15, ECO lane sign-off              2026-12-24 lane  SIGNOFF PASS (ECO)     0.749    0        0.057    0        0        263,570
16, flat on sign-off parasitics    2026-12-24 both  flat timing, IR sum    0.718    0        0.042    –        –        –
17, ECO lane whole sign-off        2026-12-24 lane  SIGNOFF PASS (ECO)     0.749    0        0.057    0        0        263,570
17, top after the ECO, whole       2026-12-24 top   FAIL on frozen only    0.821    0        0.108    0        0        328,415
19, release, pce_lane              2026-12-24 lane  SIGNOFF PASS (release) 0.749    0        0.103    0        0        263,779
19, release, pce_top               2026-12-24 top   SIGNOFF PASS (release) 0.916    0        0.114    0        0        325,003
19, release, pce_lane_eco          2026-12-24 lane  SIGNOFF PASS (release) 0.749    0        0.103    0        0        263,810
19, release, pce_top_eco           2026-12-24 top   SIGNOFF PASS (release) 0.916    0        0.114    0        0        325,003
19, release, flat                  2026-12-24 both  flat timing, IR sum    0.718    0        0.056    –        –        –
18, lane release run, margin 0.1   2026-12-24 lane  SIGNOFF PASS, release  0.749    0        0.103    0        0        263,780
20, record of the rebuilt tops     2026-12-24 top   seven checks, record   0.745    0        0.100    0        –        323,566
20, release, pce_lane              2026-12-24 lane  SIGNOFF PASS (release) 0.749    0        0.103    0        0        263,779
20, release, pce_top               2026-12-24 top   SIGNOFF PASS (release) 0.745    0        0.100    0        0        323,566
20, release, pce_lane_eco          2026-12-24 lane  SIGNOFF PASS (release) 0.749    0        0.103    0        0        263,810
20, release, pce_top_eco           2026-12-24 top   SIGNOFF PASS (release) 0.745    0        0.100    0        0        323,566
20, release, flat                  2026-12-24 both  flat timing, IR sum    0.585    0        0.078    –        –        –
21, lane at 1,996.80 x 778.20 um   2026-12-25 lane  GDS and views          0.555    0.000    0.100    0        0        not kept
21, lane, clock branch midway      2026-12-25 lane  GDS and views          0.824    0.000    0.100    0        0        264,928
21, lane whole sign-off, record    2026-12-25 lane  SIGNOFF PASS           0.834    0        0.098    0        0        260,360
22, top, first row of four         2026-12-25 top   global route (failed)  –        –        –        201      –        –
22, top, gap at two halos          2026-12-25 top   global route (failed)  –        –        –        169      –        –
22, top, 80 um gap, row moved      2026-12-25 top   global route (failed)  –        –        –        2        –        –
22, top, last routing-cell steps   2026-12-25 top   global route (failed)  –        –        –        1 to 9   –        –
22, top at 4,093.6 x 2,046.8 um    2026-12-25 top   GDS and views          0.734    0.000    0.100    0        0        320,191
22, top whole sign-off, release    2026-12-25 top   SIGNOFF PASS (release) 0.562    0        0.120    0        0        320,190
22, ECO lane whole, release        2026-12-25 lane  SIGNOFF PASS (release) 0.834    0        0.098    0        0        260,390
22, flat on sign-off parasitics    2026-12-25 both  flat timing, IR sum    0.377    0        0.068    –        –        –
23, release 1.1, pce_lane          2026-12-25 lane  SIGNOFF PASS (release) 0.834    0        0.098    0        0        260,356
23, release 1.1, pce_top           2026-12-25 top   SIGNOFF PASS (release) 0.562    0        0.120    0        0        320,191
23, release 1.1, pce_lane_eco      2026-12-25 lane  SIGNOFF PASS (release) 0.834    0        0.098    0        0        260,386
23, release 1.1, pce_top_eco       2026-12-25 top   SIGNOFF PASS (release) 0.562    0        0.120    0        0        320,191
23, release 1.1, flat              2026-12-25 both  flat timing, IR sum    0.377    0        0.068    –        –        –
24, lane with spares, CLK open     2026-12-25 lane  structure (failed)     0.722    0.000    0.101    0        0        not kept
24, top, lane groups mid-stretch   2026-12-25 top   global route (failed)  –        –        –        1        –        –
24, lane with spares               2026-12-25 lane  SIGNOFF PASS, record   0.745    0        0.096    0        0        271,739
24, top with spares                2026-12-25 top   SIGNOFF PASS, record   0.330    0        0.123    0        0        331,455
24, flat on sign-off parasitics    2026-12-25 both  flat timing, IR sum    0.147    0        0.050    –        –        –
25, trial on an earlier top        2026-12-25 top   sign-off, eight checks 1.010    0        0.091    –        0        –
25, the same with a buffer added   2026-12-25 top   FAIL on frozen only    –        –        –        –        –        –
25, trial on the released top      2026-12-25 top   sign-off, eight checks 0.330    0        0.123    –        0        –
25, released top, buffer added     2026-12-25 top   FAIL on frozen only    –        –        –        –        –        –
26, release 1.2, pce_lane          2026-12-25 lane  SIGNOFF PASS (release) 0.745    0        0.096    0        0        271,739
26, release 1.2, pce_top           2026-12-25 top   SIGNOFF PASS (release) 0.330    0        0.123    0        0        331,455
26, release 1.2, pce_lane_eco      2026-12-25 lane  SIGNOFF PASS (release) 0.745    0        0.096    0        0        271,770
26, release 1.2, pce_top_eco       2026-12-25 top   SIGNOFF PASS (release) 0.330    0        0.123    0        0        331,455
26, release 1.2, flat              2026-12-25 both  flat timing, IR sum    0.147    0        0.050    –        –        –
27, first try, top from synthesis  2026-12-25 top   global route (failed)  –        –        –        1        –        –
27, lane result change, flow       2026-12-25 top   metal-only, GDS        0.540    0.000    0.100    –        0        –
27, lane result change, sign-off   2026-12-25 top   sign-off, in parts     0.329    0        0.123    0        –        331,455
28, 1.3 candidate, pce_lane        2026-12-25 lane  SIGNOFF PASS (release) 0.745    0        0.096    0        0        271,739
28, 1.3 candidate, pce_top         2026-12-25 top   SIGNOFF PASS (release) 0.330    0        0.123    0        0        331,455
28, 1.3 candidate, pce_lane_eco    2026-12-25 lane  SIGNOFF PASS (release) 0.745    0        0.096    0        0        271,770
28, 1.3 candidate, pce_top_eco     2026-12-25 top   SIGNOFF PASS (release) 0.330    0        0.123    0        0        331,455
28, 1.3 candidate, pce_top_eco2    2026-12-25 top   SIGNOFF PASS (release) 0.329    0        0.123    0        0        331,455
28, 1.3 candidate, flat, ECO 2     2026-12-25 both  flat timing, IR sum    0.146    0        0.061    –        –        –
29, release 1.3, pce_lane          2026-12-25 lane  SIGNOFF PASS (release) 0.745    0        0.096    0        0        271,739
29, release 1.3, pce_top           2026-12-25 top   SIGNOFF PASS (release) 0.330    0        0.123    0        0        331,455
29, release 1.3, pce_lane_eco      2026-12-25 lane  SIGNOFF PASS (release) 0.745    0        0.096    0        0        271,770
29, release 1.3, pce_top_eco       2026-12-25 top   SIGNOFF PASS (release) 0.330    0        0.123    0        0        331,455
29, release 1.3, pce_top_eco2      2026-12-25 top   SIGNOFF PASS (release) 0.329    0        0.123    0        0        331,455
29, release 1.3, flat, ECO 2       2026-12-25 both  flat timing, IR sum    0.146    0        0.061    –        –        –
30, power by group, 1.1 and 1.3    2026-12-25 both  breakdown of sign-off  –        –        –        –        –        –
31, lane, gate enable tied low     2026-12-25 lane  sign-off, 4 checks     0.784    0        0.104    0        –        –
31, lane, enable from first flop   2026-12-25 lane  sign-off, 4 checks     0.752    0        0.105    0        –        –
31, lane, balanced tree (kept)     2026-12-26 lane  SIGNOFF PASS           0.751    0        0.095    0        0        269,694
31, top, 100 um corner keep-outs   2026-12-25 top   global route (stopped) –        –        –        1        –        –
31, top on the kept lane           2026-12-26 top   sign-off, 7 checks     0.754    0        0.126    0        –        335,189
31, top, flat                      2026-12-26 both  flat timing (partial)  0.632    0        0.083    –        –        –
32, release 1.4, pce_lane          2026-12-26 lane  SIGNOFF PASS (release) 0.751    0        0.095    0        0        269,694
32, release 1.4, pce_top           2026-12-26 top   SIGNOFF PASS (release) 0.754    0        0.126    0        0        335,189
32, release 1.4, pce_lane_eco      2026-12-26 lane  SIGNOFF PASS (release) 0.751    0        0.095    0        0        269,725
32, release 1.4, pce_top_eco       2026-12-26 top   SIGNOFF PASS (release) 0.754    0        0.126    0        0        335,189
32, release 1.4, pce_top_eco2      2026-12-26 top   SIGNOFF PASS (release) 0.754    0        0.126    0        0        335,189
32, release 1.4, flat, ECO 2       2026-12-26 both  flat timing, IR sum    0.630    0        0.083    –        –        –
33, lane, cover share 0.75         2026-12-26 lane  GDS, power and slack   0.856    0        0.110    0        0        not kept
33, lane, cover share 0.73         2026-12-26 lane  GDS, power and slack   0.901    0        0.106    0        0        not kept
33, lane, cover share 0.72, kept   2026-12-26 lane  GDS, power and slack   0.905    0        0.100    0        0        276,801
33, lane, cover share 0.70         2026-12-26 lane  GDS, power and slack   0.924    0        0.100    0        0        not kept
33, lane whole sign-off, record    2026-12-26 lane  SIGNOFF PASS           0.905    0        0.100    0        0        276,801
33, top, first layout              2026-12-26 top   global place (failed)  –        –        –        –        –        –
33, top, wider spare settle        2026-12-26 top   global route (failed)  –        –        –        1        –        –
33, top, Metal3 15%                2026-12-26 top   global route (failed)  –        –        –        1        –        –
33, top, multiplexers kept         2026-12-26 top   global route (failed)  –        –        –        3        –        –
33, top, Metal4 10%                2026-12-26 top   global route (failed)  –        –        –        1        –        –
33, top, Metal2 30%                2026-12-26 top   global route (failed)  –        –        –        1        –        –
33, top, keep-out, Metal4 10%      2026-12-26 top   global route (failed)  –        –        –        1        –        –
33, top, reserves 30/15/5/10       2026-12-26 top   GDS, power and slack   0.949    0        0.116    0        0        not kept
33, top, reserves 25/15/10/10      2026-12-26 top   GDS, power and slack   0.973    0        0.115    0        0        not kept
33, top, keep-out, 30/15/5/10      2026-12-26 top   GDS, power and slack   0.740    0        0.105    0        0        362,394
33, top, keep-out, 25/15/10/10     2026-12-26 top   GDS, power and slack   0.970    0        0.114    0        0        362,412
33, top, cover share 0.8           2026-12-26 top   GDS, power and slack   0.948    0        0.102    0        0        370,395
33, top, cover share 0.7           2026-12-26 top   GDS, power and slack   0.593    0        0.117    0        0        365,106
33, top, setup margin 0.8          2026-12-26 top   GDS, power and slack   0.835    0        0.112    0        0        367,247
33, top, route hold 0.13, kept     2026-12-26 top   GDS, power and slack   0.837    0        0.137    0        0        not kept
33, top sign-off, setup margin 0.8 2026-12-26 top   SIGNOFF PASS           0.835    0        0.112    0        0        367,250
34, first run, pce_lane            2026-12-26 lane  SIGNOFF PASS (release) 0.905    0        0.100    0        0        276,801
34, first run, pce_top             2026-12-26 top   SIGNOFF PASS (release) 0.837    0        0.137    0        0        370,335
34, release 1.5, pce_lane          2026-12-26 lane  SIGNOFF PASS (release) 0.905    0        0.100    0        0        276,801
34, release 1.5, pce_top           2026-12-26 top   SIGNOFF PASS (release) 0.837    0        0.137    0        0        370,335
34, release 1.5, flat              2026-12-26 both  flat timing, IR sum    0.703    0        0.084    –        –        –
33, top at density 0.52            2026-12-26 top   GDS, power and slack   0.610    0        0.106    0        0        not kept
33, top at density 0.55            2026-12-26 top   GDS, power and slack   0.915    0        0.127    0        0        not kept
35, top, new aim, lane of 1.5      2026-12-26 top   GDS, power and slack   0.864    0        0.129    0        0        not kept
35, lane, new aim, share 0.72      2026-12-26 lane  GDS, power and slack   0.868    0        0.098    0        0        not kept
35, lane, new aim, share 0.70      2026-12-26 lane  GDS, power and slack   0.967    0        0.108    0        0        279,127
35, lane whole sign-off, record    2026-12-26 lane  SIGNOFF PASS           0.967    0        0.108    0        0        279,127
35, top, new aim                   2026-12-26 top   GDS, power and slack   0.752    0        0.127    0        0        not kept
35, top, route setup 0.75          2026-12-26 top   GDS, power and slack   0.838    0        0.127    0        0        366,530
35, top sign-off, record           2026-12-26 top   SIGNOFF PASS           0.838    0        0.127    0        0        366,530
35, top, spare margins 40 um       2026-12-26 top   GDS, power and slack   1.008    0        0.126    0        0        not kept
35, top, trunk at largest size     2026-12-26 top   GDS, power and slack   1.019    0        0.128    0        0        not kept
35, top, gates moved, kept         2026-12-26 top   GDS, power and slack   1.003    0        0.130    0        0        368,583
35, top, aim 1.25 times            2026-12-26 top   GDS, power and slack   0.923    0        0.119    0        0        not kept
35, top, libraries' aim            2026-12-26 top   global route (failed)  –        –        –        1        –        –
35, top whole sign-off, record     2026-12-26 top   SIGNOFF PASS           1.003    0        0.130    0        0        368,583
36, release 1.6, pce_lane          2026-12-26 lane  SIGNOFF PASS (release) 0.967    0        0.108    0        0        279,127
36, release 1.6, pce_top           2026-12-26 top   SIGNOFF PASS (release) 1.003    0        0.130    0        0        368,583
36, release 1.6, flat              2026-12-26 both  flat timing, IR sum    0.808    0        0.093    –        –        –
35, top, tree hold margin 0        2026-12-26 top   GDS, power and slack   0.561    0        0.123    0        0        not kept
================================== ========== ===== ====================== ======== ======== ======== ======== ======== ======================

Sources of the figures:

- Lane at 835 um placed: the floorplan check in ``build/flowdev/all.log``. Routed: the
  cell area from the routed area of 791,700 um² in the plan, section Floorplan, less the
  SRAMs' 531,123 um². "Met", 0 overflow and 0 router violations as the change that added
  routing records them.
- Top at 4,600 x 2,300 um: the floorplan check in ``build/flowdev/all.log``.
- Grid, overflow and the two levels at 700 um: the make logs in ``build/flowdev/step3``
  (``full.log``, ``full2.log``, ``full3.log``, ``full4.log``). The reproductions are in
  ``build/flowdev/repro``.
- Sign-off without port buffers: ``build/snap1/so/report.json`` (the lane's routed
  layout of the run in ``full4.log``).
- Levels with port buffers: ``build/pce_lane`` and ``build/pce_top``, reports
  ``12_final_timing_func.txt`` and ``floorplan_final.txt``, route DRC report
  ``route_drc.rpt`` (empty).
- Sign-off of this step: ``build/signoff/lane_layout/report.json`` and
  ``build/signoff/top_layout/report.json``. The top's DRC count is from the rerun of its
  last four checks (``build/signoff/top_layout_rerun/drc/extra5.log``), whose DRC had
  not finished when this table was written.
- The lane's sign-off without port buffers also has a record of its own, ``07``.
- The lane's whole sign-off run: ``build/signoff/pce_lane/report.json`` and
  ``runs/signoff.csv``, which that run wrote (record ``11``).
- The top's whole sign-off run: ``build/signoff/pce_top/report.json`` and
  ``runs/signoff.csv`` (record ``12``). It failed two checks only on stale pending
  rows; its DRC count is the command's, which leaves out markers inside the lanes.
- make signoff: the clone's ``build/signoff/pce_lane/report.json`` and
  ``build/signoff/pce_top/report.json`` (record ``13``); WNS and hold are the
  lane's, the area the lane's and the top's own cells together.
- The ECO lane: ``build/signoff/pce_lane_eco/report.json`` and ``runs/signoff.csv``
  (record ``15``).
- The release run: the clone's four ``build/signoff/*/report.json`` and the flat reports in
  ``build/flat`` (record ``19``); DRC is the release's main deck, with the kit's extra rules
  in runs of their own.
- The record of the rebuilt tops: ``build/signoff/rec_pce_top/report.json`` in the working
  tree, a run of seven checks with ``--record`` that wrote ``runs/signoff.csv`` (record
  ``20``); the top after the ECO gave the same figures except power.
- The release 1.0 run: the clone's four ``build/signoff/*/report.json`` and the flat reports
  in ``build/flat`` (record ``20``), with the kit's extra DRC rules in runs of their own.
- Runs 21 and 22 (release 1.1 outline): the flow's reports ``reports/12_final_timing_func.txt``,
  ``floorplan_final.txt``, ``route_drc.rpt`` and ``congestion*.rpt`` and the global route logs of
  the working tree's ``build/pce_lane`` and ``build/pce_top``, and the sign-off reports
  ``build/signoff/pce_lane``, ``pce_top``, ``pce_lane_eco`` and the record runs
  ``build/signoff/*_record`` of the same tree; the flat row from ``build/flat``. The lane's
  first layout's cell area was not kept.
- The release 1.1 run: the clone's four ``build/signoff/*/report.json`` and the flat reports
  in ``build/flat`` (record ``23``), with the kit's extra DRC rules in runs of their own.
- Run 24 (spare cells): the flow's reports ``reports/12_final_timing_func.txt`` and
  ``logs/10_groute.log`` of each level, the whole runs' ``build/signoff/pce_lane`` and
  ``build/signoff/pce_top`` (``report.json``) in the working tree, and ``build/flat``.
  The first lane's flow figures (0.722 and 0.101 ns) are its ``12_final`` timing report.
- Run 25 (metal-only trial): the scratch sign-off reports of each trial and of its case
  with a buffer added, outside the checkout. The first trial's top is an earlier build
  with spare cells (DEF ``3d9a2d89``), the second's the released top (DEF ``8699bc3f``).
- The release 1.2 run: the clone's four ``build/signoff/*/report.json`` and the flat reports
  in ``build/flat`` (record ``26``), with the kit's extra DRC rules in runs of their own.
- Run 27 (lane result check): the metal-only stage's log and ``reports/12_final_timing_func.txt``
  of ``build/pce_top_eco2`` in the working tree, and the sign-off runs of
  ``signoff/pce_top_eco2.toml`` in parts (record runs among them) outside the checkout. The
  first try's overflow is its global route log, before the build was put back.
- The release 1.3 candidate run: the clone's five ``build/signoff/*/report.json`` and the
  flat reports in ``build/flat``, ``build/flat_eco`` and ``build/flat_eco2`` (record ``28``),
  with the kit's extra DRC rules in runs of their own; make exited with status 2 on two
  targets of the top after ECO 2, which passed when run by hand.
- The release 1.3 run: the clone's five ``build/signoff/*/report.json`` and the flat
  reports in ``build/flat``, ``build/flat_eco`` and ``build/flat_eco2`` (record ``29``),
  with the kit's extra DRC rules in runs of their own; make exited with status 0.
- Run 30 (power by group): ``scripts/power_breakdown.py`` on the sign-off runs of releases
  1.1 and 1.3, kept outside the checkout; no layout was built.
- Run 31 (spare groups by the data flow): the flow's reports of each layout, the sign-off
  runs with ``--only`` outside the checkout, and the record runs of the kept layouts in
  ``build/signoff`` (the lanes' whole runs passed); the flat row is the flat timing on the
  partial runs, whose verdict items fail on partial runs.
- The release 1.4 run: the clone's five ``build/signoff/*/report.json`` and the flat
  reports in ``build/flat``, ``build/flat_eco`` and ``build/flat_eco2`` (record ``32``),
  with the kit's extra DRC rules in runs of their own; make exited with status 0.
- Run 33 (release 1.5 layouts): the flow's reports of each layout in scratch trees
  outside the checkout, the sign-off runs with ``--only power,slack`` beside them and
  the floorplan check; the lane's whole run in ``build/signoff/pce_lane`` of the working
  tree. Cell areas of the tops are the floorplan check's, with spare cells, where it
  ran to the end.
- Run 34 (release 1.5): the clones' two ``build/signoff/*/report.json`` and the flat
  reports in ``build/flat``, with the kit's extra DRC rules in runs of their own; make
  exited with status 0 in both runs.
- Run 35 (release 1.6 layouts): the flow's reports of each layout in scratch trees
  outside the checkout, the sign-off runs with ``--only power,slack,clocks`` beside them
  and the floorplan check; the whole runs with ``--record`` in ``build/signoff`` of the
  working tree. The first top record was replaced by the kept top's.
- Run 36 (release 1.6): the clone's two ``build/signoff/*/report.json`` and the flat
  reports in ``build/flat``, with the kit's extra DRC rules in runs of their own; make
  exited with status 0.
- The strict antenna deck: its report ``build/antenna/top.lyrdb`` (record ``14``); the
  DRC column counts its markers.

The top's cell area counts only its own cells, not the lanes'. Its WNS and hold are
those of the top's own paths, with the lanes by their timing views.
