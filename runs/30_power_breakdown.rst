Power by group, release 1.1 against release 1.3
===============================================

Release 1.3 takes 0.83 mW more a lane and 3.81 mW more for the block than release 1.1,
at the typical corner on the bench's workload. We split both releases' power into groups
of cells to see where it went. The figures are the sign-off command's own: its power
check had already run on each released layout (test ``workload``, mode ``func``, corner
``typ_1p20V_25C``) and written OpenSTA's power for each instance, from the bench's
activity and the run's typical SPEF. Nothing was rerun for power.

The new ``scripts/power_breakdown.py`` reads a run folder's ``power/instances.tsv``,
``power/clocks.log`` and ``report.json``. For the clock tree it runs
``scripts/power_tree.tcl`` in OpenROAD on the run's ``layout/final.odb``, which traces
the tree from ``clk`` to the clock pins and counts for each tree cell the clock pins below
it and the free spare flops among them. A top's lanes are taken as four times the lane
run's ``power_mw``, from the lane run whose ``report.json`` the top's report lists as an
input. The script stops on a missing file, a line it cannot read, a cell of unknown class,
a traced tree that differs from the sign-off's clock group, or groups that miss
``power_mw`` by more than 0.01 mW. Every run below passed these. The tree cells and
design clock gates, leakage included, equal the report's ``clock_power_mw`` in all four
runs that we compared (2.373, 2.913, 3.622 and 3.926 mW).

Run folders: release 1.1 (runs/23) in ``/var/cache/ajloun11/build/signoff`` and release
1.3 (runs/29) in ``/var/cache/ajloun13/release2/build/signoff``. Tree records and our own
timing sessions are in ``/var/cache/ajloun14/pb``.

Lane
----

::

    A=/var/cache/ajloun11/build/signoff B=/var/cache/ajloun13/release2/build/signoff
    python3 scripts/power_breakdown.py --rst 1.1=$A/pce_lane 1.3=$B/pce_lane 1.3-eco=$B/pce_lane_eco

=================================  =======  ======  =======  ======  ===========  ======
group                              1.1, mW   cells  1.3, mW   cells  1.3-eco, mW   cells
=================================  =======  ======  =======  ======  ===========  ======
clock tree, buffers and inverters    2.357     441    2.896     710        2.897     710
design clock gates                   0.016       6    0.016       6        0.016       6
registers                            6.961   2,436    6.964   2,436        6.962   2,436
SRAMs                                5.554       4    5.554       4        5.554       4
other logic                          0.898  10,574    0.910  10,664        0.910  10,667
spare cells, free                    0.000       0    0.273     432        0.273     432
fill, decap and antenna cells        0.000  51,079    0.000  50,327        0.000  50,327
leakage, all cells                   0.004            0.005                0.005
total, as report.json               15.790           16.618               16.617
=================================  =======  ======  =======  ======  ===========  ======

===================================  =======  =====  =======  =====  ===========  =====
spare cells' share                   1.1, mW  cells  1.3, mW  cells  1.3-eco, mW  cells
===================================  =======  =====  =======  =====  ===========  =====
spare flops, clock pins                0.000      0    0.273     54        0.273     54
tree cells reaching them (estimate)    0.000      0    0.232     49        0.232     49
of which with only spare sinks         0.000      0    0.069      6        0.069      6
spare gates and ties                   0.000      0    0.000    378        0.000    378
spare share                            0.000           0.505               0.505
spare cells used by an ECO                        0               0                   0
===================================  =======  =====  =======  =====  ===========  =====

Each group is without leakage, which stands in one row for all cells. The registers are
the function flops, and their internal power includes that of their clock pins, since the
per-instance figures cannot split it. The tree row includes the two SRAM branch buffers.
The tree's share of the spare flops is an estimate by sink count: each tree cell's power
(with its leakage) times the fraction of free spare flops among the clock pins below it.

Top alone
---------

::

    python3 scripts/power_breakdown.py --rst --lane $A/pce_lane --lane $B/pce_lane --lane $B/pce_lane_eco \
        1.1=$A/pce_top 1.3=$B/pce_top 1.3-eco2=$B/pce_top_eco2

=================================  =======  ======  =======  ======  ============  ======
group                              1.1, mW   cells  1.3, mW   cells  1.3-eco2, mW   cells
=================================  =======  ======  =======  ======  ============  ======
clock tree, buffers and inverters    3.543     738    3.845     754         3.846     754
design clock gates                   0.078      38    0.079      38         0.079      38
registers                            7.263   3,198    7.246   3,198         7.248   3,199
SRAMs                                0.073       4    0.073       4         0.072       4
other logic                          1.192  11,240    1.157  11,646         1.156  11,662
spare cells, free                    0.000       0    0.253     408         0.248     391
fill, decap and antenna cells        0.000  48,928    0.000  48,416         0.000  48,416
leakage, all cells                   0.005            0.005                 0.005
lanes                               63.162       4   66.473       4        66.468       4
total, as report.json               75.316           79.131                79.124
top alone, block less lanes         12.155           12.659                12.656
=================================  =======  ======  =======  ======  ============  ======

===================================  =======  =====  =======  =====  ============  =====
spare cells' share                   1.1, mW  cells  1.3, mW  cells  1.3-eco2, mW  cells
===================================  =======  =====  =======  =====  ============  =====
spare flops, clock pins                0.000      0    0.253     51         0.248     50
tree cells reaching them (estimate)    0.000      0    0.170     67         0.167     67
of which with only spare sinks         0.000      0    0.002      1         0.002      1
spare gates and ties                   0.000      0    0.000    357         0.000    341
spare share                            0.000           0.424                0.415
spare cells used by an ECO                        0               0                   17
===================================  =======  =====  =======  =====  ============  =====

After ECO 2 the 17 spare cells that the change file used count as function cells
(one flop among the registers, 16 gates among the other logic).

The lane's clock tree
---------------------

The tree by branch, where a branch holds the tree cells below one design clock gate or
SRAM branch buffer, or the rest from ``clk``. Small counts ``sg13g2_buf_1``, ``_buf_2``,
``_inv_1`` and ``_inv_2``; sinks are the branch's clock pins::

    python3 scripts/power_breakdown.py --rst --branches 1.1=$A/pce_lane 1.3=$B/pce_lane

==============================================  =======  =====  =====  =====  =======  =====  =====  =====
tree by branch                                  1.1, mW  cells  small  sinks  1.3, mW  cells  small  sinks
==============================================  =======  =====  =====  =====  =======  =====  =====  =====
clk                                               1.530    129      4    679    1.950    192     55    733
u_calibrate.u_gate.u_cell                         0.058     24      0    123    0.067     37     14    123
u_cm_median.u_gate.u_cell                         0.262    107      0    630    0.311    190     64    630
u_const_b.g_512x32.u_macro_clock_branch_buffer    0.038      4      2      2    0.043      6      4      2
u_const_fetch.u_gate.u_cell                       0.044     19      0     96    0.042     22      6     96
u_discretize.u_gate.u_cell                        0.068     27      0    146    0.081     36      9    146
u_track.u_arithmetic_gate.u_cell                  0.288    108      0    698    0.319    203     83    698
u_track.u_read_gate.u_cell                        0.043     19      0     64    0.047     20      4     64
u_var.u_macro_clock_branch_buffer                 0.027      4      3      4    0.037      4      3      4
==============================================  =======  =====  =====  =====  =======  =====  =====  =====

Clock arrival at the sinks comes from our own OpenROAD sessions on each lane's
``final.odb`` with its typical SPEF, the PDK's typical standard-cell and SRAM Liberty,
``clk`` at 8.695 ns and a propagated clock, without OCV. The figure is the late rising
arrival at each clock pin, in ns:

=========================== ============= ====================== ======================
Sinks                       Pins          1.1, mean (range)      1.3, mean (range)
=========================== ============= ====================== ======================
``clk``, function registers 679           0.685 (0.660 to 0.711) 0.638 (0.598 to 0.669)
``clk``, spare flops        54            none                   0.631 (0.604 to 0.648)
``u_cm_median`` gate        630           0.700 (0.691 to 0.707) 0.668 (0.636 to 0.720)
``u_track`` arithmetic gate 698           0.690 (0.678 to 0.701) 0.685 (0.651 to 0.725)
``u_track`` read gate       64            0.699 (0.693 to 0.706) 0.726 (0.716 to 0.731)
``u_discretize`` gate       146           0.712 (0.707 to 0.718) 0.686 (0.664 to 0.702)
``u_calibrate`` gate        123           0.691 (0.683 to 0.700) 0.670 (0.649 to 0.686)
``u_const_fetch`` gate      96            0.731 (0.725 to 0.736) 0.704 (0.693 to 0.728)
all sinks                   2,442 / 2,496 0.637 to 0.736         0.598 to 0.731
=========================== ============= ====================== ======================

The clock reaches the ``u_cm_median`` and arithmetic gates earlier in 1.3 (0.178 and
0.184 ns against 0.232 and 0.227 ns), and their subtrees take 22 to 38 ps longer.

What the figures show
---------------------

Of the lane's 0.83 mW, 0.273 mW is the spare flops' and 0.539 mW the tree's. The tree
grew on the ``clk`` branch by 63 cells and 0.420 mW, of which 0.232 mW is the spare
flops' estimated share, and below the six design clock gates by 204 cells and 0.104 mW.
The top alone grew by 0.50 mW, with its own spare flops' 0.253 mW and 0.302 mW of tree,
of which 0.170 mW is the estimated spare share. Over the block the spare share comes to
about 2.4 mW (four lanes at 0.505 mW and the top at 0.415 mW after ECO 2) of the 3.81
mW. The plan's estimate was 0.7 mW.

The first suspected cause, west groups far from any register that make the tree run
branches out to them, accounts for little. Of the 18 lane groups only the west column
(``w00``, ``w10`` and ``w20`` at x = 118 to 134 um) and ``t2`` (x = 1,870 um) stand far
from the registers, 217 to 261 um and 219 um from the nearest register clock pin. The
other 14 groups are 6 to 94 um from one. The west column has a subtree of its own, one
``sg13g2_buf_4`` with leaves ``buf_8``, ``buf_16`` and ``buf_8`` (0.062 mW). With two
``buf_2`` leaves elsewhere that drive only spare flops, six tree cells serve only
spares, 0.069 mW. ``t2`` shares a ``buf_16`` leaf with three registers. The far groups
did not make the tree longer. The spare flops' clock arrives inside the ungated
registers' range, and the west column's at 0.626 to 0.632 ns. The latest sinks are those
behind the ``u_track`` gates.

The second, spare flops clocked in ``func``, holds, and it is the largest part. Every
spare flop sits on the ungated ``clk`` net, so with D tied low it still takes 5.05 uW
(0.044 pJ a cycle) at its clock pin, as much as an ungated function register (4.85 uW on
average) and 2.6 times a register behind a design clock gate (1.95 uW). With the tree's
share that makes 0.505 mW a lane and 0.424 mW in the top.

Most of the lane's 269 new tree cells are not explained by the spares. The six gates'
branches have the same 1,757 sinks in both releases, none of them a spare, and those
registers moved by a median of 4 um. Yet the tree builder split them into many more,
smaller leaf clusters. The ``u_cm_median`` branch went from 88 leaves of 5 to 8 sinks
(all ``inv_4``) to 149 leaves of 1 to 8 sinks (24 ``inv_1`` and 37 ``inv_2`` among
them), and the arithmetic branch from 88 to 175 leaves. The about 180 new ``inv_1`` and
``inv_2`` cells are leaf drivers, not delay cells. An ``inv_1`` leaf drives 1.2 sinks on
average, and every leaf stage takes about 65 ps whatever its size. The leaves with one
or two sinks stand no nearer the spare groups than the others (a median of 88 um from
the nearest spare flop, against 88 and 92 um for larger clusters). Small inverters take
little power, so this growth costs only 0.104 mW. On the ``clk`` branch the leaves went
from 95 to 149, and 14 of them are ``sg13g2_buf_16`` against one in 1.1 (about 0.017 mW
each, against 0.004 mW for a ``buf_4``). Ten of those 14 have spare flops among their
sinks. The tree builder's own log gives the reason for the new clusters. In release 1.1 it kept
a balanced tree, since a tree with skew on purpose did not pay in its trial repair::

    [INFO CTS-0911] The tree is balanced: the trees that were built with skew on purpose did
    not pay in a trial repair (within 193 ps, ...)
    [INFO CTS-0901]  Latency 1172.4 - 1246.8 ps, skew 74.4 ps, ... wire 48635 um

In release 1.3 the same trial chose skew on purpose, and the leaves were split to plan it::

    [INFO CTS-0920] The tree has skew on purpose, planned within 221 ps; -max_skew 0 asks
    for none. Hold is left to repair_timing.
    [INFO CTS-0901]  Latency 1098.9 - 1273.1 ps, skew 174.1 ps, ... wire 58458 um

So most of the lane's tree growth follows from the builder's choice between the two
kinds of tree, which the spare sinks tipped, and not from the far groups' wires.

The third, that in the top the groups moved the configuration loader's cells aside,
shows in timing (runs/29) but not in power. The loader's 676 cells moved by a median of
16 um between the two tops, no more than those of ``u_align`` (15 um), ``u_out_fifo``
(15 um) or ``u_packer`` (14 um), and their power went from 1.231 to 1.225 mW. Other
logic in the top fell by 0.035 mW, with 266 more hold buffers that add 0.003 mW. The
top's tree grew by 16 cells, with 53 more on the ``clk`` branch (157 leaves became 204,
83 of them ``buf_2`` against 5 in 1.1) and 37 fewer below the design clock gates.

Not split or not measured
-------------------------

- The registers' clock-pin power, which the per-instance figures hold together with the
  rest of their internal power.
- The tree's share of the spare flops is an estimate by sink count. It does not weigh a
  spare pin's wire against a register's, nor does it charge the spares with cells that
  exist because of them in mixed clusters (such as ``buf_16`` leaves).
- Glitch power, since the activity comes from a run without cell delays.
- The wire from the lane's ``clk`` pin to its first tree cell, which has no driver in the
  lane's run and so is in no row.
- Clock arrival was measured only on the lane and only at the typical corner, in our own
  sessions. They read the PDK's typical standard-cell Liberty (revision 0.1.4), while the
  sign-off's power check read revision 0.1.3. The top's latency and timing were not
  looked at.
- The top's lanes are the lane run's power four times over, as the sign-off counts them,
  so the lanes' spares are in the lanes row and not in the top's spare share.
