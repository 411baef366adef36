Release 1.0: make signoff from a clean clone
============================================

Commit ``3d8c930``, cloned into an empty folder beside the project (no ``build/``), with
the machine's tools on the path::

    time make signoff

It started at 17:31 UTC and ended at 20:09 UTC (158 minutes), with exit status 2: the
hand-off step failed, as below, and with it the SDC check. Everything before it passed. The whole
runs used 7 cores, one at a time; each run beside them used 3.

Earlier tries of the same target, stopped and fixed before this run: at commit
``e90bd25`` both tops' extra-rule DRC runs failed at once, since a top's DRC reads its
lane's sign-off report, which did not exist yet (commit ``aaeddc6`` starts each after its
lane's whole run); at commit ``aaeddc6`` the ECO lane's run failed size, equivalence and
gate-level simulation, because make signoff did not build the ECO lane's synthesis
netlist, which its configuration reads (commit ``3d8c930``).

Steps and verdicts
------------------

Build: both levels before the ECO from ``build/pre_eco/src``, the ECO lane (3 cells
added, 0 moved), its views, and the top after the ECO (17:31 to 17:35).

Whole runs with ``--release``, in this order::

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pce_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

Their reports were written at 17:45, 18:08, 18:29 and 18:53. Each release run says what
it leaves out: ``the kit's extra rules were not run: this is a release of over 10,000
cells``. ``levels`` found the lane's run PASS on the same GDS and RTL in both tops, and
``goals`` met the outline goal at all four. ``record`` kept the figures within 2% of
``runs/signoff.csv`` at all four (the run did not write that file).

The project's own checks, after the top and after the top after the ECO: flat timing in
``func`` and ``shift`` at slow and fast, flat clock insertion and skew, IR drop of both
levels, the floorplan check of both levels, the scan shift simulation through the lanes
before and after the ECO (20 chains, 12,945 flops) and the four-state reset check
(``FOUR STATE PASS``, with ``test_mode`` low and high): every one passed.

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

With the white-box bench the mutant checks killed 30 of 30 and 20 of 20 control mutants
at the lane, and 30 of 30 and 17 of 20 at the top (survivors 92, 100 and 111, the listed
misses). The release runs, which count the design's own bench alone, gave 27 of 30 and
16 of 20 at the lane and 29 of 30 and 17 of 20 at the top, above the bars of 26 and 14.

Hand-off: FAILED. ``make handoff`` refused the top's views and copied nothing::

    handoff: pce_top: build/pce_top/views/pce_top.gds is older than build/pce_top/12_final.odb (make top-views)
    (the same for pce_top_slow.lib, pce_top_typ.lib and pce_top_fast.lib)
    handoff: 4 problems, nothing copied

``make sdc-check`` then failed every level and mode for want of the hand-off files (16
failed sessions). The cause is the second run of the top's final layout stage, below:
it rewrote ``build/pce_top/12_final.odb`` after the top's views had been written from
the first, so the hand-off's date check, which is right to refuse such views, refused
them. The release is therefore not complete: the four whole runs passed, the hand-off and
its SDC check did not run in this ``make signoff``. After the run, in the same clone,
``make top-views eco-top`` wrote the top's views again from the database: the GDS it
streamed from the top's DEF has the SHA-256 that the top's whole run recorded for its GDS
(``f72213d8...``), and the DEF the one it recorded (``bfe4baa7...``), so the layout that
was signed off is the one built. ``make handoff`` then found all four levels current and
copied 36 files. It wrote the manifest of 44 files (commit ``3d8c930``, tree
clean, all four runs PASS), and ``make sdc-check`` passed all 16 sessions (four levels, two
modes, the project's constraints and the plain SDC, three corners each), in 7 minutes.
These two steps ran by hand after ``make signoff``, not inside it, so they do not make
the release run whole.

Figures
-------

Generated by ``scripts/signoff_figures.py`` from the four reports:

======================== ========= ========== ============ ===========
figure                   pce_lane  pce_top    pce_lane_eco pce_top_eco
======================== ========= ========== ============ ===========
verdict                  PASS      PASS       PASS         PASS
release                  yes       yes        yes          yes
checks passed            30        31         31           31
setup, func, slow (ns)   0.749     0.916      0.749        0.916
hold, func, fast (ns)    0.103     0.114      0.103        0.114
hold, func, slow (ns)    0.300     0.238      0.300        0.238
setup, shift, slow (ns)  18.65     17.08      18.65        17.08
hold, shift, fast (ns)   0.103     0.114      0.103        0.114
clock latency, slow (ns) 1.158     2.192      1.158        2.192
clock skew (ns)          0.181     0.347      0.181        0.347
power, typical (mW)      16.13     76.11      16.12        76.09
IR drop (%)              0.046     0.066      0.046        0.066
DRC markers              0         0          0            0
die area (um2)           1,554,000 10,305,800 1,554,000    10,305,800
placed cells             13,853    16,060     13,856       16,060
cell area (um2)          263,779   325,003    263,810      325,003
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
setup, func, slow              0.718 ns         0.718 ns
hold, func, fast               0.056 ns         0.059 ns
hold inside the lanes, fast    0.086 ns         0.086 ns
hold across the spine, fast    0.097 ns         0.097 ns
setup, shift, slow             17.051 ns        17.051 ns
insertion, block, slow         2.558 ns         2.558 ns
insertion, lane pin to sink    1.286 to 1.317   1.286 to 1.317
skew over all sinks, slow      0.544 ns         0.544 ns
IR of both levels, VDD / VSS   0.762 / 0.761 mV 0.762 / 0.761 mV
============================== ================ ================

The worst flat hold is at an input port, ``pix_data[17]`` to ``u_align.pin_data[17]``,
whose input delay the constraints set. Against runs/16 (layouts with the route repair's
hold margin of 0.05 ns), hold inside the lanes went from 0.042 to 0.086 ns, which the
margin of 0.1 ns was for, and the skew over all sinks from 0.370 to 0.544 ns: the
earliest sink is now in lane 2 (2.014 ns at slow), while the latest, in the FIFO's skid
entries, stayed at 2.558 ns.

Cells placed (final DEFs, fill and SRAMs left out): 13,853 a lane, 13,856 the ECO lane,
16,060 the top's own, 71,472 in all before the ECO and 71,484 after.

Seen on the way
---------------

The make step that builds the ECO views (``make eco-synth eco-lane eco-views eco-top``)
runs the top's final layout stage a second time: ``build/pce_top/12_final.odb`` is remade
though the stage's input stamp is unchanged, and make prints no changed input. In the
earlier try at commit ``aaeddc6``, a GDS streamed from the DEF of the second run was byte
for byte the GDS of the first, so the layout that the runs judged is the one built; but
the top's views are then older than the database, which stopped the hand-off here. It
reproduces in a scratch clone: after ``make final``, ``make -d eco-synth eco-lane
eco-views eco-top`` reports ``update target 'build/pce_top/12_final.odb' due to: unknown
reasons`` right after finding its only prerequisite, the stage's stamp, older than it and
unchanged; the lane's final stage, built the same way, is not remade, and a further
invocation remakes nothing. The cause in the make rules is not found yet. It is the first
thing to fix before the release run is repeated.

Not checked
-----------

- The kit's extra DRC rules inside the whole runs; they ran in the runs beside them.
- Density (``drc: density was not checked``); fill is left to the chip.
- Inside the SRAMs and, at the tops, inside the lanes (black boxes, each lane covered by its
  own run).
- Equivalence with ``scan_en`` and ``test_mode`` high; scan is covered by the scan shift
  simulation. Some compare points rest on random cycles, not proof (120 of 8,365 in the
  lane, 32 of 11,209 in the top).
- Glitch power, and IR drop at the chip's feed points (ideal sources at the pins).
- The white-box bench in gate-level simulation and coverage, and in the configurations
  before the ECO.
- The lost spare flag at lane slots 482 and 483 (review table, E5): the bench run
  ``spare_tail`` is not in the sign-off bench, and fails as listed.
