Hold at the lane's SRAM inputs after routing
============================================

The first routed lane (2,220 x 835 um, 2026-12-23) met hold on the estimated wires at
placement, after the clock tree and at global route, and missed it on the extracted
wires after detailed routing. The misses were at the SRAM data and address inputs,
which need 0.85 to 0.98 ns of hold at the slow corner and 0.34 to 0.36 ns at the fast
one (the plan, section Timing), so each input carries a chain of delay cells whose wires
the estimates see poorly.

We measured the gap between the estimates and the extraction on that lane. At the SRAM
inputs the placement estimates read hold 0.28 ns better than the extracted wires, and
the global route estimates 0.49 ns better. Those two figures were written into the tool
notes at the time. The timing reports of the failing run were overwritten when the
stage was run again, so its worst hold slack is not given here.

Cause and fix
-------------

Hold repair at placement, after the tree and at global route works on estimates, and
the estimates were too kind at exactly the pins where hold is tight. Two changes
followed:

- Hold is repaired with a margin of 0.1 ns at each of those three stages, at both
  corners.
- After detailed routing the stage extracts the wires and repairs hold again on the
  extraction with a margin of 0.05 ns, then routes the touched nets. The repair command
  that does this is named in the tool layer, and the detailed route stage sources it.

The present lane (2,220 x 700 um, rebuilt on 2026-12-24 with the port buffers) shows
both steps in its detailed route log (``build/pce_lane/logs/11_route.log``)::

    worst slack min 0.05
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   0.048 |   0.000 | u_var.u_macro/B_DIN[27]
        final |       0 |       1 |            0 |    +0.0% |   0.057 |   0.000 | u_mean.u_macro/B_DIN[28]

The first line is the hold slack on the extracted wires before the routed repair,
which the margins at the earlier stages now keep positive. The repair adds one delay
cell to bring the last endpoint above its 0.05 ns margin.

=================================== ========================= =========================
Hold, lane SRAM inputs              first routed lane         lane of 2026-12-24
=================================== ========================= =========================
estimate at placement vs extraction 0.28 ns too kind          (not measured again)
estimate at global route            0.49 ns too kind          (not measured again)
extracted, before routed repair     missed (figure not kept)  +0.048 ns
final, fast corner, ``func``        met after the fix         +0.058 ns
=================================== ========================= =========================

The final figure is from the flow's timing report of the routed lane
(``12_final_timing_func.txt``: ``func fast ... hold_wns 0.058``). Sign-off extracts
the wires again with its own rules (about 11% apart per corner); its hold figure for
the lane is in the record of this step's sign-off run.
