Port buffers at both levels
===========================

A sign-off run of the routed lane at 2,220 x 700 um (2026-12-24, the logic, timing,
layout and decks groups, ``build/snap1/so``) failed the electrical check on its ports::

    FAIL  electrical   18 of 19 items passed, 81 s
            fail port_buffers: 67 ports meet logic with no buffer or pad between: cfg_addr[0], cfg_addr[10], cfg_addr[11], cfg_addr[12], cfg_addr[13] and 62 more

Sign-off wants a buffer or pad at each port that switches, so that what a port drives
or loads is one known cell. The lane registers every data port right at its pin, so
most inputs went straight into a flip-flop and most outputs came straight from one.
The ports that passed were those where repair had already put a buffer on a long or
heavily loaded net. The top registers its ports the same way, so it got the same
change.

Fix
---

The placement repair stage of both levels now starts by buffering every port with an
``sg13g2_buf_4``, before the design repair and the setup and hold repair. Ports that
already drove buffers are left out by the buffering command (``rst_n`` in the lane,
whose net fanned out to three buffers), so the stage puts one in by hand on each port
that still meets more than one cell or a cell that is not a buffer. The clock port gets
its buffer from the tree, and the lane's unread ``test_mode`` needs none.

From the repair logs of the rebuilt levels (``build/pce_*/logs/7_repair.log``)::

    pce_lane: Inserted 57 sg13g2_buf_4 input buffers.
              Inserted 57 sg13g2_buf_4 output buffers.
              port buffer: rst_n
    pce_top:  Inserted 87 sg13g2_buf_4 input buffers.
              Inserted 150 sg13g2_buf_4 output buffers.

Later repair may resize a port buffer or put a delay cell between it and an output
port for hold (the top's ``scan_out`` ports), and the antenna repair may add a diode
on a port net. A delay cell is a buffer by its function, and sign-off sets diodes
aside.

Results
-------

The lane's figures are from the two sign-off runs, before (``build/snap1/so``) and after
(``build/signoff/lane_layout``, see the record of that run). The top's are from its
sign-off run of this step (``build/signoff/top_layout``).

=============================== ==================== ==================== ====================
Figure                          lane, before         lane, after          top, after
=============================== ==================== ==================== ====================
ports with no buffer            67                   0                    0
electrical check                18 of 19 passed      19 of 19 passed      19 of 19 passed
setup slack, ``func`` slow      0.472 ns             0.749 ns             0.821 ns
hold slack, worst               0.050 ns             0.057 ns             0.109 ns
cell area                       263,121 um²          263,540 um²          328,415 um²
=============================== ==================== ==================== ====================


Unchecked
---------

The top was not run through sign-off before the change, so the table has no column
for it before. The
insert-by-hand path for outputs never ran in these builds, since the buffering command
took every output. It was tried once on the lane's stitched layout with the outputs
left to it, and buffered all 57 (``build/flowdev/pb/repair_outputs.tcl``). Each port
buffer adds one cell delay to the paths at the boundary. The flat timing of the top
with its four lanes (``make flat-timing``, the flow's own extraction, ``build/flat``)
passed in both modes at both corners after the change: setup 0.746 ns and hold
0.149 ns at slow, hold 0.058 ns at fast in ``func``, with the worst hold into a lane
0.107 ns (``u_lane2``, fast).
