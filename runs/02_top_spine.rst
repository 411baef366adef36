Top spine and the FIFO stack
============================

The plan's first cut of the top was 4,540 x 2,270 um with the 835 um lane, which leaves
a spine of 2,270 − 2 x 835 − 2 x 25 = 550 um between the north and south lanes. The
spine must hold the output FIFO, two rows of two-port SRAMs (219.77 um tall) around the
110 um register channel, with a halo above and below. Without any halo the stack is
already 549.54 um, and with the 15 um halo that the floorplan keeps around every macro
it is 579.54 um.

The top's outline is derived from the lane's abstract and the SRAM's LEF when the
floorplan is built, and the derivation stops when the spine is short. Run with the
planned 25 um east and west margins and the 835 um lane abstract (a reproduction on
2026-12-24, ``build/flowdev/repro/spine/run.log``)::

    outline: the spine of 550.00 um can't hold the FIFO stack of 579.54 um

Cause and fix
-------------

The plan had fixed both the 2:1 ratio and the margins, which leaves the spine no room
to grow. The ratio is the specification's, so the margins give way: the derivation
takes the die height from the lanes, the 25 um margins to the north and south edges
and the FIFO stack with its halo, and widens the east and west margins until the die
is 2:1 again. The same reproduction with the derivation as built::

    repro: die 4600.00 x 2300.00 um, edge margin 55.00 um, spine 580.00 um, stack with halo 579.54 um

The top was then placed at 4,600 x 2,300 um on the 835 um lane (``build/flowdev/all.log``,
2026-12-23), with every FIFO SRAM at least 15 um from the lanes. Once the lane was cut
to 700 um, the same derivation gave 4,540 x 2,270 um with an 820 um spine, so the margins
are back at 25 um and the stack has about 135 um above and below it.

================================ ================== ================== ==================
Figure                           planned            835 um lane        700 um lane
================================ ================== ================== ==================
die                              4,540 x 2,270 um   4,600 x 2,300 um   4,540 x 2,270 um
east and west margins            25 um              55 um              25 um
spine                            550 um             580 um             820 um
FIFO stack with 15 um halo       579.54 um          579.54 um          579.54 um
================================ ================== ================== ==================

Unchecked
---------

The failing case is a reproduction with the derivation's margin held at 25 um. No log
of a top floorplan built at 550 um was kept.
