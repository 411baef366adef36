Whole sign-off run of the lane
==============================

The lane built from commit ``fae19b6`` (2,220 x 700 um, port buffers) and the bench of
commit ``7e654e5`` went through a whole run of the sign-off command, with every check,
mode and corner::

    signoff run signoff/pce_lane.toml -j 8 --record --out build/signoff/pce_lane

A first whole run of the same layout with the bench of ``357a693`` failed two checks::

    FAIL  gatesim      2 of 24 items passed, 654 s
            fail synth/test=config: fails from seed1: ... MISMATCH at edge 0: out_valid is not low in reset
    ERROR record       0 of 1 items passed, 0 s

The gate-level runs start from random register states. A register that starts with
``rst_n`` already low sees no reset edge before the first rising clock edge, and the
bench judged ``out_valid`` before that edge. The bench now judges it after the first
edge (commit ``7e654e5``), and ``--only gatesim`` then passed 24 of 24. ``record``
failed because ``runs/signoff.csv`` did not exist yet; this run wrote it.

The second whole run::

    PASS  gatesim      24 of 24 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 557 s
    PASS  drc          3 of 3 items passed
    figures: bench_frame_cycles=520 bench_latency_cycles=37 power_mw=16.124
             setup_slack_ns=0.74869 hold_slack_ns=0.057359 cell_area_um2=2.6354e+05
    SIGNOFF PASS pce_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================== ================ ================
Check              first whole run  second whole run
================== ================ ================
failed checks      2                0
gatesim            2 of 24          24 of 24
record             error            figures written
verdict            FAIL             SIGNOFF PASS
================== ================ ================

Not covered by this run: the lane as the top sees it through its views (the top has no
whole run yet), IR drop with the top's share added, and density in DRC (the command
notes that it was not checked). The SRAMs are black boxes in DRC and LVS.
