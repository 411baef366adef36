Lane result check made in metal on the released top (ECO 2)
===========================================================

The second ECO adds top flag 3, ``lane_result`` (interface specification, section Result
check; plan, section ECO 2: lane result check). Its layout change is the change file
``eco/lane_result.tcl``, run by the metal-only stage on the routed top of release 1.2
(``build/pce_top/12_final.odb``, DEF ``8699bc3f``) with the ECO lane's views. The runs
below were made in the working tree, whose ``build/`` started as a copy of the release
1.2 run's build (runs/26).

The change
----------

``make eco2-top`` ran the metal-only stage in 41 s::

    metal only: 64468 cells, the same masters and places as the input after the edits
    metal only: 94 edits, 43 nets to route again
    metal only: 64468 cells, the same masters and places as the input after routing

The detailed router started from 20 violations on the rerouted nets and ended with 0,
and ``check_antennas`` found no fault. The change uses 16 spare gates and one spare
flop from the groups ``lane0`` to ``lane3`` and ``slot_s`` (eco/README.rst lists them).
No group ran short, so no cell or net is missing and the plan's group mix stands.

The first try of the target rebuilt the top from synthesis, because the copy of the
sources before the first ECO was then made from ``rtl/`` with only that ECO's patches
taken back, so it held the second ECO's RTL. That top overflowed global routing and the
build was put back from the release copy. Make now takes back both ECOs' patches,
newest first, and the state between them has a copy of its own (``build/pre_eco2``).

Earlier layouts
---------------

``make final eco-lane`` in an empty build folder, from the sources after the change,
gave final layouts equal to release 1.2's byte for byte (``cmp`` against the release run's
build):

==================================== ========
File                                 Result
==================================== ========
``pce_lane/12_final.def``, ``.gds``  equal
``pce_top/12_final.def``, ``.gds``   equal
``pce_lane_eco/12_final.def``, GDS   equal
==================================== ========

The RTL copies hold to their lists: ``make rtl-freeze`` passed for ``rtl/``
(``rtl/freeze.sha256``), ``build/pre_eco2/src/rtl`` (``eco/pre_eco2.sha256``, the list of
release 1.2) and ``build/pre_eco/src/rtl`` (``eco/pre_eco.sha256``).

Sign-off of the changed top
---------------------------

``signoff/pce_top_eco2.toml`` was run in parts, each with ``--only`` and its own
``--out``, before the release run. First the checks that judge the change::

    PASS  structure    6 of 6 items passed, 11 s
    PASS  equiv        6 of 6 items passed, 29 s
    PASS  frozen       5 of 5 items passed, 46 s
    PASS  rtl          7 of 7 items passed, 112 s
            note: not a full proof: 32 of 11203 compare points rest on 20000 random cycles (u_packer.u_crc.state[0], ...)

``frozen`` kept ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``
with 0 changes each: cells added 0, removed 0, resized 0, moved 0, nets rerouted 54. The
router rerouted 11 nets beside the 43 that the change touched. ``equiv`` compared the
changed top with the RTL after the change synthesized again (9,783 cells against
9,740 in release 1.2's synthesis), in which the flag is ``u_err_ctrl.result_flag`` and
in the layout the spare flop ``spare_slot_s_00``.

Then the figures that ``runs/signoff.csv`` records, with ``--record`` (``size``,
``placement``, ``routing``, ``power``, ``slack``, ``constrained``, ``exceptions``, and
``bench`` in a run of its own), and the rest::

    PASS  gatesim      24 of 24 items passed, 86 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 175 s
    PASS  crossings    2 of 2 items passed, 176 s
    PASS  electrical   19 of 19 items passed, 176 s
    PASS  corners      12 of 12 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 188 s
    PASS  macros       11 of 11 items passed, 189 s
    PASS  clocks       10 of 10 items passed, 455 s
    PASS  sdc          20 of 20 items passed, 456 s
    PASS  ir           2 of 2 items passed, 965 s
    PASS  lvs          11 of 11 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 3197 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail pce_lane: build/signoff/pce_lane_eco/report.json says PASS, but changed since: rtl/pce_top.sv, rtl/top_err_ctrl.sv

``drc`` ran the kit's extra rules too, since the run was not a release. ``levels`` read the
ECO lane's report of release 1.2, whose extra bench had read the top's RTL from ``rtl/``.
Release 1.2's configuration of the ECO lane thus met the RTL after the change, as review
M2 foresaw for its design file: the extra bench of ``signoff/pce_lane_eco.toml`` now reads
the copy in ``build/pre_eco2`` too, and the release run makes the ECO lane's report again.
``goals`` could not run, since the checks whose figures it judges were left out.

``gatesim`` ran the twelve runs of the sign-off bench on the synthesized and the final
netlist, so flag 3 stayed 0 in every trailer of the ``workload`` and ``overflow`` runs
on the changed layout (review M1).

The first run of the remaining checks had ``mutants`` fail: the extra bench then held
the run ``lane_result``, whose forces name ``pce_tb.dut.u_lane0.res_valid``, and the
mutant check's design is flattened into one module in which no lane port is left::

    ERROR mutants      0 of 1 items passed, 509 s
            error run: the bench does not build: %Error: tb/pce_lane_result.sv:90:33: Can't find definition of 'u_lane0' in dotted scope/variable: 'pce_tb.dut.u_lane0'

The run left the extra bench, which keeps the white-box files as in release 1.2, and the
check was run again::

    PASS  mutants      2 of 2 items passed, 405 s
            note: survivor 92 (control): rtl/lane_cm_median.sv:88: u_lane0.u_cm_median.in_valid stuck at 1 ...
            note: survivor 100 (control): rtl/top_packer.sv:297: u_packer.w_last is never reset
            note: survivor 111 (control): rtl/lane_regs.sv:102: u_lane0.u_regs.is_memory stuck at 0

The survivors are release 1.2's three. The draw held no mutant of the new logic, so four
faults of it are kept as cases in ``tests/cases/whitebox`` (``lane_result_*``), each of
which the bench fails (``scripts/whitebox_cases.sh``, about 110 s a case)::

    pass  lane_result_lane3_valid (111 s): test=lane_result fails with: trailer lane_result flag 0, expected 1
    pass  lane_result_never_cleared (103 s): test=lane_result fails with: trailer lane_result flag 1, expected 0
    pass  lane_result_trailer_event_lost (108 s): test=lane_result fails with: trailer lane_result flag 0, expected 1
    pass  lane_result_due_early (112 s): test=workload fails with: trailer lane_result flag 1, expected 0

Bench
-----

``tb/run.sh`` on ``rtl/`` passed 14 runs of 14 and the white-box run ``frame_access``
(``lane_result`` in about 2 s). On the RTL of release 1.2 only ``lane_result`` failed,
with 42 mismatches, all ``trailer lane_result flag 0, expected 1`` (``make
eco2-bench-bad``); on the RTL before the first ECO the eight gain code 2 runs and
``lane_result`` failed (``make eco-bench-bad``). ``scripts/netlist_bench.sh`` ran
``lane_result`` and ``workload`` on the routed netlists of the changed top and the ECO
lane (Verilator build 224 s, runs 9 s and 6 s, both passed), and ``lane_result`` failed
on the top before the change with the same 42 mismatches. The four-state check passed on
``rtl/`` with trailer bit 99 known in both modes and failed its three bad cases, the new
one with the flag's register left without reset (review M3).

The floorplan check on the changed top with ``FLOW_SPARE_CHANGE=eco/lane_result.tcl``
passed, with::

    PASS spare use: 17 used in 5 groups (lane0 2, lane1 3, lane2 3, lane3 3, slot_s 6), 391 free, fewest 18 in slot_s, 17 cells in eco/lane_result.tcl

and its bad case, the change file without the bit 99 mux, failed on ``spare ties`` and
``spare use``.

Before and after
----------------

Sign-off figures are those of the record runs; the new paths and the flow's figures are
the router's on its own extraction (the metal-only stage's timing report).

=================================================== ============= =============
Figure                                              Release 1.2   After ECO 2
=================================================== ============= =============
setup slack, top, ``func``, sign-off                0.330 ns      0.329 ns
hold slack, top, sign-off                           0.123 ns      0.123 ns
setup / hold, top, flow                             0.541 / 0.100 0.540 / 0.100
setup from lane 0's outputs, flow                   6.254 ns      4.482 ns
``shift`` setup, top, flow                          16.741 ns     16.741 ns
power, block, typical, sign-off                     79.12 mW      79.12 mW
wire length, top, sign-off                          1.7304 m      1.7399 m
timed endpoints, sign-off                           14,992        14,996
spare cells used                                    0             17 (16 gates, 1 flop)
cells added, removed, moved                         –             0, 0, 0
nets rerouted (frozen)                              –             54
=================================================== ============= =============

================================================ ============== ============
New path, flow                                   Setup, slow    Hold, fast
================================================ ============== ============
into the flag, ``spare_slot_s_00/D``             2.888 ns       0.280 ns
into ``u_packer.p1_data[99]/D``                  3.188 ns       0.171 ns
through lane 1's valid compare                   4.482 ns       0.738 ns
through lane 3's sof compare                     4.173 ns       0.662 ns
through the ``header_due`` buffer                3.832 ns       1.063 ns
================================================ ============== ============

Not checked here
----------------

The whole run of ``pce_top_eco2`` with ``--release``, flat timing and clock insertion with the ECO lane, the IR drop of both
levels, the scan shift through the changed top and the hand-off are the release run's
(runs/28). The ``lane_result`` run reaches the sign-off command's mutant check only
through the four kept faults above, and gate-level simulation only through the project's
netlist script, at zero delay.
