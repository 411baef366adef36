Whole sign-off run of the top
=============================

The top built from commit ``fae19b6`` (4,540 x 2,270 um, port buffers, the four lanes
by the views of the lane that passed runs/11) went through a whole run of the
sign-off command, with every check, mode and corner, on 2026-12-24::

    signoff run signoff/pce_top.toml -j 8 --record --out build/signoff/pce_top

It took 100 minutes, of which the DRC took 99 (5,925 s; its two longest rule sets,
the front-end and latch-up tables of the extra rules, ran about an hour each). Every
check passed except two, which failed only on rows of ``signoff/pending`` under which
nothing failed any more::

    FAIL  drc          3 of 4 items passed, 5925 s
            fail pending/*: nothing fails under the pending row pce_top:drc: remove the row
            note: black boxes, not checked inside: pce_lane (passed in build/signoff/pce_lane/report.json)
            note: density was not checked
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row pce_top:levels: remove the row
    SIGNOFF FAIL pce_top (not signed off): 28 passed; failed: drc, levels; not applicable: frozen, rebuilt, faults, record

``levels`` found the lane's run PASS on the same GDS and RTL. The DRC ran 862 rules
and counts no violation: the two ``M3.d`` markers of runs/09 are again in the extra
rules' report (``drc/extra5.lyrdb``), at the same places inside the north lanes, and
the command does not count them, since they lie inside a black box whose own run
passed. Both rows were removed from ``signoff/pending``; the whole run that follows
that change is ``make signoff``'s, recorded in runs/13.

While the two markers still counted as faults, a short check of our own read the
flow's merged top GDS, where the lanes are drawn whole, and judged the least areas of
Metal1 to Metal5 within 5 um of the four lane outlines: 833 merged shapes, none under
the kit's least area, the two places of ``M3.d`` included (commit ``b777157``). Once
this run showed that the command leaves these markers out, that check was removed,
since the command's DRC of the top and the lane's own run cover these shapes between
them.

================================= ===========================
Figure (sign-off report)          value
================================= ===========================
checks passed                     28, failed 2 (pending rows)
setup slack, ``func`` slow        0.821 ns
hold slack, ``func`` / ``shift``  0.109 / 0.109 ns (fast)
setup slack, ``shift`` slow       16.689 ns
clock latency, skew (slow)        2.223 ns, 0.338 ns
port register skew                0.186 ns
clock slew                        63 ps
power                             76.2 mW (four lanes at 16.12 mW each)
static IR drop                    0.072%
DRC, router violations            0, 0
LVS                               11 of 11
cell area (top's own)             328,415 um²
cells, all levels                 49,689
bench, coverage                   15 of 15; 100% lines, 99.7% branches
mutants, all / control            96.7% / 85%
gate-level simulation             24 of 24
================================= ===========================

Unchecked: density in DRC (the command notes it was not checked), the lanes' insides
in the top's DRC and LVS (black boxes, passed in the lane's own run), and timing
inside the lanes (the top is timed by their Liberty views; the flat timing script
covers it on the flow's extraction). The IR figure feeds the top at its own
TopMetal2 pins and counts the top's part of the 3% limit.
