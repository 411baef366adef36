Release 1.5: three RTL faults and the new layouts
=================================================

Release 1.4's RTL broke three rules of the interface specification. We mended each in
``rtl/`` and added a bench run or check that fails on release 1.4's RTL
(``make release14-bad``, verification notes, section Release 1.4's RTL). Both levels were
then laid out again from ``rtl/`` with ``make`` at four threads (eight for detailed
routing) and judged at their final stage with the sign-off command's ``power`` and
``slack`` checks alone (``--only``, each in a folder of its own) and the floorplan
check. None of these is a sign-off run; the release run (runs/34) gives the released
figures.

The faults
----------

The output FIFO bypassed its memories only while the output register and skid buffer
held at most four beats. A beat written to the memories in cycle a reaches the output
register in a + 5, so after a stall of exactly three cycles, or when a header met the
memories' read pipeline draining, ``out_valid`` fell for a cycle or up to four while a
beat waited. The skid buffer now has five entries, taken in order by every beat: a memory
beat as its read is issued, a packer beat as it arrives. On release 1.4's RTL::

    MISMATCH in epoch 0: frame 1 beat 68 first presented at edge 4774, expected 4773 (nominal 4770, beat before taken at 4773)
    MISMATCH in epoch 0: frame 2 beat 0 first presented at edge 5226, expected 5222 (nominal 5222, beat before taken at 5222)

The lane memories' enable and write registers were cleared by ``rst_n`` directly, so a
reset could change ``A_MEN``, ``A_WEN``, ``A_REN``, ``B_MEN`` or ``B_WEN`` inside the
macros' setup and hold window. They now have no reset, and the lanes' reset comes from
two registers in ``pce_reset_sync``, so it acts at a clock edge. The memory control check
failed release 1.4's RTL on 94 items, among them::

    FAIL u_const_a.g_512x64.u_macro.A_MEN
    FAIL u_lane3.u_track.update: $aldff ALOAD on sync_rst_n, which changes between clock edges (u_reset_sync.second_stage is reset or set asynchronously); ...

and passes on ``rtl/`` (18 pins at the lane, 160 registers at the top). A reading of
the first mend showed that the lanes' input registers then still took the
top's asynchronous reset, which the lanes' own reset registers mend.

A shrinking lane delay switched the aligned registers to the new tap at an accepted
start, so a valid word between the new and the old tap was never passed on. Such a word
now goes to the lane as a word outside a frame. On release 1.4's RTL::

    MISMATCH in epoch 0: frame 1 trailer lane flags 0000, expected 2220 (up to 2220)

The bench also had a fault of its own. In ``random`` with seed 18 the status packet
counted one frame dropped whole that the bench did not expect: the run's last frame is
dropped under back-pressure, and the scoreboard found dropped frames only from gaps
before a later frame. It now counts the settled frames after the last one seen, and the
run is one of the bench's runs.

Lane
----

The lane's RTL changed only in ``lane_regs``. The global route stage's repair now aims at
0.8 ns of setup slack, for the ``u_mean`` and ``u_var`` read paths, and the spare gates'
enable nets are ``dont_touch``. The anchors' cover share decides where the groups stand
and, through their gates on the free-running tree, the tree's power:

=============== ========== ========= ======== ===================================
Cover share     Power, mW  Setup, ns Hold, ns Reach (limit 200 um)
=============== ========== ========= ======== ===================================
0.75            15.976     0.856     0.110    200.1 um, failed
0.73            16.307     0.901     0.106    207.2 um, failed
0.72 (kept)     15.991     0.905     0.100    193.7 um
0.70            16.032     0.924     0.100    186.4 um
release 1.4     16.02      0.751     0.095    190.8 um
=============== ========== ========= ======== ===================================

The 0.75 row is of the previous working tree, before the final RTL of the top; the lane's
own RTL was the same. The kept lane passed a whole run (29 checks, written with
``--record``), and a rebuild at eight detailed-routing threads gave the same DEF.

Top
---

With the five-entry skid buffer, each skid entry takes the read data and the bypass data,
and the west pair's read and write data both ran east through the south band. The
packer's ``bypass_low`` register and a density of 0.50 took that back. The first top of
this release stopped in global placement::

    Error: global_place.tcl, 14 spares: no free block of 4 rows within 150.0 um of group g09's anchor

The placer had filled every row within 150 um of groups g09 and g11, in the south band
under the slot. Such a group now looks within 400 um, the distance that a group may
stand from its anchor. Global routing then left one to three gcell edges a track over
after repair, each time elsewhere: in the south band under ``u_fifo0`` on Metal3, then
at the slot's south-east corner and at its north-east corner beside ``u_fifo2`` on the
vertical layers, with ``u_packer.p1_data`` and the skid's ``held_data`` among the nets,
and the router reported free tracks on every such edge::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2332.8, 907.2) (2361.6, 936.0) um: 109% of what detailed routing can fill; 0.0% of the die is above 100%.

Lower reserves let it route. The two reset bypass multiplexers, which the previous working
tree's stitch stage had not found behind the buffers on ``test_mode``, are now
``dont_touch``. Each routed top below is judged with the kept lane (block power is the
top with four lanes):

============================================= ========= ========= ======== ==========
Top                                           Block, mW Setup, ns Hold, ns Reach, um
============================================= ========= ========= ======== ==========
reserves 30/15/5/10 %                         76.599    0.949     0.116    400.7, failed
reserves 25/15/10/10 %                        76.584    0.973     0.115    400.7, failed
the same with a balanced tree                 76.584    0.973     0.115    400.7, failed
reserves 30/15/5/10 %, south band keep-out    77.173    0.740     0.105    393.0
reserves 25/15/10/10 %, south band keep-out   77.178    0.970     0.114    393.0
balanced tree, cover share 0.8                76.750    0.948     0.102    369.5
balanced tree, cover share 0.7                76.534    0.593     0.117    336.7
the same, setup repair margin 0.8             76.552    0.835     0.112    336.7
the same, route hold margin 0.13, kept        76.560    0.837     0.137    336.7
release 1.4 (runs/32)                         76.53     0.754     0.126    372.3
============================================= ========= ========= ======== ==========

Reserves are those of Metal2 to Metal5; release 1.4 kept 40, 25, 15 and 15%. The south
band keep-out extended the spare groups' keep-out under the slot to its south-east
corner. It moved groups g09 and g11 away from the registers on the free-running clock,
and the tree took 4.52 mW against 3.92 to 3.94 mW. At a cover share of 0.75 the
anchors' 50 moves ended with a skid entry 355 um from every group in the trial
placement and 400.7 um in the final one. At 0.7 without a repair margin, the worst path
ran from ``u_packer.p1_trailer`` to ``u_packer.w_data[12]``. With the setup margin, the
worst hold path at sign-off ran from ``u_err_ctrl.err_shift[1]`` into lane 1's
``err_shift`` port, 0.112 ns. A hold margin of 0.13 ns in the global route stage's repair
left one routing edge over; in the repair after detailed routing alone it added 392
cells, 0.008 mW, and took the worst hold path to 0.137 ns (lane 1's ``cfg_wdata[1]``).

The kept top, by group (``scripts/power_breakdown.py``):

=================================  ========  =======  ========  =======
group                               1.4, mW    cells   1.5, mW    cells
=================================  ========  =======  ========  =======
clock tree, buffers and inverters     3.735      826     3.921      747
design clock gates                    0.084       39     0.087       41
registers                             7.259    3,199     7.330    3,412
SRAMs                                 0.072        4     0.036        4
other logic                           1.266   11,899     1.186   14,042
spare cells, free                     0.039      407     0.030      425
top alone, block less lanes          12.461             12.596
=================================  ========  =======  ========  =======

Release 1.4's column is the top after ECO 2, with 18 spare cells in use. The skid entry
and ``bypass_low`` add 213 flops, and the tree feeds them; the FIFO memories are read and
written less, since more beats bypass them.

What is worse than in release 1.4: the top alone (12.60 against 12.46 mW) and the block
(76.56 against 76.53 mW). The synthesized top has 1,083 registers on the free-running
clock against 1,062 in release 1.4, and 2,329 behind design clock gates against 2,136,
so the new registers alone explain little of the tree's 0.19 mW. A density of 0.50
spreads the spine's cells, so after the release runs (runs/34) we placed the kept top at
0.55 and 0.52 once each. Both routed, and neither saved power:

======== ========= ========= ======== ========== ===========
Density  Block, mW Setup, ns Hold, ns Reach, um  Tree, mW
======== ========= ========= ======== ========== ===========
0.50     76.560    0.837     0.137    336.7      3.921 (747)
0.52     76.600    0.610     0.106    382.1      3.961 (839)
0.55     76.784    0.915     0.127    384.3      4.047 (837)
======== ========= ========= ======== ========== ===========

The tree's power moved between 3.9 and 4.5 mW from one placement to the next, and we
found no setting that moves it by cause. Every top above was one run; none was repeated at another
thread count.
