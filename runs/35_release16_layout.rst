Release 1.6: the clock trees of both levels
===========================================

Release 1.5 (runs/34) left the top alone at 12.60 mW and the block at 76.56 mW, both
over release 1.4, and the block's flat insertion, the flat skew at fast, the lane's spare
reach and the top's branch coverage worse than release 1.4 stated them. The RTL stays as
it is. We read the power and the clock arrivals of release 1.5's layouts, changed the
clock tree settings of both levels and the top's spare margins, laid out both levels
again at four threads (eight for detailed routing), and judged each layout with the
sign-off command's ``power``, ``slack`` and ``clocks`` checks alone (``--only``, each in a
folder of its own outside the checkout) and the floorplan check. None of these is a
sign-off run; the release run (runs/36) gives the released figures.

The top's tree
--------------

Of the top's 3.92 mW in tree cells, 3.42 mW is on the free-running clock: 256 cells and
1,087 sinks. On the typical SPEF its nets carry 6.09 pF of wire and 5.57 pF of pins. The
154 ``sg13g2_buf_4`` leaves take 1.37 mW, and the 82 ``buf_8`` and ``buf_16`` above them
1.97 mW with 4.4 pF of wire. The clock stage's log gives the leaves' aim, a slew of
92.5 ps at slow that the tree builder takes from the libraries. Sign-off allows 150 ps
at typical, and release 1.5's worst register clock pin saw 57 ps there. We built the tree again from release 1.5's placed top with other aims and read the
typical power of the clock stage's result with the sign-off run's activity on estimated
wires (a scratch session; the tree row has the tree's buffers, the top row all but the
lanes):

======================================== ========= ========= ================== =======
Clock stage of release 1.5's placed top  Tree, mW  Top, mW   Latency, slow, ns  Cells
======================================== ========= ========= ================== =======
as released (aim 92.5 ps)                4.202     12.902    1.135 to 2.453     747
aim 1.5 times as slow (138.8 ps)         3.427     12.063    1.209 to 2.519     691
aim 150 ps                               3.494     12.147    1.265 to 2.712     707
aim 138.8 ps, root and branch cells      4.098     12.743    1.038 to 2.352     671
``buf_16``
======================================== ========= ========= ================== =======

The aim of 1.5 times the libraries' slew takes most of the ``buf_8`` leaves down to
``buf_2`` and ``buf_4``. On a routed top with release 1.5's lane, it took the top alone to
11.76 mW, with setup 0.864 ns and hold 0.129 ns.

The lane
--------

The lane's tree had the same aim. At 1.5 times it its clock stage estimate fell
from 2.808 to 2.465 mW in tree cells and its latency from 1.313-1.428 to 1.140-1.242 ns
at slow. Routed, at two spare cover shares:

======================= ========= ========= ========= =========== ========= ========
Cover share, aim        Power, mW Setup, ns Hold, ns  Latency, ns Skew, ns  Reach
======================= ========= ========= ========= =========== ========= ========
0.72, release 1.5       15.991    0.905     0.100     1.251       0.084     193.7 um
0.72, new aim           15.622    0.868     0.098     1.073       0.133
0.70, new aim (kept)    15.634    0.967     0.108     1.143       0.074     186.4 um
======================= ========= ========= ========= =========== ========= ========

Release 1.5 kept 0.72 over 0.70 for 0.04 mW (runs/33); the new aim makes up for that
many times over, and 0.70 keeps every register within 186.4 um of a group. The kept lane
passed a whole run (29 checks, written with ``--record``). By group
(``scripts/power_breakdown.py``):

=================================  =======  ======  =======  ======
group                              1.5, mW   cells  1.6, mW   cells
=================================  =======  ======  =======  ======
clock tree, buffers and inverters    2.491     416    2.159     412
registers                            6.957   2,436    6.937   2,436
SRAMs                                5.557       4    5.556       4
other logic                          0.929  11,692    0.927  11,835
spare share (estimate)               0.149            0.076
total, as report.json               15.991           15.634
=================================  =======  ======  =======  ======

The top with the new lane
-------------------------

The lane's shorter tree makes the top's shorter too, since the top balances its registers
to the lanes' mean latency from their timing views. Each row below is one routed top with
the kept lane; block power is the top with four lanes at 15.634 mW, and the skew is the
``clocks`` check's figure:

============================================== ========= ========= ======== ============ ========= ========
Top                                            Block, mW Setup, ns Hold, ns Latency, ns  Skew, ns  Reach, um
============================================== ========= ========= ======== ============ ========= ========
new aim                                        74.390    0.752     0.127    2.140        0.235     397.2
and the routed repair at 0.75 ns of setup      74.390    0.838     0.127    2.140        0.236     397.2
and spare margins of 40 um                     74.397    1.008     0.126    2.359        0.247     357.2
and the trunk at the largest size              74.443    1.019     0.128    2.040        0.256     357.2
and the gates at their registers (kept)        74.490    1.003     0.130    1.888        0.234     357.2
the same, aim 1.25 times the libraries'        74.913    0.923     0.119    2.092        0.235
release 1.4 (runs/32)                          76.53     0.754     0.126    2.140        0.177     372.3
============================================== ========= ========= ======== ============ ========= ========

The new aim's worst path ran from ``out_ready`` into the skid pointers, 0.752 ns. The
global route stage's hold repair, on estimated clock wires, had made ``out_ready``'s port
buffer a ``sg13g2_dlygate4sd3_1`` (0.63 ns at slow) for the output registers at the east
end, which the flow's estimate put 0.21 ns after the reference register at fast, against
0.09 ns on sign-off's extraction. The repair on the routed design now aims at 0.75 ns of
setup in the top as well as at its hold margin, and took that path to 0.879 ns.

In that top, spare group ``g14`` found no free rows within 150 um of its place after the
final global placement and moved 264 um, to the east end beside ``g16``, so a skid entry
stood 397.2 um from every group::

    spares: group g14 finds no free rows within 150.0 um, so looks within 400.0 um
    spares: group g14 at (3820.80 990.36) to (3855.36 1005.48), anchor (3588.52 1118.88)

The placer had filled the rows round the group's 25 um blockage. With 40 um, no group
leaves its rows.

The trunk from ``clk`` to the tree's first branch, four cells over about 2 mm, is part
of every sink's latency, and the builder sized it differently in each layout: ``buf_16``,
two ``inv_8`` and ``buf_8`` in one, ``buf_8``, two ``inv_4`` and ``buf_8`` in the next,
which put the lanes' clock pins at 0.85 and at 1.04 ns at slow (our own timing on the
flow's SPEF, without derates). At the largest size they stand at 0.72 to 0.73 ns. The latest
sinks were then in gated branches, such as the packer's ``bypass_low`` below its gate,
which stood 64 um from the centre of its 64 registers and reached them through three
levels. The placer leaves a gate by its enable's logic, up to 430 um from its registers'
centre (a skid entry's gate), so the clock stage moves each design gate to that centre
before the tree is built. The lanes' pins then stand at 0.62 to 0.64 ns.

Two more trials changed nothing: the tree builder's own step that evens out a built tree
kept its two rounds at the skew it started from, and allowed to copy clock gates, the
builder made no copies. At the libraries' own aim global routing left one edge over, and
at 1.25 times it the skew stayed 0.235 ns, for 0.42 mW more and hold 0.119 ns. The tree
builder's options are in ``tools/``.

After the release run (runs/36) two more trials aimed at the two skews and the fast
setup slack that still end worse than release 1.4's. Leaf clusters of at most 60 or 30 um
across widened the spread of the top's registers on the clock stage's estimates from
0.42 to 0.48 and 0.59 ns. Hold repair at the clock and global route stages without a
margin, with the routed repair's 0.13 ns left as it was, took the top to 0.561 ns of
setup and 0.123 ns of hold, and ``out_ready``'s port cell stayed a delay cell. Neither
was kept.

The kept top's power breakdown and whole run are in runs/36.

The bench
---------

The sign-off bench reached 376 of the top's 378 branches in release 1.5. One arm that no
run reached is the FIFO head multiplexer's choice of the read register for ``out_last``
(``top_out_fifo.sv`` line 272). The line below it, for ``out_data``, counted as covered,
but only because the simulator passes both arms of a conditional wider than 64 bits to a
function, so both counters rise on every evaluation. The arm is taken when a stall of
exactly four cycles ends in a frame that streams from an empty FIFO: the skid buffer then
holds four beats, the next beat goes to the memories, and the beats ahead of it have left
by the time its read reaches the read register. The run ``ready`` now ends with such a
frame, and the sign-off bench reaches 377 of 378 branches (99.7%). With the arm replaced
by ``w_last`` in a scratch copy of the RTL, the old bench passed every run tried and the
new ``ready`` run fails (frame 12's trailer is missing).

What was not run: the layouts above were not repeated at another thread count; the
clock stage's estimates are on estimated wires; the flat figures exist only for the
release run.
