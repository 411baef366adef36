Lane sign-off, layout groups, with port buffers
===============================================

The routed lane of 2026-12-24 (2,220 x 700 um, port buffers added) ran through
sign-off's logic, timing, layout and decks groups::

    signoff run signoff/pce_lane.toml -j 4 --only logic,timing,layout,decks --out build/signoff/lane_layout

Every check of those groups passed, in 1,463 s (the decks' DRC took most of it)::

    PASS  structure    7 of 7 items passed, 8 s
            note: unread inputs that are listed: 1
    PASS  electrical   19 of 19 items passed, 71 s
    PASS  slack        42 of 42 items passed, 72 s
    PASS  sdc          20 of 20 items passed, 212 s
    PASS  power        3 of 3 items passed, 358 s
    PASS  ir           2 of 2 items passed, 778 s
    PASS  lvs          12 of 12 items passed, 821 s
    PASS  drc          3 of 3 items passed, 1463 s
    figures: synth_cells=10406 die_area_um2=1.554e+06 core_area_um2=1.5057e+06 cell_area_um2=2.6354e+05 wire_length_um=6.5993e+05 power_mw=16.124 period_ns=8.695 setup_slack_ns=0.74869 hold_slack_ns=0.057359 timed_endpoints=11274 exceptions=4 excepted_endpoints=0
    SIGNOFF PARTIAL pce_lane (not signed off): 22 passed; not applicable: frozen; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Against the run before the port buffers
---------------------------------------

The run before (``build/snap1/so``, same groups, the lane built without port buffers)
failed structure, sdc, electrical, power and ir. Structure and sdc were mended in the
configuration (``test_mode`` listed as an unread input, the lane's port budgets given as
``[[timing.port]]`` entries), electrical by the port buffers, and power and ir passed
once the testbench's workload ran clean on the final netlist.

=============================== ====================== ======================
Figure (sign-off report)        before port buffers    with port buffers
=============================== ====================== ======================
failed checks                   5                      0
ports with no buffer            67                     0
setup slack, ``func`` slow      0.472 ns               0.749 ns
hold slack, ``func`` fast       0.050 ns               0.057 ns
hold slack, ``func`` slow       0.184 ns               0.201 ns
cell area                       263,121 um²            263,540 um²
utilization                     52.7%                  52.8%
placed cells                    13,749                 13,830
router and DRC violations       0 and 0                0 and 0
static IR drop, VDD / VSS       error (workload)       0.045% / 0.046%
power, ``func`` typical         error (workload)       16.12 mW
clock latency, skew (slow)      1.054 ns, 0.177 ns     1.158 ns, 0.181 ns
port register skew (slow)       0.093 ns               0.087 ns
=============================== ====================== ======================

Setup gained 0.28 ns although each path to or from a port now passes one more cell.
The worst setup path of the earlier run was not read, so we can't say which path
moved. The flow's own report of the new lane gives 0.746 ns, within 3 ps of
sign-off's.

Unchecked
---------

``--only`` left out lock, design, bench, coverage, mutants, gatesim, rebuilt, levels,
goals, faults and record, so this is not a sign-off of the lane. The IR drop was run
with ideal supplies on the lane's TopMetal1 pins, so it counts only the lane's own part
of the specification's 3% (1.5%). DRC left density unchecked, and the kit's SRAMs were
black boxes for DRC and LVS.
