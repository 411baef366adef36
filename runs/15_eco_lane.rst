ECO of gain code 2 on the frozen lane
=====================================

The ECO's patches (eco/) make gain code 2 mask the pixel and set the lane's spare
flag. Its layout script, ``flow/pce_lane/eco.tcl`` (``make eco-lane``), ran on the
frozen routed lane of commit ``fae19b6`` and added three cells, ``sg13g2_nor2b_1``
for code 2, ``sg13g2_or2_1`` into the mask's loads and ``sg13g2_a21o_1`` into the
spare flag's held bit. Every frozen cell stayed locked, the five nets whose pins
changed were rerouted, and the router left no violation. The session took about six
seconds.

The flow's timing of the ECO lane equals the frozen lane's (slow setup 0.746 ns,
fast hold 0.058 ns in ``func``); the worst path through a new cell has 6.17 ns of
setup slack and 0.26 ns of hold slack.

A whole sign-off run on ``signoff/pce_lane_eco.toml`` (the lane's limits, the
patched RTL and bench, ``[frozen]`` from the frozen lane's DEF) passed every check
but ``record``, which wants the configuration's first row in ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 93 s
    PASS  frozen       5 of 5 items passed, 98 s
    PASS  bench        15 of 15 items passed, 243 s
    PASS  gatesim      24 of 24 items passed, 432 s
    PASS  lvs          12 of 12 items passed, 588 s
    PASS  drc          3 of 3 items passed, 1346 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pce_lane_eco: run once with --record, and commit it
    SIGNOFF FAIL pce_lane_eco (not signed off): 29 passed; failed: record; not applicable: rebuilt, levels, goals, faults

The run was repeated with ``--record``::

    PASS  frozen       5 of 5 items passed, 73 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pce_lane_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record

``frozen`` found 3 cells added and none removed, resized or moved, with ports, pin
shapes, outline, placement and clock tree unchanged. Sign-off's setup and hold slack
(0.749 and 0.057 ns) equal the frozen lane's.

The top was then timed flat with the ECO lane's netlist and extracted wires in place
of the frozen lane's (``scripts/flat_timing.tcl``, four sessions, flow extraction, an
estimate): setup 0.746 ns and hold 0.149 ns at the slow corner, hold 0.058 ns at the
fast, shift setup 16.705 ns, the same as before the ECO. No session failed. The same
sessions are ``make flat-timing-eco``, which gave the same figures, and the scan shift
simulation through the ECO lane's netlist passed (20 chains, 12,945 flops).

``make eco-signoff`` now runs these steps (the ECO bench, the layout script, the
ECO lane's sign-off run, flat timing and scan shift), and ``make signoff`` runs it
last. Its steps were each run by hand as above; ``make signoff`` with the ECO has not
yet run end to end.

================================ ============= =============
Figure                           frozen lane   ECO lane
================================ ============= =============
cells added / moved              –             3 / 0
setup slack, sign-off            0.749 ns      0.749 ns
hold slack, sign-off             0.057 ns      0.057 ns
power, workload                  16.12 mW      16.12 mW
flat setup / hold (slow)         0.746 / 0.149 0.746 / 0.149
flat hold (fast)                 0.058 ns      0.058 ns
================================ ============= =============

Not done: the ECO lane's views, and the top rebuilt with the ECO lane's GDS and views
and signed off as a whole.
