ECO lane and the top after the ECO, whole sign-off runs
=======================================================

Commit ``23708a0`` (the released design after the ECO in ``rtl/`` and ``tb/``, the design
before the ECO rebuilt by the ECO's patches in reverse), in a clean worktree of that
commit, with copies of the layouts that its make built. These are the layouts with the
route repair's hold margin of 0.05 ns; commit ``fb0743d`` raised it to 0.1 ns afterwards,
so these runs are of the layouts before that change. Both runs at 4 threads, one after
the other::

    signoff run signoff/pce_lane_eco.toml -j 4 --out build/signoff/pce_lane_eco
    signoff run signoff/pce_top_eco.toml -j 4 --out build/signoff/pce_top_eco --record

Verdicts::

    SIGNOFF PASS pce_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL pce_top_eco (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, faults, record

The ECO lane took 27 minutes, the top after the ECO 245 minutes (its DRC with the extra
rules alone took 116 minutes).

ECO lane: setup 0.749 ns, hold 0.057 ns (fast), power 16.12 mW, IR 0.046%, DRC 0, die
1,554,000 um² (goal met), frozen: 3 cells added, 0 moved, 10 nets rerouted, ports, pins,
outline, placement and clock tree kept.

Top after the ECO: every check but one passed, among them levels (the ECO lane's run PASS
on the same GDS and RTL), goals (die 10,305,800 um², the goal), DRC with the extra rules
(0 markers), LVS, equivalence, IR (0.071%) and power (76.17 mW); setup 0.821 ns, hold
0.108 ns. The one failure is the configuration's: its ``[frozen]`` table started from the
very DEF that it reads as the final layout, and the command refuses that (``error run:
frozen.start is the final layout itself``; a copy of the file was refused the same way in
a one-check run). The table was removed: the configuration reads the top's own DEF file,
which is the comparison. The run wrote the top's figures to ``runs/signoff.csv``
(``--record``).

Not run: the top before the ECO and the lane were not run again at this commit; their
layouts equal those of runs/13 but for the GDS write dates.
