Release 1.3: make signoff from a clean clone
============================================

Commit ``fb0d694``, cloned into an empty folder beside the project, with ``build/`` a
link to an empty folder and the machine's tools on the path::

    make signoff

It started at 18:47 UTC on 2026-12-25 and ended at 21:10 UTC (142 minutes) with exit
status 0. The whole runs used 7 cores, one at a time; each run beside them used 3.

What the release changes against release 1.2 (runs/26): ECO 2, the lane result check in
the top (top flag 3, trailer bit 99), made in metal and vias alone from 17 spare cells of
the released top by the change file ``eco/lane_result.tcl`` (runs/27), with its sign-off
configuration ``signoff/pce_top_eco2.toml``, the bench's flag 3 model and run
``lane_result``, and the make targets of the fifth state. The lanes, the top's cells,
outline and pins, the limits and every target are those of 1.2. The candidate run of
``af7085e`` (runs/28) passed every sign-off run but ended with status 2 on two own-check
targets, which commit ``6d1d14f`` mends; ``fb0d694`` adds one sentence of the interface
specification to that. ``runs/signoff.csv`` holds ``pce_top_eco2``'s record, written
with ``--record`` before the candidate run (runs/27); the other four records are release
1.2's, whose layouts this run rebuilt byte for byte.

Steps and verdicts
------------------

Build: both levels before ECO 1 from ``build/pre_eco/src``, release 1.2's sources in
``build/pre_eco2/src``, the ECO lane (3 cells added, 0 moved) with its views, the top
after ECO 1, and the top after ECO 2 by the metal-only stage. The final DEF and GDS of
``pce_lane``, ``pce_top`` and the ECO lane equal release 1.2's byte for byte (DEF
``6873ef02``, ``8699bc3f``, ``745e45eb``; GDS ``a309ca31``, ``10ffb1a7``, ``07bcfbbf``,
the first eight hex digits of SHA-256, compared with the release 1.2 clone's build), and
the top after ECO 2 equals the candidate run's (DEF ``5e04178c``, GDS ``f4c4ff00``).

Whole runs with ``--release``, in this order::

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pce_top_eco: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pce_top_eco2: 32 passed; not applicable: rebuilt, faults

Lines of ``pce_top_eco2``'s report (the stream of ``make signoff``)::

    PASS  equiv        6 of 6 items passed, 144 s
    PASS  slack        48 of 48 items passed, 157 s
    PASS  frozen       5 of 5 items passed, 184 s
    PASS  gatesim      24 of 24 items passed, 578 s
    PASS  routing      6 of 6 items passed, 770 s
    PASS  rtl          7 of 7 items passed, 815 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  drc          3 of 3 items passed, 1032 s
    PASS  mutants      2 of 2 items passed, 1127 s
    PASS  lvs          11 of 11 items passed, 1142 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s

``frozen`` kept ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``
with 0 changes each: cells added 0, removed 0, resized 0, moved 0, nets rerouted 54.
``levels`` found the ECO lane's run PASS on the same GDS and RTL in both tops after an
ECO, and ``record`` kept every figure within 2% of ``runs/signoff.csv`` at all five.

The project's own checks passed in all three states, each target of ``make signoff``:
flat timing in ``func`` and ``shift`` at slow and fast, flat clock insertion and skew,
the IR drop of both levels, the floorplan check of both levels and of the top after
ECO 2 with ``FLOW_SPARE_CHANGE=eco/lane_result.tcl`` (``spare use``: 17 used in 5 groups,
lane0 2, lane1 3, lane2 3, lane3 3, slot_s 6, 391 free) with its bad case, the scan shift
simulation through the levels before and after ECO 1 and through the top after ECO 2
(20 chains, 13,209 flops each time), the four-state check, and the netlist bench::

    pass  lane_result                  7 s
    pass  workload                     7 s
    NETLIST BENCH PASS
    fail  lane_result  6 s  BENCH FAIL lane_result: 42 mismatches, as it must

The last line is the bad case: ``lane_result`` on the routed top before ECO 2 with the
ECO lane.

Runs beside the whole runs (``scripts/signoff_extra.sh``, without ``--release``), all
PASS: the kit's extra DRC rules on all five configurations (1,678, 1,403, 2,702, 2,330
and 2,219 s for ``pce_lane``, ``pce_lane_eco``, ``pce_top``, ``pce_top_eco`` and
``pce_top_eco2``), and the white-box benches with their mutants on ``pce_lane_eco``
(30 of 30, control 20 of 20), ``pce_top_eco`` and ``pce_top_eco2`` (30 of 30, control
17 of 20 each, survivors 92, 100 and 111 as listed).

Hand-off: ``make handoff`` found all five levels current, copied 45 files and wrote the
manifest of 55 (commit ``fb0d694``, tree clean, all five runs PASS). ``make sdc-check``
passed all 20 sessions.

Figures
-------

Generated by ``scripts/signoff_figures.py`` from the five reports:

======================== ========= ========= ============ =========== ============
figure                   pce_lane  pce_top   pce_lane_eco pce_top_eco pce_top_eco2
======================== ========= ========= ============ =========== ============
verdict                  PASS      PASS      PASS         PASS        PASS
release                  yes       yes       yes          yes         yes
checks passed            30        31        31           31          32
setup, func, slow (ns)   0.745     0.330     0.745        0.330       0.329
hold, func, fast (ns)    0.096     0.123     0.096        0.123       0.123
hold, func, slow (ns)    0.247     0.311     0.247        0.311       0.311
setup, shift, slow (ns)  18.71     16.82     18.71        16.82       16.82
hold, shift, fast (ns)   0.096     0.123     0.096        0.123       0.123
clock latency, slow (ns) 1.077     2.157     1.077        2.157       2.157
clock skew (ns)          0.176     0.264     0.176        0.264       0.263
power, typical (mW)      16.62     79.13     16.62        79.12       79.12
IR drop (%)              0.041     0.104     0.041        0.104       0.104
DRC markers              0         0         0            0           0
die area (um2)           1,553,910 8,378,780 1,553,910    8,378,780   8,378,780
placed cells             14,251    16,532    14,254       16,532      16,532
cell area (um2)          271,739   331,455   271,770      331,455     331,455
lines (%)                100.0     100.0     100.0        100.0       100.0
branches (%)             99.3      99.7      99.3         99.7        99.7
mutants (%)              90        97        90           97          97
control mutants (%)      80        85        80           85          85
======================== ========= ========= ============ =========== ============

The top's wire length after ECO 2 is 1.740 m (``pce_top_eco2``'s figures line,
1.7399e+06 um).

Flat, on the sign-off runs' netlists and per-corner SPEF (``build/flat``,
``build/flat_eco`` and ``build/flat_eco2``):

=================================== ============== ============== ==============
Figure                              Before ECO 1   After ECO 1    After ECO 2
=================================== ============== ============== ==============
setup, func, slow                   0.147 ns       0.147 ns       0.146 ns
setup, func, fast                   2.946 ns       2.945 ns       2.956 ns
hold, func, fast                    0.050 ns       0.050 ns       0.061 ns
hold, func, slow                    0.213 ns       0.186 ns       0.186 ns
setup, shift, slow                  16.784 ns      16.756 ns      16.756 ns
lane 0 outputs, setup, slow         6.165 ns       6.164 ns       4.283 ns
insertion, block, slow / fast       2.451 / 1.057  2.451 / 1.057  2.451 / 1.057
insertion, lane, slow               1.252 to 1.260 1.252 to 1.260 1.252 to 1.260
skew over all sinks, slow / fast    0.336 / 0.165  0.336 / 0.165  0.336 / 0.165
IR of both levels, VDD / VSS (mV)   0.692 / 0.760  0.691 / 0.760  0.691 / 0.760
=================================== ============== ============== ==============

The worst setup from each lane's outputs after ECO 2 is the new path from its
``res_valid`` to the flag's spare flop ``spare_slot_s_00``: 4.283, 5.232, 5.083 and
5.331 ns at slow for lanes 0 to 3, and 6.777, 7.231, 7.184 and 7.274 ns at fast. The worst flat setup is still the loader's path to
lane 0's port clock gate. IR of both levels after ECO 2: 0.691 mV on VDD (0.0576%) and
0.760 mV on VSS (0.0633%), lane 0.457 / 0.496 mV and top at its pins 0.234 / 0.264 mV.

The worst flat hold in all three states, at slow and fast, is at the pixel input
``pix_data[58]`` into ``u_align.pin_data[58]``. Its data path (port, ``input4393``,
``hold7939``) has the same delays in all three states, within the reports' rounding
(0.153 ns at fast, 0.435 to 0.436 ns at slow, from the reports' path listings). What
moves is the start of the path, the port budget's reference: the constraints give the
port delays against the register whose clock arrival is nearest the mean over all
registers, which the sign-off command's SDC helper picks in each session, one corner at
a time. The ECO lane's tree (ECO 1) and the top after ECO 2 shifted that mean by a few
picoseconds, and another register became the reference (at slow
``u_cfg_loader.rb_data_captured[24]``, then ``u_lane0/u_track.difference_stage[19]``
and ``u_lane1/u_cm_median.slot_value[3][14]``; at fast ``u_lane0/u_track.clip_min[4]``
before ECO 2 and ``u_align.tap_data[3][3][3]`` after it, as the reports' output paths
name them). The reference latency at slow went from 1.941 to 1.914 ns with ECO 1 (hold
0.213 to 0.186 ns), and at fast from 0.809 to 0.819 ns with ECO 2 (hold 0.050 to
0.061 ns). No cell or wire of this path changed: the DEF entries of its three nets (``pix_data[58]``,
``net4393``, ``net7906``) in the final top before and after ECO 2 are equal. Which sinks moved the mean was not
traced.

Corrections to earlier records
------------------------------

Reading the three states' reports side by side for this run found two figures copied
wrongly before:

- Run record 28 gives the flat hold at slow after ECO 1 as 0.213 ns, and says that
  ECO 2 moved it by -0.027 ns. The candidate run's own report
  (``build/flat_eco/flat_timing_func_slow.txt``) says 0.186 ns after ECO 1, as here; ECO 2
  left it at 0.186 ns.
- Run record 26 and the integration notes give the flat figures as "the same in both
  states". Release 1.2's report after the ECO says 0.186 ns for the hold at slow and
  16.756 ns for the shift setup at slow (0.213 and 16.784 ns before it), and 0.691 mV
  for the IR on VDD (0.692 before). Run record 28 repeats the last two as unchanged by
  ECO 1. All three records now say so.

Not checked
-----------

- The kit's extra DRC rules inside the whole runs; they ran in the runs beside them.
- Density (``drc: density was not checked``); fill is left to the chip.
- Inside the SRAMs and, at the tops, inside the lanes (black boxes, each lane covered by
  its own run).
- Equivalence with ``scan_en`` and ``test_mode`` high; scan is covered by the scan shift
  simulation.
- The run ``lane_result`` in the sign-off command's mutant check (verification notes,
  section Surviving mutants) and in gate-level simulation with delays.
