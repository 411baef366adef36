Lane at 2,220 x 835 um
======================

The first cut of the lane outline was 2,220 x 835 um, sized from the early estimate of
about 18,000 cells a lane. The real RTL synthesized to far fewer cells (10,432 cells and
2,414 registers in the first synthesis, 10,347 and 2,434 once the RTL settled), so the
lane came out well below the 52% utilization that the specification asks of a
partition.

The floorplan check on the placed lane (make log ``build/flowdev/all.log``, 2026-12-23)::

    PASS outline: 2220.00 x 835.00 um, planned 2220.00 x 835.00
    FAIL utilization: 43.3% (cells 250235 um2, macros 531123 um2, core 1805228 um2), limits 44.0 to 54.0%

The same lane routed gave cells and macros of about 791,700 um², 44% of the core. That
figure was read from the routed lane's area report at the time and written into the
plan, section Floorplan. The report itself was overwritten by later builds.

Cause and fix
-------------

The outline was sized for 430,000 um² of cells and the lane needs about 260,000 um²
routed. We kept the width, which the three SRAMs along the far edge set (1,887 um with
their gaps), and cut the height. At the routed area of 791,700 um², a lane of 2,220 x
700 um comes to about 52.5%. Its core is 2,200.8 x 684.18 um. The top's outline follows
from the lane's abstract, so it went from 4,600 x 2,300 um to 4,540 x 2,270 um, with an
820 um spine. The floorplan check now holds the lane between 48% and 56%.

The lane rebuilt at 700 um (``build/flowdev/step3/full4.log``, 2026-12-24)::

    PASS outline: 2220.00 x 700.00 um, planned 2220.00 x 700.00
    PASS utilization: 51.9% (cells 250062 um2, macros 531123 um2, core 1505743 um2), limits 48.0 to 56.0%

================================ =================== ===================
Figure                           2,220 x 835 um      2,220 x 700 um
================================ =================== ===================
core, um²                        1,805,228           1,505,743
utilization after placement      43.3%               51.9%
utilization after routing        44% (plan)          52.7%
top outline                      4,600 x 2,300 um    4,540 x 2,270 um
top spine                        580 um              820 um
================================ =================== ===================

The routed figure at 700 um is from the floorplan check on the routed lane before the
port buffers were added (``52.7% (cells 263121 um2 ...)``). With the port buffers it is
52.8%.

Unchecked
---------

The routed 835 um lane met setup and hold at both corners on the flow's own extraction,
as the change that added routing records, but its timing reports were overwritten, so
no slack figure of that run is given here.
