Ajloun-PCE integration notes
============================

``pce_top`` is a hard block of 4,540 x 2,270 um with one clock, one reset and the
ports of the interface specification. This page is for the chip team that places it.
The ports, the packet formats and the cycle rules are in the interface specification;
the plan gives the floorplan, clocking and budgets.

Hand-off views
--------------

``make final`` builds both levels to GDS and writes the views of each level to
``build/LEVEL/views/`` (``make top-views`` builds the top's alone). The views of the
top come from the routed top, those of the lane from the routed lane, and every file
below is rebuilt from the repository and the installed tools.

=============================== ===========================================================
View                            Made by
=============================== ===========================================================
GDS (``pce_top.gds``)           the flow's final stage, merged with the cells', SRAMs' and
                                lanes' GDS
LEF abstract (``pce_top.lef``)  the flow's views stage, from the routed layout
Liberty, slow / typical / fast  one session per corner, from the routed layout's extracted
(``pce_top_slow.lib`` ...)      wires, with no driving cell in the SDC
netlist (``pce_top.v``)         the final stage, with scan chains stitched
SPEF (``pce_top.spef``)         the final stage, from the flow's extraction; the sign-off
                                command extracts its own
SDC                             ``constraints/pce_top.sdc`` with ``constraints/pce_clock.tcl``,
                                mode chosen by ``SIGNOFF_MODE`` (``func`` or ``shift``)
=============================== ===========================================================

The top's Liberty gives a clock-to-output of 4.12, 2.65 and 1.82 ns at ``out_valid``
at the slow, typical and fast corners (views of the layout of commit ``fae19b6``).
The SPEF holds the top's own wires only; the lanes' are in the lane's
``pce_lane.spef``, to be read with ``-path`` for each lane instance in a flat analysis.

Placement
---------

The pixel inputs, ``clk``, ``rst_n`` and the test ports are on the west edge, along the
spine, with ``clk`` at the spine's centre. The output stream is on the east edge. Signal
pins are on Metal2 and Metal4. The block routes signals on Metal1 to Metal5 only, so
TopMetal1 and TopMetal2 above it carry the block's grid, which the chip feeds from its
own TopMetal2 straps. The neighbours share the clock root with the block.

Clock and reset
---------------

``clk`` is 115 MHz in functional mode and 25 MHz in scan shift. The block's own tree
takes about 2.4 ns from the ``clk`` pin to the latest register at the slow corner,
within the 5.1 ns allowed, and the port budgets count from the mean clock arrival at the
port registers. ``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer inside the block. Hold it low for at least two clock cycles. With
``test_mode`` high the synchronizer is bypassed.

Port timing
-----------

======================= =============================================================
Ports                   Budget, functional mode
======================= =============================================================
``pix_*``               input delay 3.9 ns
``out_ready``           input delay 4.3 ns
``out_valid``,          output delay 3.5 ns
``out_data``,
``out_last``
every other port        input 3.9 ns, output 3.5 ns
======================= =============================================================

Minimum delays are 0 ns, the driver is ``sg13g2_buf_4`` and the load 10 fF. In scan shift
every input gets 45% of the 40 ns period and every output 40%.

Bring-up
--------

The SRAM contents are undefined after power-up and survive reset. Before the first
frame, load each lane's six constant fields for all 512 pixels and, before the first
dark frame, the pedestal mean and variance of each pixel, with configuration packets on
lane 0 in a gap long enough for them. Then set the reciprocal, the clip factor, the
least clip distance and the tracking shift. A status packet reads back the block's frame
and packet counters.

Test
----

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) every register lies on one of 20
chains from ``scan_in[i]`` to ``scan_out[i]``: 16 lane chains of 609 flops and four top
chains of 798 to 801 flops (scan shift simulation on the final netlists). ``scan_out``
carries no defined value in functional mode.
