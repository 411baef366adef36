Spare cells at both levels
==========================

Both levels were built with the spare groups of the plan (section Spare cells) from the
release 1.1 scripts and the same synthesized netlists, with ``make final`` at four threads
and eight for detailed routing. The groups come from the stitch stage
(``flow/common/spares.tcl``), which made 18 groups of 24 cells in the lane and 17 in the
top. Three layouts decided something.

Spare clock pins left open
--------------------------

The first lane built without a complaint from the flow, and the floorplan check passed.
The sign-off command's ``structure`` check and the project's own equivalence run on the
stitched lane then both failed on the same fault. The equivalence run rejected the
netlist for the open ``CLK`` pin of ``spare_w24_00``, and ``structure`` said::

    fail undriven: 54 undriven nets and pins not listed under [[allow]] what = "undriven":
        spare_t0_00.CLK, spare_t0_01.CLK, spare_t0_02.CLK, spare_t1_00.CLK, ...

The stage connected every input pin of a spare whose use is ``SIGNAL``, and a flop's
``CLK`` is ``CLOCK`` in the cell LEF, so it was passed over. The stage now takes both,
and every spare flop's ``CLK`` is on the clock port's net before the tree is built. The
floorplan check's tie item fails a flop whose ``CLK`` is open or tied.

Spare supplies left open at the stitch
--------------------------------------

The lane's flow through the stitch in CI then failed its own check of the stitched
layout, 864 times, on the spares' supply pins::

    FAIL spare_t2_23/VDD is on no supply net
    Error: ci_check.tcl, 108 ci check: 864 failures in func

The grid stage connects the supply pins of the cells that exist then, and the router's
stage connected the spares' only at the end. The stitch stage now connects them as soon
as it has made the groups, with the grid stage's rules that the database keeps. Both
levels' final DEF and GDS and the ECO lane's stayed the same byte for byte, and the CI
flow passed.

Overflow beside the slot
------------------------

The first top with groups at the middle of each lane's pin stretch stopped at global
routing with one Metal2 edge one track over, at (1,713.6 921.6) um, the slot's south-west
corner::

    [INFO GRT-9011] Tightest area (1713.6, 892.8) (1742.4, 921.6) um: 99% of what detailed
        routing can fill
    Error: global_route.tcl, 38 global route: 1 gcell edges overflow

Release 1.1 had its tightest place at the same corner (100%, no overflow). The ``lane2``
group stood 30 um west of it and took rows that the crossing logic had used. The four
lane groups now stand 120 um outward of their stretches' middles. The next top had no
overflow, with the same corner at 100%.

Checks on the lane before the top
---------------------------------

On the lane with the fixed stage, each sign-off check that the spares touch was run with
``--only`` and its own ``--out``:

============== ==================================================================== =======
Check          What it said of the spares                                           Verdict
============== ==================================================================== =======
``structure``  no unlisted latch, loop, constant output, unread input or undriven   PASS
               net; the open gate outputs are no finding
``equiv``      2,436 of 2,436 registers proved; the 54 spare flops are not compared PASS
               (with ``scan_en`` at 0 they reach no output)
``rtl``        120 of 8,365 points on 20,000 random cycles, as in release 1.1        PASS
``electrical`` 19 of 19 items, every tie net within the fanout of 8                 PASS
``clocks``     10 of 10 items; the spare flops are sinks of the built tree          PASS
============== ==================================================================== =======

The project's equivalence run on the stitched lane (``make test``'s ``lane_equiv``) gave
EQUIVALENT, with registers free rather than paired one to one. The floorplan check
passed on the stitched, placed and routed lane and on the placed and routed top:

==================== ================================ =====================================
Item                 Lane                             Top
==================== ================================ =====================================
spare count          432 cells in 18 groups           408 cells in 17 groups
spare places         432 as recorded, 0 moved         408 as recorded, 0 moved
spare ties           at most 8 loads a tie cell       at most 8 loads a tie cell
spare reach          177.8 um, limit 200 um            293.2 um, limit 400 um
chains               623, 623, 623 and 621 flops      813, 813, 813 and 810 flops
utilization          53.4% (48 to 56%)                35.2% of the spine's rows
==================== ================================ =====================================

Sign-off and flow figures
-------------------------

The lane's and the top's whole runs with ``--record``, without ``--release`` and so with
the kit's extra DRC rules, gave SIGNOFF PASS (29 and 30 checks). Flat timing on their
outputs read 0.147 ns of setup slack at the slow corner and 0.050 ns of hold slack at
the fast one, and the IR drop of both levels 0.760 mV on VSS. The ECO lane kept its
frozen items (5 of 5) in a run of three checks:

=================================== =============== ===============
Figure                              Release 1.1     With spares
=================================== =============== ===============
lane setup / hold, sign-off         0.834 / 0.098   0.745 / 0.096
lane setup, flow's final timing     0.824           0.761
lane power, typical                 15.79 mW        16.62 mW
lane clock tree cells               439             708
lane wire length                    0.623 m         0.643 m
top setup / hold, sign-off          0.562 / 0.120   0.330 / 0.123
top setup, flow's final timing      0.734           0.541
flat setup / hold                   0.377 / 0.068   0.147 / 0.050
block power, typical                75.32 mW        79.13 mW
=================================== =============== ===============

At sign-off the lane's worst path is still ``u_const_a``'s read into
``lane_const_fetch``. In the flow's final timing it is the mean SRAM's read into
``u_track.mean_word``: the branch that ``u_mean`` shares with ``u_var`` got a subtree of
four ``sg13g2_buf_1``, and the SRAM's clock arrives 0.25 ns after its capture register's. The lane's tree has 269 more buffers for
54 more sinks, since the west column of groups stands 200 um west of any other register
and the tree is balanced over the larger box. That, with the flops, costs 0.83 mW a lane
at the typical corner, more than the plan's 0.7 mW for the whole block.

The top's worst path is the one that was worst in flat timing in 1.1: the configuration
loader's read pointer in the south band to lane 0's port clock gate in the north band,
round ``u_fifo1``, through an ``sg13g2_nand4_1`` that drives 100 fF with a 1.8 ns slew at
sign-off. The flow reads it 0.21 ns better than sign-off. A setup margin of 0.3 ns in
the top's repair changed nothing, since the path kept more at every repair stage; one of
0.8 ns made the repair move enough cells that global routing left one edge over at the
slot's corner again. Neither was kept, and the path stays met with 0.330 ns.

Not run here: the gain code 2 ECO's whole run and the configurations after the ECO,
which the release run covers.
