Metal-only change trial on the routed top
=========================================

The metal-only stage (``flow/common/metal_only.tcl``, ``make metal-only``) was tried on
the routed top with the release 1.2 spare cells, with a change that leaves the function
as it is (``tests/cases/metal_only/slot_bypass.tcl``): the repair buffer ``rebuffer2222``
is bypassed by ``spare_slot_s_16`` and ``spare_slot_n_16`` in series, its input goes to
the tie-low net ``spare_slot_s_lo4`` and its output is left open, and the spare flop
``spare_slot_s_00`` takes its data input from ``rebuffer2222``'s input net in place of
``spare_slot_s_lo0``. Nothing of the trial is part of the release.

On the released top
-------------------

The trial that counts ran on the released top (DEF ``8699bc3f``, equal byte for byte to
the release run's, runs/26), in the working tree's build, where the input net is
``_03917_``::

    make metal-only METAL_CHANGE=tests/cases/metal_only/slot_bypass.tcl

The stage checked the change file's four ``expect`` lines, applied its 8 edits, found the
same 64,468 cells in the same places after the edits and after routing, routed the 6
touched nets again and left no router violation and no antenna fault, in 28 s. The
flow's timing of the changed top equals the released top's (``func`` setup 0.541 ns at
the slow corner).

A scratch configuration outside the checkout held the top's limits, the trial's DEF and
GDS, the top's synthesized netlist, the lane's views and whole-run report, and a
``[frozen]`` table that starts from the released DEF and keeps ``base_layers``,
``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline`` and the
layers TopMetal1 and TopMetal2. Its DRC deck was the release's (``decks.extra_rules`` set
to false), since the kit's extra rules take over an hour on the top and run on the
released top in runs of their own. The run with
``--only frozen,equiv,routing,antenna,drc,lvs,slack,electrical -j 3``::

    PASS  antenna      1 of 1 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  electrical   19 of 19 items passed, 183 s
    PASS  slack        48 of 48 items passed, 186 s
    PASS  frozen       9 of 9 items passed, 208 s
    PASS  routing      6 of 6 items passed, 731 s
    PASS  drc          3 of 3 items passed, 1466 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 1533 s
    figures: wire_length_um=1.7308e+06 period_ns=8.695 setup_slack_ns=0.3303 hold_slack_ns=0.12328
    SIGNOFF PARTIAL slot_bypass (not signed off): 8 passed; not run: lock, design, ...

``frozen`` found no cell added, removed, resized or moved and 8 nets rerouted, and every
other item (placement, clock tree, ports, pins, pin order, outline, both top metals)
unchanged. The setup and hold slack equal the released top's sign-off figures.

The failing case, ``tests/cases/metal_only/add_buffer.tcl``, is the same change with one
``sg13g2_buf_1`` put between the two spare inverters by a session of its own, outside
the stage (which refuses to add a cell), with the row filled again and the nets routed.
``--only frozen`` on it::

    FAIL  frozen       8 of 9 items passed, 41 s
            fail base_layers: 5 changes: FILLER_62_4276 (sg13g2_fill_8 gone from 2057.28 1054.62 R0),
            FILLER_62_4284 (sg13g2_fill_1 gone from 2061.12 1054.62 R0), FILLER_62_4276 (sg13g2_fill_4 new
            at 2057.28 1054.62 R0), FILLER_62_4280 (sg13g2_fill_1 new at 2059.2 1054.62 R0),
            slot_bypass_extra (sg13g2_buf_1 new at 2059.68 1054.62 R0)
    SIGNOFF FAIL slot_bypass_added (not signed off): 0 passed; failed: frozen; ...

================ =========== =========== ============= =========== ======
Trial            cells added cells moved nets rerouted base_layers frozen
================ =========== =========== ============= =========== ======
slot bypass      0           0           8             0 changes   PASS
with a buffer    1           0           8             5 changes   FAIL
================ =========== =========== ============= =========== ======

First trial, on an earlier top
------------------------------

The stage was first tried on a copy of an earlier build of the top with spare cells (DEF
``3d9a2d89``), whose spare flops still had open clock pins (runs/24). There the input net
was ``_03912_``. The top's routed database and DEF, its synthesized netlist, the lane's
views and the lane's sign-off report were copied into a scratch folder (SCRATCH below)::

    make metal-only BUILD=SCRATCH/build METAL_INPUT=SCRATCH/input/pce_top/12_final.odb \
      METAL_LANE_VIEWS=SCRATCH/input/pce_lane/views METAL_CHANGE=SCRATCH/slot_bypass.tcl

The target took 26 s, the stage itself 6 s. It found the 4 connections that the change
file expects, applied its 8 edits, found the same 64,126 cells in the same places after
the edits and after routing, and routed the 6 nets whose pins changed again. The router
rerouted one more net, ``_00333_``, beside them and left no violation and no antenna
fault. The flow's own timing of the changed top equals that of the released top in the
same setup: ``func`` setup 0.958 ns and hold 0.185 ns at the slow corner, hold 0.100 ns
at the fast, ``shift`` setup 17.019 ns. A second run of the target gave the same DEF,
netlists, SPEF and GDS byte for byte.

The first change file had no ``expect`` lines. Applied to the released top (DEF
``8699bc3f``), it ran through without an error, although there ``rebuffer2222`` reads ``_03917_``, so the bypass would have
changed the function. The stage now checks the ``expect`` lines before any edit, and on
that build it stops with ``rebuffer2222/A is on _03917_, not _03912_: the change was
written for another layout``. On that earlier top the stage and the change file with
those lines gave the same outputs as before, byte for byte, so the sign-off runs below
stand for them. The committed change file names the released top's nets.

Its sign-off
~~~~~~~~~~~~

A scratch configuration held the top's limits, the trial's DEF and GDS, the released
top's synthesized netlist, the copied lane views and a ``[frozen]`` table that starts from
the released DEF and keeps ``base_layers``, ``placement``, ``clock_tree``, ``ports``,
``pins``, ``pin_order``, ``outline`` and the layers TopMetal1 and TopMetal2. It was run
with ``--only frozen,equiv,routing,antenna,drc,lvs,slack,electrical -j 4``.

In the first run ``frozen``, ``equiv``, ``routing``, ``antenna``, ``slack`` and
``electrical`` passed, and ``lvs`` failed after 6,052 s::

    ERROR lvs          11 of 12 items passed, 6052 s
            error inside/pce_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The lane's sign-off report in the scratch build was one of the lane before the spare
cells, so it judged another lane GDS. A ``--only levels`` run on the same configuration
said so (``fail pce_lane: no run of its own has judged this GDS``). The stage and the
trial's layout were not at fault. The run was stopped while ``drc`` was still running,
and started again with the report of the lane's whole run on the lane with spare cells
(PASS, lane GDS ``a309ca31``), which ``levels`` then accepted::

    PASS  antenna      1 of 1 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 97 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
    PASS  electrical   19 of 19 items passed, 130 s
    PASS  slack        48 of 48 items passed, 147 s
            note: timed by the project's Liberty views as given, not flat: pce_lane
    PASS  frozen       9 of 9 items passed, 169 s
    PASS  routing      6 of 6 items passed, 747 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  lvs          11 of 11 items passed, 1355 s
            note: black boxes, not checked inside: pce_lane (passed in SCRATCH/input/signoff/pce_lane/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 2621 s
            note: black boxes, not checked inside: pce_lane (passed in SCRATCH/input/signoff/pce_lane/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    figures: wire_length_um=1.7249e+06 period_ns=8.695 setup_slack_ns=1.0098 hold_slack_ns=0.090842
    SIGNOFF PARTIAL pce_top_slot_bypass (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``frozen`` found no cell added, removed, resized or moved, and 7 nets rerouted (the 6
nets of the change and ``_00333_``). Every cell, fill included, the clock tree, ports, pins,
outline and both top metals are unchanged. The verdict is PARTIAL because of ``--only``,
and every check that was asked for passed. The same configuration on the released DEF
and GDS, with ``--only slack,electrical``, gave the slack before the change:

=============================== ========== ==========
Sign-off figure                 released   changed
=============================== ========== ==========
setup slack, func, slow         1.0098 ns  1.0098 ns
hold slack, func, slow          0.2512 ns  0.2511 ns
hold slack, func, fast          0.0908 ns  0.0908 ns
setup slack, shift, slow        16.996 ns  16.996 ns
router violations, DRC markers  –          0, 0
=============================== ========== ==========

A second trial added one cell to the same change: a scratch session, outside the stage,
put an ``sg13g2_buf_1`` between the two spare inverters, placed it in place of fill, filled
the row again and routed its nets. The stage refuses such a change by itself. A copy of it
that made a cell after the edits stopped with ``cells differ from the input after the
edits: 1 added (probe_added)``, and it stops in the same way on a moved filler. The sign-off
command's ``frozen`` failed on the second trial's DEF, as it must::

    FAIL  frozen       8 of 9 items passed, 41 s
            fail base_layers: 40 changes: FILLER_61_4275 (sg13g2_fill_8 gone from 2056.8 1050.84 MX), FILLER_61_4283 (sg13g2_fill_8 gone from 2060.64 1050.84 MX), FILLER_61_4291 (sg13g2_fill_8 gone from 2064.48 1050.84 MX), FILLER_61_4299 (sg13g2_fill_8 gone from 2068.32 1050.84 MX), FILLER_61_4307 (sg13g2_fill_8 gone from 2072.16 1050.84 MX) and 35 more
    SIGNOFF FAIL pce_top_slot_bypass_added (not signed off): 0 passed; failed: frozen; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Its ``placement`` item passed, since it leaves the fill aside and no other start cell
moved or went, while ``base_layers`` counts the new buffer and the fill cells removed and
placed again.

================ =========== =========== ============= =========== ======
Trial            cells added cells moved nets rerouted base_layers frozen
================ =========== =========== ============= =========== ======
slot bypass      0           0           7             0 changes   PASS
with a buffer    1           0           8             40 changes  FAIL
================ =========== =========== ============= =========== ======

Not checked
-----------

The runs left out the bench, gate simulation, structure, crossings, placement, grid,
power, IR drop, clocks and the project checks, so the scan shift simulation through the
changed chain and flat timing with the lanes were not run. Equivalence compares the
functional mode only, with ``scan_en`` and ``test_mode`` low, so the spare flop's new
captured value in a scan test is seen by no check. The stage was not tried on a lane,
whose released layout is the ECO lane's (``METAL_INPUT`` then names
``build/pce_lane_eco/12_final.odb``), and the top's timing views from the stage were
written but not compared with the released ones. On the released top the kit's extra DRC
rules were not run on the changed layout; they passed on the earlier top's trial and on
the released top itself.
