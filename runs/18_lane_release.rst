Lane with the route repair margin of 0.1 ns, release run
========================================================

Commit ``cda4456`` (route repair hold margin 0.1 ns, commit ``fb0743d``), in a clean
worktree of that commit with copies of the layouts that its make built, at 4 threads::

    signoff run signoff/pce_lane.toml -j 4 --out build/signoff/pce_lane --release

Verdict::

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took about 30 minutes. Setup 0.749 ns at slow, hold 0.103 ns at fast (0.057 ns before
the margin changed, runs/13), power 16.13 mW, cell area 263,780 um², die 1,554,000 um²
(the goal), record within its bounds. The run says what a release leaves out: ``the
kit's extra rules were not run: this is a release of over 10,000 cells``, so its DRC is
the kit's main deck only (0 markers, 791 s).

Not run: the ECO lane, the top and the top after the ECO on these layouts, and the
project's own checks on this run's outputs.
