Top at the release 1.1 outline
==============================

The top was built at 4,093.60 x 2,046.80 um on the views of the lane of run 21, from
the same synthesized netlist as release 1.0 (9,748 cells), with the FIFO SRAMs in one
row (plan, section Floorplan). Every layout below was judged at global routing; the
flow stops there when the final route overflows. The first layout followed the
plan as reviewed: a 300 um slot (600 um after review finding O4), 40 um gaps within
the pairs and the row in the spine's middle.

Overflow in the pair's gap
--------------------------

The first layout left 193 gcell edges over in the first route and 201 after repair,
every one in the 40 um gap between ``u_fifo0`` and ``u_fifo1`` (x = 1,021 to 1,061 um,
the SRAMs' full height)::

    violation type: Vertical congestion
        srcs: net:_06245_ net:clknet_0__00526_ net:clknet_0__00530_ ... net:net2295
        comment: capacity:18 usage:24 congestion:6
        bbox = (1044.0000, 1123.2000) - (1051.2000, 1130.4000)

The nets were the roots of 16 gated clock trees and repair buffers. The layout picture
and the cell places showed the cause: the 512 last-beat marks and their 16 clock gates
stood at x = 750 to 1,422 um, split between the two bands around the gap, so their
clock trees crossed the row there. The read and write slices were not at their SRAMs
either (``held_data`` from x = 1,386 um): the scan swap replaces each flop by a new
instance and had dropped the floorplan's place. The scan swap now keeps a placed
flop's place and orientation, and the slices' rows take the rows' orientation (one
run stopped at the grid with 128 unconnected flops, placed N in FS rows).

With the slices held and the gap closed to the two halos (30 um), the marks moved into
the slot (x = 2,070 to 2,362 um), but 169 edges were still over in the gap, now with
the configuration loader's lane buses, whose registers stood west of the slot beside
lanes 0 and 2, crossing the row there, and 12 at the slot's south-west corner. The gap
was therefore made a real way across: 80 um, kept free of cells by a placement
blockage, and the row was moved north so that the south band, which carries the west
pair's write, read and bypass data, is the wider. That left 2 edges.

The last edges
--------------

The remaining edges sat at SRAM corners, each one track over the reserve with free
tracks left (``GRT-9010``). Each layout below changed one thing:

===================================================== ============================== ========
Change                                                Where the overflow remained     Edges
===================================================== ============================== ========
row 135 um from the south lanes (bands 134.9 / 85.8)  ``u_fifo3``'s north-east corner 1
                                                      (capacity 8, the SRAM covering
                                                      part of the routing cell)
north edge 0.8 um above a routing cell's edge         slot's south-west corner, 1
                                                      beside ``u_fifo1`` (18 / 19)
halo regions with a lower reserve (command only cuts  both slot corners                9
capacity; taken back)
SRAM edges facing the slot on routing cells' edges    slot's south-west corner         1
Metal2 reserve 0.5 in the top                         both slot corners                3
Metal2 reserve 0.4 in the top                         first route clean; after repair  2
                                                      the south-west corner
west pair's east edges just inside a routing cell     south band under ``u_fifo1``'s  2
                                                      east end (horizontal)
row 140 um from the south lanes, Metal3 reserve 0.25  first route 2; after repair 0   0
===================================================== ============================== ========

The top's Metal2 and Metal3 reserves are lower than the lane's because the spine's
rows are about one third filled, so few cell pins compete for those layers; the spine's
worst cut needs its horizontal tracks. In the last layout the route after repair
ended without overflow, yet its report held two markers: the router copies an earlier
route's markers into a later route's report (``GRT-1279``). The flow now clears the
first route's markers before the route after repair, prints the first route's count
and fails only on the final route, which is the stage's result.

Result
------

============================== ===================
Figure (flow, final stage)     release 1.1
============================== ===================
die                            4,093.6 x 2,046.8 um
spine rows filled              34.0% (11.6% in 1.0)
setup, ``func``, slow          0.734 ns
hold, ``func``, fast           0.100 ns
setup, ``shift``, slow         16.746 ns
overflow after repair          0
router violations              0
============================== ===================

Release 1.0's top read 0.745 ns of setup and 0.100 ns of hold slack in sign-off
(runs/20); this layout's sign-off figures are in the release record.

The worst setup path at the final stage runs from the loader's read pointer to the
enable of a lane port's clock gate. The
flow's extraction gave these classes of path (``func``, setup at slow, hold at fast):

======================================== ================= ==============
Paths                                    Setup, slow       Hold, fast
======================================== ================= ==============
FIFO read, ``A_DOUT`` to its read slice  0.968 to 1.147 ns 2.117 ns
FIFO write data to ``B_DIN``             6.727 ns          0.158 ns
FIFO address and enables                 4.439 ns          0.124 ns
read slices to the output stage          2.733 ns          0.100 ns
lane results to the packer               6.477 ns          0.224 ns
top to the lanes' inputs                 5.179 ns          0.167 ns
``out_ready`` (to ``skid_count[2]``)     1.004 ns          0.252 ns
======================================== ================= ==============

The placer put the read and write slices along their SRAMs' pin edges, the marks,
pointers and packer in the slot, and the output stage (skid buffer, output register,
skid count) in the south band under ``u_fifo3`` and the east end, 0.5 to 0.9 mm from
the east pins. The floorplan check passed on the placed and the routed top.

Not checked in this run: sign-off (the whole runs follow in the release record).
