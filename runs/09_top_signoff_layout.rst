Top sign-off, layout groups, with port buffers
==============================================

The routed top of 2026-12-24 (4,540 x 2,270 um, the four lanes by their views, port
buffers at both levels) ran through sign-off's logic, timing, layout and decks groups
after the lane's run of the same day::

    signoff run signoff/pce_top.toml -j 4 --only logic,timing,layout,decks --out build/signoff/top_layout

Every timing, logic and layout check passed. Power, IR drop, DRC and LVS stopped before
they ran, because each reads the lane's sign-off report from the place where a whole
``make signoff`` writes it, and the lane's run of this step had its own folder::

    PASS  electrical   19 of 19 items passed, 223 s
    PASS  slack        48 of 48 items passed, 224 s
            note: timed by the project's Liberty views as given, not flat: pce_lane
    PASS  clocks       10 of 10 items passed, 565 s
    PASS  sdc          20 of 20 items passed, 572 s
    ERROR power        0 of 1 items passed, 579 s
            error run: macro.report: there is no file build/signoff/pce_lane/report.json
    ERROR ir           0 of 1 items passed, 579 s
    ERROR drc          2 of 3 items passed, 585 s
    ERROR lvs          2 of 3 items passed, 585 s
    figures: synth_cells=10045 die_area_um2=1.0306e+07 core_area_um2=3.5619e+06 cell_area_um2=3.2842e+05 wire_length_um=1.6488e+06 period_ns=8.695 setup_slack_ns=0.82089 hold_slack_ns=0.10863 timed_endpoints=14908 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL pce_top (not signed off): 18 passed; failed: power, ir, drc, lvs; not applicable: frozen; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Fix and rerun
-------------

Nothing in the design or the flow was at fault. The lane's report of this step
(``build/signoff/lane_layout``) was copied to ``build/signoff/pce_lane``, the place that
the top's configuration names, and the four checks ran again on their own::

    signoff run signoff/pce_top.toml -j 4 --only power,ir,drc,lvs --out build/signoff/top_layout_rerun

Power, IR drop and LVS passed. DRC found two faults in the one rule set that had
finished when this record was written (the two longest rule sets were still running
after an hour)::

    PASS  power        3 of 3 items passed, 200 s
            note: each pce_lane counts with the 16.12 mW of its own run
    PASS  ir           2 of 2 items passed, 1014 s
    PASS  lvs          11 of 11 items passed, 2023 s
            note: black boxes, not checked inside: pce_lane (passed in build/signoff/pce_lane/report.json)
    drc/extra5.log:  Number of DRC errors for maximum rule set: 2

Both are ``M3.d`` (Metal3 area at least 0.144 um²), at the pin ``in_data[0]`` of the two
north lanes, 0.74 um inside the lane: (2,907.215, 1,545.935) to (2,907.505, 1,546.145)
in ``u_lane1`` and (637.485, 1,545.94) to (638.005, 1,546.14) in ``u_lane0``. The shape
is the lane's own, a Via2 and Via3 landing and a short Metal3 patch on that pin's net,
which together cover 0.145 um² and pass the lane's own DRC. In the layout that the
top's DRC reads (``drc/checked.gds``), the lane is a black box with only a band along
its pin edge kept, and there the landing and the patch appear apart: ``u_lane1`` keeps
the landing alone (0.061 um²) and ``u_lane0`` the patch alone (0.104 um²). The same
shapes in the mirrored south lanes are absent from that band. In the flow's full top
GDS (``build/pce_top/12_final.gds``) both pieces are there. So the two faults come from
how the lane's shapes are cut at the black box, not from the top's wiring, which has
no Metal3 there. We have not found why the cut splits this one shape, and the fault
stands until the DRC either passes or is shown to be the command's.

========================== ================== ====================
Figure (sign-off report)   first run          rerun of four checks
========================== ================== ====================
checks passed              18 of 22           3 of 4, DRC running
setup slack, ``func`` slow 0.821 ns           (not rerun)
hold slack, ``func`` fast  0.109 ns           (not rerun)
clock latency, skew (slow) 2.223 ns, 0.338 ns (not rerun)
port register skew         0.186 ns           (not rerun)
cell area (top's own)      328,415 um²        (not rerun)
router violations          0                  (not rerun)
DRC violations             not run            2 (``M3.d``) so far
static IR drop, VDD / VSS  not run            0.05% / 0.07%
power                      not run            passed
========================== ================== ====================

The IR figures are from the rerun's ``ir/VDD.log`` and ``ir/VSS.log`` (percentage drop).

The worst setup path is an SRAM read in the output FIFO
(``u_out_fifo.u_fifo2.u_macro/A_DOUT[6]`` to ``u_out_fifo.held_data[70]``), and the
worst hold path runs from the alignment into a lane
(``u_align.lane_in_data[39]`` to ``u_lane2/in_data[7]``, fast corner). Sign-off times
the lanes by their Liberty views. The flat timing of the top with the four lanes on the
flow's own extraction (``make flat-timing``) passed both modes at both corners, with a
worst hold into a lane of 0.107 ns at ``u_lane2``.

Unchecked
---------

``levels`` and the lock, design, bench, coverage, mutants, gatesim, rebuilt, goals,
faults and record checks were not run, so this is not a sign-off of the top. ``levels``
needs a whole run of the lane, which has not been made. The IR drop ran with ideal
supplies on the top's TopMetal2 pins and counts the top's own part of the 3% limit.
Sign-off's utilization figure for the top (200%) divides the lanes' and SRAMs' area by
the core rows of the spine only, and no check holds it.
