Lane at the release 1.1 outline
===============================

The lane was built at 1,996.80 x 778.20 um (plan, section Floorplan) from the same
synthesized netlist as release 1.0 (10,069 cells), with ``make lane-final views`` at
four threads, eight for detailed routing. Two layouts decided something.

First layout
------------

The floorplan placed the far-edge row as derived: ``u_const_a`` at x = 9.6 um,
``u_const_b`` at 854.40 um and ``u_mean`` at 1,301.28 um, 30.24 um from ``u_const_b``,
with ``u_var`` under ``u_mean`` in MX. Both global routes, before and after repair,
ended without overflow, and the router left no violation. The scan stitch removed the four
``sg13g2_buf_1`` cells that drove the scan outputs, and the repair buffer in front of
them, which release 1.0 left unloaded (review E4)::

    scan stitch: _16170_ (sg13g2_buf_1) drives nothing and is removed
    ...
    scan stitch: rebuffer173 (sg13g2_buf_1) drives nothing and is removed
    scan stitch: 2436 flops in 4 chains of at most 609

The flow's final timing read 0.555 ns of setup slack at the slow corner, 0.19 ns less
than release 1.0's lane (0.746 ns). The worst path was an SRAM read into
``lane_const_fetch``::

    1.230    u_const_a.g_512x64.u_macro/A_CLK (clock network delay)
    6.770    8.000 ^ u_const_a.g_512x64.u_macro/A_DOUT[7]
    ...      8.579 ^ u_const_fetch.const_a_word[7]$_DFF_P_/D
    0.951    capture clock network delay
    0.555    slack (MET)

The SRAM's clock arrived 0.28 ns after its capture register's. ``u_const_a`` and
``u_const_b`` share one clock branch, since their read data meet behind one clock gate,
and its buffer stood at the first SRAM's clock pin, which was ``u_const_b``'s
(x = 1,057 um). ``u_const_a``'s clock pin (x = 396 um) hung 661 um of unbuffered wire
off it.

Fix and second layout
---------------------

A shared branch buffer now stands midway along its SRAMs' clock pins, still off the
first SRAM's pin edge (``flow/common/clock_branches.tcl``). The lane was built again
from its clock stage:

============================== ============== ============== ==============
Figure (flow, final stage)     release 1.0    first layout   second layout
============================== ============== ============== ==============
setup, ``func``, slow          0.746 ns       0.555 ns       0.824 ns
hold, ``func``, fast           0.101 ns       0.100 ns       0.100 ns
setup, ``shift``, slow         –              –              18.612 ns
clock skew, slow               0.331 ns       0.413 ns       0.272 ns
utilization, final             52.7%          53.0%          53.0%
router violations              0              0              0
overflow after repair          0              0              0
============================== ============== ============== ==============

The worst setup path is now the tracking loop, ``u_var`` read into
``u_track.variance_word``, at 0.824 ns. The floorplan check passed on the placed and
the routed lane (outline 1,996.80 x 778.20 um, utilization 53.0%, every macro, pin and
chain in place). The layout picture shows the pipeline between the core's south edge
and the constant SRAMs and the tracking logic between ``u_var`` and ``u_mean``, as
planned.

Not checked in this run: sign-off (the whole run follows in the release record).
