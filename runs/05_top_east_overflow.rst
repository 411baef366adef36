Top global route: overflow beside the east pins
===============================================

The first top at 4,540 x 2,270 um placed the FIFO SRAMs 750 um east of the east lanes'
west edge. Their east end was then at 4,456.37 um, which left 84 um between the FIFO
and the east die edge for the output stage: the output register, the skid entries and
131 east pins with their buffers. Global routing of that top (2026-12-24,
``build/flowdev/step3/full2.log``) overflowed there, and the flow stopped::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          310713         31046            9.99%             0 /  1 / 22
    Total          2854596        259917            9.11%             0 /  1 / 22
    global route: 7 gcell edges overflow, see build/pce_top/reports/congestion.rpt

All the overflow was vertical on Metal2, and the tightest area lay at x = 4,478 to
4,507 um, y = 1,195 to 1,224 um, between the east FIFO SRAMs and the east pins.

Cause and fix
-------------

The output stage's cells and the wires from the FIFO's read ports to the east pins
shared a strip of 84 um, where Metal2 is also held back for pin access. Moving the FIFO
rows 50 um west, to 700 um east of the east lanes' west edge, gives the output stage
134 um. The FIFO still starts east of the packer, which serves the east lanes' pins in
their first 700 um. With that setting the top routed with no overflow
(``build/flowdev/step3/full4.log``).

A run in between (``build/flowdev/step3/full3.log``) still overflowed at two Metal2
edges, at x = 3,773 um, in the gap between the two SRAMs of a row. Its log does not
show which settings it had, so we draw no conclusion from it.

A reproduction on 2026-12-24 with the present flow, port buffers included, and the FIFO
put back at 750 um (``build/flowdev/repro/ovf``) overflowed at one Metal2 edge beside
the east pins (x = 4,514 um, y = 1,210 um), and at none with 700 um.

=============================== ==================== ==================== ====================
Figure                          FIFO at 750 um       reproduction, 750 um FIFO at 700 um
=============================== ==================== ==================== ====================
FIFO east end                   4,456.37 um          4,456.37 um          4,406.45 um
room for the output stage       84 um                84 um                134 um
overflowing gcell edges         7                    1                    0
Metal2 edges over capacity      22                   1                    0
=============================== ==================== ==================== ====================

The last column is the present top (``build/pce_top/logs/10_groute.log``), whose final
congestion report reads ``Total  2924346  247038  8.45%  0 / 0 / 0``.

Unchecked
---------

The flow stops at any overflow, so the overflowing tops were never detail-routed, and
their timing after global route was not looked at.
