Ajloun-PCE integration notes
============================

``pce_top`` is a hard block of 4,093.6 x 2,046.8 um in IHP SG13G2 with one clock, one
reset and the ports of the interface specification. It holds four copies of the lane
partition ``pce_lane``, the spine logic and four FIFO SRAMs. The released design is
the one after two changes made after tape-out: the ECO for gain code 2 in the lanes
(ECO 1) and the lane result check in the top's metal (ECO 2). The earlier states stay
buildable and are handed off beside it, so that they can be compared. This page is for
the chip team that places the block. The ports, packet formats and cycle rules are in
the interface specification, and the plan gives the floorplan, clocking and budgets.

Every figure below names the report it comes from. Figures on the flow's own
extraction, and the timing views that rest on it, are estimates. Figures from the
sign-off runs use the sign-off command's own extraction at each corner. Unless a figure
says otherwise, it comes from the release 1.2 run (runs/26, commit ``17947b6``), in
which ``make signoff`` rebuilt both levels before and after the ECO from a clean
checkout. Its reports lie under that checkout's ``build/`` at the paths named below;
``build/integration`` holds the figures that ``make integration-figures``
(``scripts/integration/``) took from that checkout's build after the run. Release 1.0's
block (4,540 x 2,270 um, runs/20) is described in these notes at its commit, ``a4e68ce``.
Figures of the state after ECO 2 come from the release 1.3 run (runs/29, commit
``fb0d694``), in which ``make signoff`` rebuilt all five states from a clean checkout
and passed end to end; the layouts of both levels and the ECO lane in it equal release
1.2's byte for byte.

Release 1.4 (runs/32, commit ``f3d8447``) rebuilt all five layouts with the spare groups
placed by the data flow, and the section Metal-only changes describes it.
Release 1.5 (runs/34, commit ``3147db0``) lays out both levels from ``rtl/``, with the
mends of three RTL faults. Release 1.6 (runs/36, commit ``84a2d34``) keeps that RTL and
lays out both levels again with new clock trees and spare margins (runs/35), and the
released block is its ``pce_top``; the section Spare cells gives its groups. The other
figures in these notes are still those of releases 1.2 and 1.3 and have not been taken
again. The release 1.6 run measured, at the pins and for the block: setup slack 1.003 ns
at sign-off and 0.808 ns flat, flat hold 0.093 ns at fast, clock insertion 2.138 ns at
slow (1.022 ns at fast) with the lanes at 1.275 to 1.280 ns, skew over all sinks
0.248 ns at slow and 0.129 ns at fast, power 74.49 mW at typical on the workload
(15.63 mW a lane), and an IR drop of both levels of 0.669 mV on VDD and 0.693 mV on VSS.
Where those differ from the tables below, the release 1.6 figure is the one that holds
for the released block.

Hand-off
--------

``make handoff`` collects the two levels into ``build/handoff/``, one folder for each.
Each folder holds the 11 files below, 22 in all, and ``make sdc-check`` times each level
in two modes, twice each, in 8 sessions. Releases 1.2 to 1.4 handed off five states
(55 files, 20 sessions), the levels before and after each ECO, and their folders are
described at those commits.

===================== ================= =====================================================
Folder                Cell              Use
===================== ================= =====================================================
``pce_top``           ``pce_top``       the released block, to be placed on the chip
``pce_lane``          ``pce_lane``      the released lane, for flat analysis inside
                                        ``pce_top``
===================== ================= =====================================================

Each folder holds the same set of files, named after the cell:

======================================= ==============================================================
File                                    Source
======================================= ==============================================================
``CELL.gds``                            the routed layout merged with the cells', SRAMs' and (top)
                                        lanes' GDS, the one that the level's sign-off run checked
``CELL.lef``                            abstract of the routed layout
``CELL_slow.lib``, ``_typ``, ``_fast``  timing view, one timer session a corner, on the flow's own
                                        extraction (estimate)
``CELL.v``                              the sign-off run's final netlist, with the scan chains
``CELL_slow.spef``, ``_typ``, ``_fast`` the sign-off run's extraction at each corner
``CELL_func.sdc``, ``CELL_shift.sdc``   plain SDC of each mode, written by a timer session from the
                                        project's constraints on the hand-off netlist and SPEF
======================================= ==============================================================

``make final`` writes each level's GDS, abstract and timing views to
``build/LEVEL/views/`` (``make top-views`` the top's alone), and ``make handoff`` takes
them from there.

``manifest.txt`` lists every file with its SHA-256, the make target that writes it and
its source, and above them the commit, whether the working tree was clean, and the
verdict of each level's sign-off run. ``make handoff`` runs only with the default
``build/`` folder and copies nothing when a source is missing, when a view is older
than its routed layout, or when a layout or GDS differs from the one that the level's
sign-off run read.

Up to release 1.4 the hand-off also held the states after each ECO. The top after the
ECO kept the top's own layout as signed off before the ECO. Its
LEF, netlist and SPEF are the top's, its GDS is the top's layout merged with the ECO
lane's, and its timing views are written again with the ECO lane's views. The ECO
lane's LEF is the lane's, byte for byte. The top after ECO 2 has a layout of its own,
the released top's changed in metal (``build/pce_top_eco2``, see Metal-only changes).
Its files come from that layout and its own sign-off run as in the table above, with
the GDS merged with the ECO lane's and the timing views written with the ECO lane's.

The plain SDC sources no script and reads no environment variable. The port delays
count from a register clock pin inside the block, named in the file's header, which is
the register nearest the mean clock arrival of that layout at the three corners.
``make sdc-check`` times each level and mode twice, with the project's constraints and
with the plain SDC alone, and fails unless every endpoint's setup and hold slack agree.

For a flat analysis of the block, read the top's netlist and the lane's netlist of the
same state, link ``pce_top``, read the top's SPEF, and read the lane's SPEF once for
each of ``u_lane0`` to ``u_lane3`` with ``read_spef -path``. The top's SPEF holds the
top's own wires only.

Placement and pins
------------------

The block is a 2:1 rectangle. The lanes stand in its four corners, about 25 um from the
die edges, and the spine runs west to east between them, 440.4 um tall, with the four
FIFO SRAMs in one row along its middle. The lanes are mirrored so that each lane's pins
face the spine near the block's centre line: ``u_lane0`` (north-west) in MY,
``u_lane1`` (north-east) in R0, ``u_lane2`` (south-west) in R180 and ``u_lane3``
(south-east) in MX. No lane is rotated. The block's rows end 4.8 um inside the west and
east edges and 3.78 um inside the north and south edges. Data run west to east, so
the block is meant to be placed with its west edge toward the link receivers and its
east edge toward the uplink serializers.

All signal pins are on the west and east edges, along the spine's stretch, on Metal3
and Metal5, 0.2 um wide and 0.72 um deep. The north and south edges have no pins. The
table is read from ``build/pce_top/views/pce_top.lef`` of the release run, and
``flow/pce_top/floorplan.tcl`` places the pins.

================================================ ====== ===================== ==============
Ports                                            Edge   y, um                 Layers
================================================ ====== ===================== ==============
``clk``                                          west   1,023.54              Metal3
``pix_valid``, ``pix_sof``, ``pix_data``,        west   813.96 to 1,233.12    Metal3, Metal5
``pix_cfg``, ``rst_n``, ``scan_en``,
``test_mode``, ``scan_in``, ``scan_out``
``out_valid``, ``out_ready``, ``out_data``,      east   838.32 to 1,217.16    Metal3, Metal5
``out_last``
================================================ ====== ===================== ==============

``clk`` sits at the spine's centre. The block routes signals on Metal1 to Metal5, and
the abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so
chip wires reach the pins from outside the block and nothing is routed across it.
Every signal pin carries its antenna figures in the abstract (gate area on the
inputs, diffusion area on the outputs), and every switching port has a buffer of its
own at the pin.

Clock
-----

``clk`` runs at 115 MHz in ``func`` and 25 MHz in ``shift``. The block builds its own
tree from the ``clk`` pin: a top tree that drives its registers, the FIFO SRAMs and
the four lanes' ``clk`` pins, and a tree inside each lane. The neighbours share the
clock root with the block, so the chip's tree must deliver ``clk`` to the block's pin
earlier than to the neighbours' sinks by the block's insertion delay.

The table gives that insertion delay at each corner, from the ``clk`` pin to the clock
pins of the registers and SRAMs. Clock gates are not sinks, since they pass the clock
on. The block has 13,241 sinks: the top's 3,198 registers, 51 spare flops and the 8
clock pins of its FIFO SRAMs, and in each lane 2,436 registers, 54 spare flops and the
6 clock pins of its SRAMs.

========================================================= ================ ================ ================
Sinks, figure and source (ns)                             slow             typical          fast
========================================================= ================ ================ ================
top's own registers, mean, sign-off run (1)               2.157            1.351            0.900
all sinks, earliest to latest, flat check (2)             2.115 to 2.451   not run          0.893 to 1.057
lanes' ``clk`` pins, at their drivers in the top (2)      1.058 to 1.096   not run          0.452 to 0.473
lane's driver to its latest sink (2)                      1.252 to 1.260   not run          0.547 to 0.558
``clk`` clock tree path in the timing view, min / max (3) 1.828 / 2.246    1.221 / 1.499    0.862 / 1.093
========================================================= ================ ================ ================

(1) ``clock_arrival_clk_func_<corner>_ns`` in ``build/signoff/pce_top/report.json`` of
the release run (equal in ``build/signoff/pce_top_eco/report.json``), the mean clock
arrival at the top's own registers, the reference of that run's port budgets. That run
times the lanes by their timing views, so its figure leaves out the lanes' registers
and the SRAMs.

(2) ``make clock-insertion`` in the release run, reports
``build/flat/clock_insertion_func_slow.txt`` and ``_fast.txt``, on that run's sign-off
outputs of both levels, with the constraints' ``sg13g2_buf_4`` driver on ``clk`` and 5%
OCV. It measured the specification's limits of 5.1 ns, 2.7 ns inside a lane and 0.8 ns
of skew and met them, with a skew of 0.336 ns at slow and 0.165 ns at fast. The earliest
sinks are registers of the lanes' ``u_const_fetch`` and the latest the top's loader and
packer registers (``u_cfg_loader`` at slow, ``u_packer.w_data`` at fast). The same check after the ECO
(``build/flat_eco/clock_insertion_*``) gave the same figures.

(3) ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` in
``pce_top_<corner>.lib``, rise, at an input edge of 0.1 ns (estimate, flow's
extraction; ``build/integration/view_arcs.txt`` for slow and fast, the same script on
``pce_top_typ.lib`` for typical). The chip's tree builder can balance with these tables.

With OCV the sinks span 0.336 ns at the slow corner and 0.164 ns at the fast corner.
Balancing the chip's tree to the middle of that span (about 2.28 ns at slow and 0.98 ns
at fast) puts every sink of the block within 0.17 ns of that target at the slow corner.
The check does not time the typical corner. The ECO kept the lanes' clock trees, so
these figures hold before and after it.

Reset
-----

``rst_n`` is active low and asserted asynchronously. Its release is synchronized by
the two registers of ``pce_reset_sync`` in the top. The lanes' ``rst_n`` comes from
two further registers there, so the lanes are reset two edges after the top, at a
clock edge, and every lane leaves reset on the same edge, two edges after the top.
Hold ``rst_n`` low for at least two cycles (17.4 ns in ``func``), with the clock running
or stopped. Reset ends at the second rising edge after ``rst_n`` rises, and the first
pin slot that is taken is the third. The constraints give ``rst_n`` the 3.9 ns input
budget of the other inputs.

During reset ``out_valid`` is low and no input is taken. ``out_valid`` and
``out_last`` are cleared asynchronously when ``rst_n`` falls, so assert the receiver's
reset with the block's. A reset drops a frame in progress, a configuration packet in
progress with the loader's queue, and the FIFO's contents, and returns settings,
counters, flags and frame numbers to their reset values. The lane SRAMs keep their
contents. A lane SRAM access that has started when the lanes' reset acts is
completed at the next clock edge.

With ``test_mode`` high the synchronizer is bypassed and ``rst_n`` drives the
registers' asynchronous reset directly. Keep ``rst_n`` high while the chains shift,
or every register is cleared.

Port timing
-----------

The specification's budgets in ``func`` count from the mean clock arrival at the
block's port registers:

======================= =============================================================
Ports                   Budget, functional mode
======================= =============================================================
``pix_*``               input delay 3.9 ns
``out_ready``           input delay 4.3 ns
``out_valid``,          output delay 3.5 ns
``out_data``,
``out_last``
every other port        input 3.9 ns, output 3.5 ns
======================= =============================================================

Minimum delays are 0 ns, the driver is ``sg13g2_buf_4`` and the load 10 fF. In scan
shift every input gets 45% of the 40 ns period and every output 40%. Every data input
is registered at its pin and every output comes from a register, except ``out_ready``,
which drives the load enables of the output register and the skid buffer's head
pointer, count and entry flags directly.

The timing views give the same ports against the ``clk`` pin, so they include the
block's clock insertion. The worst values of each group (the largest setup and hold
constraint, and the range of clock-to-output delays, early to late), at a 0.1 ns edge on
clock and data and a 10 fF load, from ``build/pce_top/views/pce_top_<corner>.lib`` of the
release run (estimate; ``build/integration/view_arcs.txt``):

====================== ===================== =====================
Arc (ns)               slow                  fast
====================== ===================== =====================
``pix_*`` setup        −0.52                 −0.31
``pix_*`` hold         1.65                  0.78
``out_ready`` setup    0.69                  0.20
``out_ready`` hold     1.42                  0.71
``clk`` to ``out_*``   2.77 to 3.67          1.26 to 1.66
====================== ===================== =====================

An input must therefore be held about 1.65 ns after the edge at the ``clk`` pin at the
slow corner. With the chip's tree balanced as above, the neighbours' launching registers
see their edge about as late as the block's port registers, and the specification's
minimum input delay of 0 ns, counted from the mean arrival at those registers, covers
it.

The views are written in the flow's own mode, the functional clock with ``scan_en`` and
``test_mode`` left free, so they also carry the scan and reset bypass arcs. The sign-off
runs time ``func`` and ``shift`` with those pins held.

Inside the block, the top with its four lanes timed flat on the sign-off runs' netlists
and SPEF (``make flat-timing``, ``make flat-timing-eco`` and ``make flat-timing-eco2``
in the release 1.3 run, at its commit, reports ``build/flat/flat_timing_<mode>_<corner>.txt``,
``build/flat_eco/`` and ``build/flat_eco2/``) has these worst slacks before ECO 1 (release
1.3 run, runs/29):

=================== ============== ============== ============== ==============
Slack (ns)          ``func`` slow  ``func`` fast  ``shift`` slow ``shift`` fast
=================== ============== ============== ============== ==============
setup               0.147          2.946          16.784         19.673
hold                0.213          0.050          0.213          0.050
=================== ============== ============== ============== ==============

and these in the released state, after ECO 2 with the ECO lane:

=================== ============== ============== ============== ==============
Slack (ns)          ``func`` slow  ``func`` fast  ``shift`` slow ``shift`` fast
=================== ============== ============== ============== ==============
setup               0.146          2.956          16.756         19.684
hold                0.186          0.061          0.186          0.061
=================== ============== ============== ============== ==============

The worst setup at slow runs inside the spine, from the configuration loader's read
pointer to the enable of lane 0's port clock gate, and the worst hold at both corners is
at ``pix_data[58]``, against the constraints' port budget. Inside the lanes the worst are
0.715 ns setup at slow and 0.084 ns hold at fast. The hold at ``pix_data[58]`` differs
between the states only through the budget's reference: the constraints give the port
delays against the register whose clock arrival is nearest the mean over all registers,
and the ECO lane's tree (ECO 1) and the top after ECO 2 made another register that
reference. The path's own cells and wires are the same in every state (runs/29, section
Figures). Earlier versions of these notes said that the worst slacks were the same with
the ECO lane; release 1.2's own reports gave 0.186 ns hold and 16.756 ns shift setup at
slow after ECO 1, as release 1.3's do.

Power
-----

The block's supply pins are horizontal TopMetal2 stripes, 4 um wide, from x = 4.8 to
4,088.64 um: 26 VDD stripes with their lower edge at y = 21.78 + 80k um and 25 VSS
stripes at y = 61.78 + 80k um, 40 um apart (``build/pce_top/views/pce_top.lef``). Below
them the top's grid has TopMetal1 stripes on a 75.6 um pitch and Metal1 rails. The
TopMetal2 stripes also cross the lanes' TopMetal1 supply pins, and TopMetal1 reaches the
FIFO SRAMs' Metal4 supply columns by stacked vias (``flow/pce_top/grid.tcl``).

TopMetal2 is the kit's top metal, and the abstract obstructs it over the block, so the
chip's grid meets the stripes in TopMetal2 itself, at the block's west and east edges,
or with TopMetal2 straps of its own laid on the stripes with the same net.

The specification allows 3% of static drop on each rail, and the plan, section Power,
shares it evenly between the lane and the top. The sign-off runs feed each level over
all its pin stripes as ideal supplies. Adding the lane's worst drop to the top's drop at
the lanes' supply pins (``make ir-levels`` in the release run, report
``build/flat/ir_levels.txt``, on ``build/signoff/pce_lane`` and
``build/signoff/pce_top``):

======= ============= =================== ================= =============== ============
Rail    Inside a lane Top at lane's pins  Lane and top      Top, worst      Block, worst
======= ============= =================== ================= =============== ============
VDD     0.457 mV      0.235 mV            0.692 mV          1.250 mV        0.104%
VSS     0.496 mV      0.264 mV            0.760 mV          0.759 mV        0.063%
======= ============= =================== ================= =============== ============

After the ECO, on ``build/signoff/pce_lane_eco`` and ``build/signoff/pce_top_eco``
(``build/flat_eco/ir_levels.txt``), every figure is the same. Percentages are of 1.2 V;
the top's worst drops are those of its sign-off run (``build/signoff/pce_top/ir/``).

The block uses at most 0.104% of the 3%, with the stripes held ideal along their
length. The rest is the chip's, and it includes the drop along the stripes themselves.
A stripe is 14.8 Ω from end to end (0.0145 Ω a square in the kit's technology LEF). The
block draws 65.9 mA at 1.2 V in the bench workload (79.13 mW, the top's sign-off run),
about 2.5 mA a VDD stripe if spread evenly. Fed at both ends only, the middle of a
stripe then sits about 4.6 mV (0.39%) below its ends. This is an estimate by hand, not
a run. The stripes over the lanes draw more than the average.

Fill and density
----------------

The block has fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) in every free site
of its rows, so that wells and rails run through, and no decap cells, because the kit's
decap cells break its Metal1 rules (``flow/common/detail_route.tcl``). It has no metal,
Activ or GatPoly fill. That is left to the chip, for three reasons:

* The kit's density rules are rules of the whole die. Metal1 to Metal5 must cover 35%
  to 60% of the die, and 25% to 75% of every 800 x 800 um window, and TopMetal1 and
  TopMetal2 25% to 70% (the kit's density deck). The block spans several windows, and
  windows at its edges also cover the chip around it.
* The kit's fill script fills the inside of the seal ring, which only the chip has.
* Timing at both levels was signed off on wires without fill. The chip's own fill run
  and its extraction with fill then cover the block and its neighbours together.

Without fill the block lies under the kit's global minimum on every layer but GatPoly,
so the chip's fill must cover it. Measured on the released block's merged GDS of the
release run, ``build/pce_top_eco/views/pce_top.gds``, as merged layer area over the
outline (``build/integration/density_top_eco.txt``):

=========== ========== =====================
Layer       Block      Kit's global range
=========== ========== =====================
Activ       30.4%      35% to 55%
GatPoly     22.3%      at least 15%
Metal1      24.0%      35% to 60%
Metal2      15.8%      35% to 60%
Metal3      19.3%      35% to 60%
Metal4      16.7%      35% to 60%
Metal5      9.7%       35% to 60%
TopMetal1   8.1%       25% to 70%
TopMetal2   9.9%       25% to 70%
=========== ========== =====================

The 800 um window checks of the kit's density deck were started on release 1.0's GDS
and stopped unfinished after 22 minutes, and were not run on releases 1.1 and 1.2, so the
block's window densities are not known.
The fill must be drawn on the merged GDS, not on the abstract, which obstructs every
layer over the block. The plan does not discuss fill, and the sign-off runs note that
density was not checked.

Test
----

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) every register lies on one of 20
chains from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` opens every clock gate.
``test_mode`` is a static input, held by case analysis in both timed modes, so set it
before the first shift and change it only with the clock stopped. In ``func`` both are
0, and ``scan_out`` carries no defined value.

============= ====================== ===============
Bits          Chains                 Registers each
============= ====================== ===============
0 to 15       lane l, chain c on     623 (chains 0 to 2),
              bit 4l + c             621 (chain 3)
16, 17, 18    top chains 0 to 2      813
19            top chain 3            810
============= ====================== ===============

The lengths, 13,209 registers in all with the 267 spare flops, come from the scan shift
simulation that ``make signoff`` runs on the final netlists. In the release run the same simulation
passed before and after the ECO, through the ECO lane's netlist with the same 20 chains
and lengths. The ECO kept every scan connection. ECO 2 keeps them too: the spare flop
that holds flag 3 keeps its scan pins and its place in its chain. The same simulation
through the top after ECO 2 passed in the release 1.3 run (runs/29), with the same 20
chains and 13,209 flops. Only the shift mode is timed for
test. A capture cycle with ``test_mode`` high and ``scan_en`` low has no timing mode of
its own, and no test patterns are delivered.

Spare cells
-----------

Both levels carry groups of spare cells for changes after tape-out that need only new
metal and vias. They serve later changes of the function and are counted apart from
its cells. Every group holds the same 25 cells, named ``spare_<group>_<index>``:

======== ===================== ======================================================
Index    Cell                  Connections as released
======== ===================== ======================================================
00       ``sg13g2_sdfrbpq_1``  ``D`` on a tie-low net, ``RESET_B`` on the level's
                               synchronized reset, ``Q`` on ``spare_<group>_enable``
                               and in a scan chain, ``SCE`` on the ``scan_en`` tree,
                               ``CLK`` on ``spare_<group>_clock``
01, 02   ``sg13g2_sdfrbpq_1``  as 00, but ``RESET_B`` on ``spare_<group>_hi0`` and ``Q``
                               in a scan chain only
03       ``sg13g2_slgcp_1``    ``CLK`` on the clock tree, ``GATE`` on
                               ``spare_<group>_enable``, ``SCE`` on the ``scan_en``
                               tree, ``GCLK`` driving ``spare_<group>_clock``
04       ``sg13g2_mux2_1``     inputs tied low, output open
05 to 07 ``sg13g2_xor2_1``     inputs tied low, output open
08       ``sg13g2_buf_4``      input tied low, output open
09       ``sg13g2_nand4_1``    inputs tied low, output open
10       ``sg13g2_nor4_1``     inputs tied low, output open
11       ``sg13g2_a21oi_1``    inputs tied low, output open
12       ``sg13g2_o21ai_1``    inputs tied low, output open
13, 14   ``sg13g2_nand2_1``    inputs tied low, output open
15, 16   ``sg13g2_nor2_1``     inputs tied low, output open
17, 18   ``sg13g2_inv_1``      inputs tied low, output open
19 to 23 ``sg13g2_tielo``      drive ``spare_<group>_lo0`` to ``lo4``, 8 inputs or fewer each
24       ``sg13g2_tiehi``      drives ``spare_<group>_hi0``, the resets of flops 01 and 02
======== ===================== ======================================================

The group's flops are clocked through its gate. Flop 00 is 0 from reset on and holds the
gate shut, so in ``func`` the spare flops take no clock, and in ``shift`` the gate's test
enable lets them shift like every other scan flop. Flops 01 and 02 hold whatever they
came up with, or the last bits that a scan test shifted in. Their outputs reach only the
next flop's scan input and, where one ends a chain, that chain's ``scan_out``, which is a
test output.

The lane has 18 groups (450 cells, 54 flops) and the top 17 (425 cells, 51 flops), so the
block holds 2,225 spare cells, 267 of them flops. The groups stand among the registers on
the free-running clock, at the centres of their clusters in the placement stage's trial
placement, in rows that no other cell overlaps (plan, section Release 1.4 spare cells
placed by the data flow). Each stands in a block of four rows, 34.56 x 15.12 um. The
corners below are those of each group's lowest-left cell, in the level's own coordinates
(a lane's are turned with the lane, as in Placement and pins). They come from each
level's ``reports/spares.txt``, which the placement stage writes, and the floorplan check
holds every later layout of the level to it.

============ ====================== ============ ======================
Lane group   Corner, um             Top group    Corner, um
============ ====================== ============ ======================
``g00``      459.36, 521.64         ``g00``      133.92, 876.96
``g01``      512.16, 109.62         ``g01``      244.80, 1,205.82
``g02``      404.64, 279.72         ``g02``      610.56, 827.82
``g03``      605.76, 102.06         ``g03``      448.32, 1,194.48
``g04``      668.64, 294.84         ``g04``      938.88, 1,175.58
``g05``      696.00, 517.86         ``g05``      1,092.96, 846.72
``g06``      748.80, 18.90          ``g06``      1,454.40, 1,186.92
``g07``      789.12, 347.76         ``g07``      1,787.04, 1,058.40
``g08``      858.72, 400.68         ``g08``      1,879.20, 873.18
``g09``      945.60, 219.24         ``g09``      2,060.16, 895.86
``g10``      952.32, 498.96         ``g10``      2,101.92, 1,126.44
``g11``      901.44, 404.46         ``g11``      2,665.44, 1,209.60
``g12``      1,185.12, 427.14       ``g12``      2,584.32, 835.38
``g13``      1,239.36, 158.76       ``g13``      3,048.96, 903.42
``g14``      1,376.64, 427.14       ``g14``      3,600.00, 1,198.26
``g15``      1,581.60, 427.14       ``g15``      3,362.88, 827.82
``g16``      1,589.28, 446.04       ``g16``      3,822.24, 963.90
``g17``      1,626.24, 291.06
============ ====================== ============ ======================

These are the groups of release 1.6. Every register lies within 186.4 um of a group's
centre in the lane and 357.2 um in the top, and every group within 49.0 um (lane) and
64.6 um (top) of its nearest register (floorplan check on the routed layouts).

In release 1.4, whose top had its own groups, ECO 2 took 18 of the top's spare cells, 16
gates, 1 flop and the flop's clock gate in five groups, and left the lanes' spares as they
were. Since release 1.5, ECO 2 is in the RTL and every spare cell is free. The top after
ECO 2 of release 1.4 had these in use:

=============================== ======= ======= ===================================================
Top group                       Used    Free    Cells used
=============================== ======= ======= ===================================================
``g06``                         2       23      ``08`` (``sg13g2_buf_4``), ``05`` (XOR2)
``g04``, ``g12``, ``g13``       3 each  22 each ``04`` (MUX2), ``05`` and ``06`` (XOR2)
``g09``                         7       18      ``01`` (flop), ``03`` (clock gate), ``04`` (MUX2),
                                                ``08`` (``sg13g2_buf_4``), ``09`` (NAND4), ``11``
                                                (AOI21), ``17`` (INV)
the other 12 groups             0       25 each
all 17 groups                   18      407
=============================== ======= ======= ===================================================

The groups are those of ``build/pce_top/reports/spares.txt``, the cells used those that
the change file ``eco/lane_result.tcl`` edits, and the floorplan check's item ``spare
use`` on the top after ECO 2 (``make check-floorplan-eco2``) counted the same: 18 used
in 5 groups and 407 free. ``g09``'s gate now passes the clock from the end of reset on, so
its flops 00 and 02 are clocked too and load 0.

Metal-only changes
------------------

``make metal-only METAL_LEVEL=LEVEL METAL_CHANGE=FILE`` applies a change file to a
level's routed database (``build/LEVEL/12_final.odb``) and writes the changed level
under ``build/metal_only/NAME/`` (``NAME`` from the file, or ``METAL_NAME``): database,
DEF, netlists, SPEF, GDS merged as the final stage's, the abstract and the timing views
one corner a session. A change file holds one edit a line::

    expect INSTANCE PIN NET     stop unless the pin is on NET (open: on no net)
    net NAME                    a new net
    connect INSTANCE PIN NET    move a pin to a net (a spare's pin leaves its tie)
    disconnect INSTANCE PIN     leave a pin open
    tie INSTANCE PIN GROUP low  put a pin on a group's tie net with room for it

Gate and net names change with every build of a level, so a change file begins with
``expect`` lines for the connections that it was written for, and the stage checks them
all before the first edit. The stage lifts ``dont_touch`` for the edit and sets it
again, refuses a net with two drivers or more than 8 loads, removes only the touched
nets' wires and routes them again incrementally, and stops on any router violation or
antenna fault. It stops too if any cell, filler included, is added, removed, moved or
resized, so the base layers stay as taped out. The sign-off command then proves it with
a ``[frozen]`` table whose start is the released layout and whose ``keep`` holds
``base_layers``. ``tests/cases/metal_only`` holds a trial change on the top, which
runs/25 records; it is not part of the release.

A change that takes a spare flop also opens its group's clock gate. Since release 1.4 the
three flops of a group are clocked through the group's gate, ``spare_<group>_03``, whose
enable comes from the group's first flop and is 0 from reset on, so in ``func`` the
flops get no clock. The change moves the gate's ``GATE`` pin to the synchronized reset
net, the same net that it routes to the taken flop's ``RESET_B`` (a buffered branch of
``rst_n`` in a lane, of the reset synchronizer's output in the top). The gate then
passes the clock from the end of reset on. ``GATE`` must never go to a tie net: a
tie-high enable would pass the clock during reset, and the tie nets are ``dont_touch``.
The floorplan check's item ``spare use`` holds every opened group to this rule.

ECO 2 was made this way up to release 1.4. At commit ``f3d8447``, ``make eco2-top``
runs the change file ``eco/lane_result.tcl`` on the released top's ``build/pce_top/12_final.odb`` with the ECO lane's views and writes
``build/pce_top_eco2``. The stage made 94 edits and routed 43 nets again, with an empty
router violation report (``build/pce_top_eco2/reports/metal_only.txt`` and
``metal_only_route_drc.rpt``, runs/27). The sign-off configuration ``pce_top_eco2`` starts
its ``[frozen]`` table from ``build/pce_top/12_final.def``, and a run of its ``frozen``
check alone found no cell added, removed, resized or moved and 54 nets rerouted
(runs/27). Its whole run with ``--release`` gave SIGNOFF PASS with 32 checks (runs/29), the
``frozen`` check again 0 cells added, removed, resized or moved and 54 nets rerouted.

Gain code 2 after the ECO
-------------------------

The ECO changed nothing that the chip team sees at the pins. Ports, pin shapes,
outline, abstract and clock trees are those of the block before the ECO, and the flat
timing of the top with the ECO lane gave the same worst slacks.

What changed is the meaning of gain code 2 (the interface specification, section Lane
processing). A pixel with code 2 is now masked like a pixel whose mask bit is set. Its
result has energy 0x0000, count 0, ``masked`` set, and the raw code 2 still in bits
[1:0]. It still takes part in the common-mode median with its stage-2 value. It also
sets lane flag 3, ``spare``, which is sticky like the other flags and goes out in the
frame trailer at bit 80 + 4l + 3 for lane l. Before the ECO that trailer bit was always
0. Software that reads the trailers should read it as "gain code 2 seen on lane l".
A pixel at any slot sets it: the top reads each bit of the error readout in the cycle
after the shift is presented (design review, E5, fixed in this release). The chain
length and the trailer format did not change.

Lane result flag after ECO 2
----------------------------

ECO 2 changes nothing at the pins either. Ports, pin shapes, outline, abstract, clock
trees and scan chains are those of release 1.2. What changes is trailer bit 99, top
flag 3, ``lane_result`` (interface specification, section Result check), which release
1.2 always sent as 0.

The top compares two outputs of every lane with the packer's schedule in every cycle.
Each lane's ``res_sof`` must be high exactly in the cycle in which the packer takes slot
0 of an accepted frame, and the ``res_valid`` of lanes 1 to 3 must equal lane 0's. A
cycle in which any lane breaks either rule sets the flag. Like the other top flags it is
sticky, goes out in the next trailer formed after the event and is then cleared. An
event in the cycle that forms a trailer goes into the next one, and an event after a
frame closed early or in a frame dropped whole goes into the next trailer written. A
reset clears the flag, so an event before a reset is lost.

In normal operation every lane keeps to the schedule by design, and bit 99 stays 0.
Configuration, readback and status packets, missing words, alignment errors and FIFO
overflow do not set it. A set bit means that since the previous trailer some lane's
frame control, output registers or wires to the top did not behave as designed, for
example through a defect or an upset. It names neither the lane nor the cycle. The
packer never reads ``res_valid`` or ``res_sof``, so the flag itself changes no data of
the frame, but the fault behind it may have.

The check cannot see a change of ``res_valid`` that all four lanes make in the same
cycle, since lane 0 is the reference, so a result missing in all four lanes at once
with ``res_sof`` on time sets no flag. It does not look at ``res_data``, so a wrong
result delivered on time is not flagged either. The new paths from the lanes' pins are
the first logic between a lane pin and a top register (the plan, section ECO 2: lane
result check). Flat, with the ECO lane on the sign-off runs' parasitics, the paths from the four lanes'
``res_valid`` to the flag keep 4.283, 5.232, 5.083 and 5.331 ns of setup slack at slow
and 6.777 to 7.274 ns at fast (runs/29).

Bring-up
--------

The SRAM contents are undefined after power-up and survive reset. Before the first
frame, load each lane's six constant fields for all 512 pixels and, before the first
dark frame, the pedestal mean and variance of each pixel, with configuration packets on
lane 0 in a gap long enough for them. Then set the reciprocal, the clip factor, the
least clip distance and the tracking shift. A status packet reads back the block's frame
and packet counters.

Cell counts
-----------

The README's cell count is every placed instance of the final DEF except spare cells,
fill cells, SRAMs and (in the top) the lanes. The block has no decap cells. Counted from the
components of the release run's ``build/pce_lane/12_final.def``,
``build/pce_lane_eco/12_final.def`` and ``build/pce_top/12_final.def`` by master and by
the instance names that the flow gives its cells (``build/integration/cells.txt``):

======================================================= ========== ========== ==========
Cells                                                   lane       ECO lane   top's own
======================================================= ========== ========== ==========
logic and buffers from synthesis                        7,554      7,557      5,898
registers (``sg13g2_sdfrbpq_1`` and ``_2``)             2,436      2,436      3,198
clock gates (``sg13g2_slgcp_1``)                        6          6          38
clock tree buffers and inverters (``clkbuf_*``)         708        708        750
repair buffers (timing, slew, fanout, port buffers)     1,917      1,917      3,468
hold buffers and delay cells (``hold*``)                524        524        1,251
tie cells                                               671        671        1,033
antenna diodes (``sg13g2_antennanp``)                   3          3          488
**counted in the README**                               **13,819** **13,822** **16,124**
spare cells (``spare_*``), not counted                  432        432        408
fill cells, not counted                                 50,324     50,324     47,928
SRAMs, not counted                                      4          4          4
lanes, not counted                                      –          –          4
components in the DEF                                   64,579     64,582     64,468
======================================================= ========== ========== ==========

The block before the ECO counts 4 x 13,819 + 16,124 = 71,400 cells, and after it 71,412,
against 69,534 and 69,546 in release 1.1, with 2,136 spare cells apart. The spares' flops
and their place far from other registers grew the lane's clock tree from 439 to 708 cells.
Of the top's antenna diodes, most sit beside the lanes' input pins and beside the gates
that the lanes drive (``flow/pce_top/antenna.tcl``).

Known weaknesses
----------------

* The top does not read the lanes' ``err_flag``, which the chain readout makes
  redundant, so that logic in each lane serves nothing at the block's ports. Since ECO 2
  the top reads ``res_valid`` and ``res_sof``, for flag 3 alone.
* Flag 3 does not see a change of ``res_valid`` in all four lanes at once, nor a wrong
  ``res_data`` delivered on time (see Lane result flag after ECO 2).
* Eleven mutants of the release run's sign-off runs survive without a test, the same
  ones before and after the ECO, because none can change the block's outputs within
  the interface specification. The verification notes, section Surviving mutants, give
  the reason for each.
* The FIFO keeps each entry's ``out_last`` bit in a 512-bit register array beside the
  SRAMs, which costs area.
* The top's DRC reads each lane as a black box. The lane's own DRC, extra rules
  included, passed on the whole lane; the top's extra-rule run is in the release
  record (runs/26).
* The block's worst setup path, from the configuration loader's read pointer to lane 0's
  port clock gate, keeps 0.147 ns flat at the slow corner (0.377 ns in release 1.1),
  since the spare groups moved the loader's cells.
* The spare flops are clock sinks in 35 places, some far from other registers, which
  costs about 0.83 mW a lane and 0.5 mW in the top at the typical corner.
* The metal-only stage has run on the top twice, the trial change that leaves the
  function as it is (runs/25) and ECO 2 (runs/27), and never on a lane.
* The block carries no metal or Activ fill, and its 800 um window densities were not
  measured (see Fill and density).
* No test mode other than scan shift is timed, and no test patterns are delivered.
* The timing views rest on the flow's own extraction, one for every corner. The SPEF
  and netlists handed off are the sign-off runs', one extraction a corner.
