Release 1.0: make signoff from a clean clone, passed end to end
================================================================

Commit ``a4e68ce``, cloned into an empty folder beside the project (no ``build/``), with
the machine's tools on the path::

    time make signoff

It started at 21:48 UTC on 2026-12-24 and ended at 00:23 UTC on 2026-12-25 (154 minutes)
with exit status 0. The
whole runs used 7 cores, one at a time; each run beside them used 3.

What changed since the candidate of runs/19 (commit ``3d8c930``), each in the design
review's findings table:

- E6: ``make signoff`` ran the top's final layout stage a second time when it built the
  ECO views, which left the top's views older than its database and stopped the hand-off.
  No file is intermediate now (commit ``9d0594b``). In this run the make step that builds
  the ECO views built the ECO lane and the top after the ECO and ran no stage of the top.
- E5: the lost spare flag at lane slots 482 and 483, fixed in ``top_err_ctrl``
  (commit ``6998375``), with the bench run ``spare_tail`` among the bench's runs and in
  the white-box sign-off bench of both ECO configurations. The top's layout is therefore
  new. The lane and the ECO lane were built from the same inputs as in runs/19, and their
  sign-off figures equal that run's.
- The sign-off record of both tops (``runs/signoff.csv``) was renewed on the new top by a
  run of seven checks with ``--record`` (commit ``a4e68ce``): the top's synthesis has
  9,740 cells where the record held 10,045, more than the record check's 2%. The top
  after the ECO keeps its power figure from runs/17 (76.17 mW), because the top's power
  in that partial run came out without the lanes (11.60 mW): its build had no whole run
  of the ECO lane, whose report the top's power reads. This run measured 76.10 mW, within
  the record check's 2%.

An earlier start of the same target, at commit ``6998375``, was stopped by hand during
the top's whole run, after the lane's had passed, once the top's synthesis count showed
that the record check would fail both tops; the record was renewed and the run started
again from ``a4e68ce``.

Steps and verdicts
------------------

Build: both levels before the ECO from ``build/pre_eco/src``, the ECO lane (3 cells
added, 0 moved: ``eco_masked_code``, ``eco_masked``, ``eco_spare_event``), its views, and
the top after the ECO (21:48 to 21:52).

Whole runs with ``--release``, in this order::

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pce_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

Each release run says what it leaves out: ``the kit's extra rules were not run: this is a
release of over 10,000 cells``. ``levels`` found the lane's run PASS on the same GDS and
RTL in both tops, ``goals`` met the outline goal at all four, and ``record`` kept the
figures within 2% of ``runs/signoff.csv`` at all four (the run did not write that file).

The project's own checks, after the top and after the top after the ECO: flat timing in
``func`` and ``shift`` at slow and fast, flat clock insertion and skew, IR drop of both
levels, the floorplan check of both levels, the scan shift simulation through the lanes
before and after the ECO (20 chains, 12,942 flops: 609 a lane chain, 800, 800, 800 and
798 in the top) and the four-state reset check (``FOUR STATE PASS``, with ``test_mode``
low and high): every one passed.

Runs beside the whole runs (``scripts/signoff_extra.sh``, without ``--release``):

======================================== ======================================== ========
Run                                      What it adds                             Result
======================================== ======================================== ========
``pce_lane --only drc``                  the kit's extra DRC rules                PASS
``pce_lane_eco --only drc``              the same                                 PASS
``pce_lane_eco --only bench,mutants``    the white-box bench, counted             PASS
``pce_top_eco --only bench,mutants``     the same                                 PASS
``pce_top --only drc``                   the kit's extra DRC rules                PASS
``pce_top_eco --only drc``               the same                                 PASS
======================================== ======================================== ========

With the white-box bench (now with ``spare_tail``) the mutant checks killed 30 of 30 and
20 of 20 control mutants at the lane, and 30 of 30 and 17 of 20 at the top (survivors 92,
100 and 111, the listed misses). The release runs, which count the design's own bench
alone, gave 27 of 30 and 16 of 20 at the lane and 29 of 30 and 17 of 20 at the top, above
the bars of 26 and 14.

Hand-off: ``make handoff`` found all four levels current (no view older than its
database, every layout and GDS the one its sign-off run read), copied 36 files into
``build/handoff`` and wrote the SDC files and the manifest of 44 files (commit
``a4e68ce``, tree clean, all four runs PASS). ``make sdc-check`` then passed all 16
sessions: four levels, two modes, the project's constraints and the plain SDC, three
corners each, with equal worst setup and hold slack. The top's extra-rule DRC runs left
no marker in any deck's report, before or after the ECO.

Figures
-------

Generated by ``scripts/signoff_figures.py`` from the four reports:

======================== ========= ========== ============ ===========
figure                   pce_lane  pce_top    pce_lane_eco pce_top_eco
======================== ========= ========== ============ ===========
verdict                  PASS      PASS       PASS         PASS
release                  yes       yes        yes          yes
checks passed            30        31         31           31
setup, func, slow (ns)   0.749     0.745      0.749        0.745
hold, func, fast (ns)    0.103     0.100      0.103        0.100
hold, func, slow (ns)    0.300     0.247      0.300        0.247
setup, shift, slow (ns)  18.65     17.16      18.65        17.16
hold, shift, fast (ns)   0.103     0.100      0.103        0.100
clock latency, slow (ns) 1.158     2.027      1.158        2.027
clock skew (ns)          0.181     0.311      0.181        0.311
power, typical (mW)      16.13     76.11      16.12        76.10
IR drop (%)              0.046     0.087      0.046        0.087
DRC markers              0         0          0            0
die area (um2)           1,554,000 10,305,800 1,554,000    10,305,800
placed cells             13,853    15,820     13,856       15,820
cell area (um2)          263,779   323,566    263,810      323,566
lines (%)                100.0     100.0      100.0        100.0
branches (%)             99.3      99.7       99.3         99.7
mutants (%)              90        97         90           97
control mutants (%)      80        85         80           85
======================== ========= ========== ============ ===========

Flat, on the sign-off runs' netlists and per-corner SPEF (``build/flat`` and
``build/flat_eco``):

============================== ================ ================
Figure                         Before the ECO   After the ECO
============================== ================ ================
setup, func, slow              0.585 ns         0.573 ns
hold, func, fast               0.078 ns         0.073 ns
setup inside the lanes, slow   0.718 ns         0.718 ns
hold inside the lanes, fast    0.086 ns         0.086 ns
hold across the spine, fast    0.100 ns         0.100 ns
setup, shift, slow             17.017 ns        17.004 ns
insertion, block, slow         2.334 ns         2.334 ns
insertion, lane pin to sink    1.299 to 1.315   1.299 to 1.315
skew over all sinks, slow      0.343 ns         0.343 ns
IR of both levels, VDD / VSS   0.762 / 0.761 mV 0.762 / 0.761 mV
============================== ================ ================

The worst flat setup is at the ``out_ready`` input (to ``u_out_fifo.skid_count[2]``) and
the worst flat hold at ``pix_sof[0]`` (to ``u_align.pin_sof[0]``), both against the
constraints' port budgets. Against runs/19 the new top has a shorter tree (mean arrival at
its registers 2.027 ns at slow for 2.192, 699 tree cells for 712), so insertion fell from
2.558 to 2.334 ns and skew from 0.544 to 0.343 ns; the top's setup slack in sign-off fell
from 0.916 to 0.745 ns and its hold from 0.114 to 0.100 ns.

Cells placed (final DEFs, fill and SRAMs left out; ``make integration-figures``): 13,853
a lane, 13,856 the ECO lane, 15,820 the top's own, 71,232 in all before the ECO and 71,244
after.

Not checked
-----------

- The kit's extra DRC rules inside the whole runs; they ran in the runs beside them.
- Density (``drc: density was not checked``); fill is left to the chip.
- Inside the SRAMs and, at the tops, inside the lanes (black boxes, each lane covered by its
  own run).
- Equivalence with ``scan_en`` and ``test_mode`` high; scan is covered by the scan shift
  simulation. Some compare points of the RTL check rest on random cycles, not proof (120
  of 8,365 in the lane, 32 of 11,200 in the top).
- Glitch power, and IR drop at the chip's feed points (ideal sources at the pins).
- The white-box bench in gate-level simulation and coverage, and in the configurations
  before the ECO.
