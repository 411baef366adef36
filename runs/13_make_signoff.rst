make signoff from a clean checkout
==================================

After the two stale rows left ``signoff/pending`` (runs/12), ``make signoff`` ran in a
fresh clone of commit ``d7732fd``, with an empty ``build/``::

    git clone ... && cd ... && time make signoff

It rebuilt both levels from synthesis to GDS and views, ran the sign-off command on the
lane and then on the top, each a whole run, then the project's own checks. It took
144 minutes: about 28 for the two builds, 30 for the lane's run, 97 for the top's
(its DRC took 96 of them) and 14 for the own checks. Every step passed::

    SIGNOFF PASS pce_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS pce_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat_timing func slow: all passed          (and func fast, shift slow, shift fast)
    clock_insertion slow: all passed           (and fast)
    check_floorplan pce_lane: all passed
    check_floorplan pce_top: all passed
    SCAN SHIFT PASS: 20 chains, 12945 flops
    FOUR STATE PASS

The clone's final DEFs and netlists of both levels are byte for byte those of the
working build of runs/11 and runs/12, so the figures of those runs stand for this one.
The GDS files differ only in their write dates. At that commit ``make signoff`` also
ran the lane edge area check of runs/12, which passed; it has since been removed.

================================ ===================== =====================
Figure (sign-off report)         ``pce_lane``          ``pce_top``
================================ ===================== =====================
verdict                          SIGNOFF PASS          SIGNOFF PASS
setup slack, ``func`` slow       0.749 ns              0.821 ns
hold slack, worst corner         0.057 ns (fast)       0.109 ns (fast)
clock latency, skew (slow)       1.158 ns, 0.181 ns    2.223 ns, 0.338 ns
static IR drop                   0.046%                0.072%
power (workload)                 16.1 mW               76.2 mW
DRC violations                   0                     0
utilization                      52.8%                 (lanes and SRAMs)
cell area                        263,540 um²           328,415 um²
branches covered                 99.3%                 99.7%
mutants, all / control           90% / 80%             96.7% / 85%
cells, all levels                10,069                49,689
================================ ===================== =====================

The own checks' figures are those of the same layouts: flat setup slack 0.746 ns and
hold 0.149 ns (slow) and 0.058 ns (fast), insertion 2.457 ns and skew 0.349 ns at the
slow corner, 609 flops in each lane chain and 798 to 801 in the top's. They rest on the
flow's own extraction and are estimates.

Not covered: the ECO, which has no whole run yet; density in DRC, which the command
notes it did not check; the lanes' insides in the top's DRC and LVS, which are black
boxes there and passed in the lane's own run.
