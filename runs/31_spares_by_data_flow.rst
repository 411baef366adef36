Spare groups placed by the data flow
====================================

These runs built release 1.4's spare groups (plan, section Release 1.4 spare cells placed
by the data flow) on the released RTL and netlists, with ``make`` at four threads (eight
for detailed routing), and judged each layout at its final stage with the sign-off
command's ``power``, ``constrained``, ``clocks`` and ``slack`` checks alone (``--only``,
each in a folder of its own), the power breakdown of runs/30 and the floorplan check.
None of these is a sign-off run. The release run (runs/32) gives the released figures.

Stitched trial: the gate's enable on a tie
------------------------------------------

The first lane had a clock gate in each group with its enable on the group's tie-low
net, as the plan then said. The flow and the floorplan check passed, and the timing
checks on the routed lane failed::

    FAIL  constrained  17 of 19 items passed
          fail endpoints/func: 30 endpoints are unconstrained: rb_data[12]$_DFF_P_/SCD,
          u_calibrate.product_high[0]$_DFF_P_/SCD, ...
          fail endpoints/shift: 30 endpoints are unconstrained: ...
    PASS  clocks       10 of 10 items passed
    PASS  slack        42 of 42 items passed

Each of the 30 is the scan input of a function flop whose chain comes from a spare flop.
In our own session on the same layout, ``report_checks -to rb_data[12]$_DFF_P_/SCD``
found no path in ``func``: the timer carries the tie cell's 0 through the gate
(``scan_en`` is 0 by case analysis), so the spare flops have no clock there. We moved
the gate's enable to the group's first flop, whose data input is tied low and whose reset
is the level's reset. The next lane passed all four checks (``constrained`` 19 of 19),
with 11,454 timed endpoints against 11,214. No exception covers the spares.

Placement of the groups
-----------------------

The groups are made between a trial and a final global placement. Three findings
shaped the stage:

- The placer does not keep fixed cells free of overlap. With the groups fixed and a 5 or
  15 um blockage round each, up to 20 placed cells (timing buffers among them) still
  overlapped a group after the final placement. The stage therefore moves each group to
  the nearest rows that no placed cell overlaps, and records the count of cells that
  overlap a group. It is 0 on every layout below.
- With 15 um margins, one lane group found no free rows within 150 um, and so did a top
  group with the first, narrower search. Margins of 25 um passed at both levels.
- The margins spread the registers. Their mean distance from their centroid was 373.8 um
  in releases 1.1 and 1.3, 374.8 um with 5 um margins and 411 to 419 um with 15 and 25 um.

The first top with 100 um corner keep-outs stopped at global routing with one edge one
track over at (2,332.8 907.2) um, beside the slot's south-east corner, where a group stood
just below the keep-out::

    [INFO GRT-9011] Tightest area (2332.8, 907.2) (2361.6, 936.0) um: 102% of what detailed
        routing can fill
    Error: global_route.tcl, 38 global route: 1 gcell edges overflow

The corner keep-outs are now 200 um squares. The next top then failed the floorplan
check's reach (421.6 um against 400 um), since its south-east group had moved out of the
wider keep-out, away from the read-back registers at lane 3's pins. The stage now moves an
anchor towards any register that would stand more than three quarters of the reach limit
from every group's place. Every later top had no overflow. Its tightest place is the
slot's south-west corner at 100%, as in release 1.1.

Power and setup by attempt
--------------------------

Lane figures are the sign-off command's on each lane, at typical on the workload for
power and at slow for setup. The tree is the clock network's buffers and inverters from
the breakdown.

======================================== ========= ========== ================ ==================
Lane                                     Power, mW Setup, ns  Tree, mW (cells) Tree builder
======================================== ========= ========== ================ ==================
release 1.1 (runs/23)                    15.79     0.834      2.357 (441)      balanced
release 1.3 (runs/29)                    16.62     0.745      2.896 (710)      skew on purpose
clusters of all registers, 15 um margins 16.47     0.752      2.987 (450)      balanced
the same, 25 um margins                  16.38     0.676      2.887 (806)      skew on purpose
5 um margins                             16.52     0.766      3.027 (809)      skew on purpose
incremental final placement, 25 um       16.45     0.633      2.947 (819)      skew on purpose
clusters of free-running registers       16.46     0.751      2.961 (713)      skew on purpose
the same with a balanced tree            16.02     0.751      2.555 (455)      balanced (kept)
======================================== ========= ========== ================ ==================

The spare cells' own share fell from 0.505 mW a lane in release 1.3 to 0.03 to 0.07 mW
in every attempt: their flops take no clock and their gates sit on leaves of the tree.
What remained was the tree. The tree builder chose skew on purpose in most layouts, which
split the gated branches' leaves (up to 819 cells), and where it kept a balanced tree it
used larger buffers on the free-running branch. Anchors among the registers on the
free-running clock, where a group's gate joins a leaf that the tree needs anyway, did not
change that alone. A balanced tree (``-max_skew 0`` in the lane's tree stage) took the
lane to 16.02 mW at the same setup slack, so the lane keeps it. Its free-running branch
still takes 1.787 mW against 1.530 mW in release 1.1, with 106 small cells that balance
the free-running registers against the gated branches. The lane's tree insertion grew
from 1.08 to 1.22 ns (the sign-off's mean latency).

A setup margin of 0.1 ns in the tree stage's repair left the lane at 0.745 ns in the
flow, against 0.747 ns without it, and is not kept. The lane's worst path reads
``u_mean`` into ``u_track.mean_word[19]``. The SRAM's clock arrives at 1.274 ns and the
capture register's at 1.126 ns, 0.15 ns against the path.

The top built on the kept lane gave, with the sign-off's checks on its own layout:

=================================== =============== =============== ===============
Top                                 1.1 (runs/23)   1.3 (runs/29)   this layout
=================================== =============== =============== ===============
power, top alone, typical           12.16 mW        12.66 mW        12.45 mW
tree, mW (cells)                    3.543 (738)     3.845 (754)     3.730 (826)
setup slack, sign-off, slow         0.562 ns        0.329 ns        0.754 ns
setup slack, flat, slow             0.377 ns        0.146 ns        0.632 ns
hold slack, flat, fast              0.068 ns        0.061 ns        0.083 ns
=================================== =============== =============== ===============

The flat figures come from the project's flat timing on the two partial runs (it fails
its verdict items on partial runs, as it must, and reports the slacks). The top's worst
path in the flow is now inside the loader (read pointer to entry count, 0.675 ns flat),
and the path round ``u_fifo1`` to lane 0's port clock gate is no longer the worst.

ECO 2 on the new top
--------------------

ECO 2 was made again by the metal-only stage from the groups nearest the nets it taps:
``g09`` beside the packer's bit 99 register for the header-due buffer, the NAND4, the
flag flop (``spare_g09_01``) with its AOI21 and INV and the bit 99 mux, and ``g06``,
``g13``, ``g04`` and ``g12`` for lanes 0 to 3. The flag flop's reset and ``g09``'s gate
enable move to ``net9378``, the synchronized reset branch that ``spare_g09_00`` already
takes. The stage made the edits with 64,478 cells of the same masters and places, no
router violation and no antenna fault. The floorplan check passed on the changed top
(``spare use``: 18 used in 5 groups, 407 free, the one opened gate on the taken flop's
reset) and failed, as it must, on the change file without the bit 99 lines (``spare
ties``, ``spare use``) and on the layout with ``g09``'s gate enable on its tie-high net
(``spare use``). Scan shift passed on the changed top with the ECO lane (20 chains, 13,209
flops).

Not run here: the whole sign-off runs, the extra DRC rules, the IR check and the
white-box benches, which the release run makes.
