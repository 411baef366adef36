Flat timing on the sign-off parasitics
======================================

Until now the flat timing and clock insertion scripts read the flow's own netlists and
one SPEF of each level for both corners. They now read the sign-off command's outputs of
a lane run and a top run: each level's ``layout/final.v``, and for the corner being timed
each level's ``parasitics/CORNER.spef`` (max RC at slow, min RC at fast), the lane's with
``read_spef -path`` for each of the four instances. Before timing anything they check
that both runs say PASS for the right design, that every DEF and netlist that each run's
``report.json`` records still has its recorded hash, and that the netlists and the
corner's SPEF files exist. After loading, the wires are counted apart for the top and for
each lane instance, so a lane net missing under its path fails as ``parasitics u_laneN``.
Nothing falls back to the flow's files.

Flat timing now reports every corner and mode by path class: into and out of each lane,
across the spine (top register to top register), the FIFO SRAMs' reads and inputs, inside
the lanes, and the top's ports. Clock insertion runs in both modes too. The IR drop of
both levels is added up by ``scripts/ir_levels.py``.

What was run
------------

Before the scripts changed, the old sessions ran once on the current layouts (four of
flat timing, clock insertion at both corners in ``func``). Their figures equal those of
runs/13. The new path classes were then timed once on the same flow files, with the new
class queries on the old loading, so that every class has a figure of each extraction.
With the new scripts::

    make flat-timing clock-insertion ir-levels
    make flat-timing-eco ir-levels-eco ECO_FLAT_TOP_RUN=build/signoff/pce_top
    make flat-checks-bad

The top after the ECO has no sign-off run yet, so the ECO sessions took the top's run of
the design before the ECO, whose layout is the same. A session took 40 to 90 seconds. The
bad cases (tests/cases/flat_assembly and tests/cases/ir_levels) each ran to the end and
failed on exactly their listed items: 19 for flat timing, 10 for clock insertion, 3 on the
stale runs, 2 on the missing outputs and 4 for the IR drop.

Every timing, clock and IR figure passes. Every session still fails on one item::

    FAIL pce_top verdict: the run of pce_top in build/signoff/pce_top says FAIL
    PASS pce_top layout: 2 DEF and netlist files as the run recorded them

That run is the top's whole run of runs/12, which ended ``SIGNOFF FAIL`` only because two
rows of ``signoff/pending`` no longer had anything to fail under (``nothing fails under
the pending row pce_top:drc: remove the row``, the same for ``levels``). The rows were
removed afterwards, and the clean checkout of runs/13 passed, but its run is not the one
in this build. The checks pass once the top's whole run is repeated here.

Before and after
----------------

Worst slack in ns in ``func``, as flow extraction / sign-off parasitics (``shift`` gives
the same hold and more setup slack). The west lanes are ``u_lane0`` and ``u_lane2``, the
east lanes ``u_lane1`` and ``u_lane3``, and each lane row is the worse of its two.

========================== ============== ============== ==============
Class                      Setup, slow    Hold, slow     Hold, fast
========================== ============== ============== ==============
whole design               0.746 / 0.718  0.149 / 0.176  0.058 / 0.042
spine to west lanes        6.363 / 6.244  0.430 / 0.428  0.107 / 0.111
spine to east lanes        4.507 / 4.135  0.587 / 0.594  0.171 / 0.173
west lanes to spine        4.620 / 4.255  1.140 / 1.212  0.430 / 0.405
east lanes to spine        6.301 / 6.229  0.559 / 0.571  0.201 / 0.194
across the spine           1.556 / 1.307  0.290 / 0.285  0.084 / 0.090
FIFO SRAM read             0.815 / 0.784  6.142 / 6.139  2.178 / 2.181
FIFO SRAM inputs           4.390 / 4.166  0.229 / 0.245  0.114 / 0.085
inside the lanes           0.746 / 0.718  0.149 / 0.176  0.058 / 0.042
top ports                  1.087 / 1.002  0.237 / 0.265  0.065 / 0.064
========================== ============== ============== ==============

============================== ============== ==============
Clock, flow / sign-off         Slow           Fast
============================== ============== ==============
``clk`` pin to the last sink   2.457 / 2.542  1.157 / 1.106
skew over all 12,977 sinks     0.349 / 0.370  0.198 / 0.180
lane pin to its last sink      1.285 / 1.318  0.600 / 0.579
============================== ============== ==============

Both extractions use the same rules and give the same resistance (``rb_data[13]`` in the
lane has 67.0 ohm in both), and 2 to 4% less raw capacitance at sign-off. The sign-off
SPEF files then scale capacitance by 1.12 at slow and 0.88 at fast (their ``*C_UNIT``),
where the flow reads its one file at both corners. The total wire capacitance of the top
is 254 pF in the flow's file against 280 pF (slow) and 220 pF (fast), and of a lane 91 pF
against 98 and 77 pF.

At the slow corner the long runs moved most, as the plan expects: west lanes' results
and east lanes' inputs lost 0.33 to 0.37 ns each. The worst of them, ``u_lane0``'s
``rb_data[13]`` to ``u_cfg_loader.rb_data_captured[13]``, is a chain of small drivers
(``output2518``, a ``sg13g2_buf_1``, then ``rebuffer1069`` and ``rebuffer1070``, inverters
of size 1 and 2) into 0.25 pF, and each of its stages grew by 0.034 to 0.123 ns. The same
holds for the spine's worst setup (``u_out_fifo.skid_count[0]`` to ``out_data[127]``,
−0.25 ns) and the FIFO inputs (−0.22 ns). All keep more than 1 ns. The worst setup overall
stays the lanes' SRAM read (``u_var`` ``A_DOUT[29]`` into ``u_track.variance_word[29]``),
0.028 ns less, from the 49 fF that its one buffer drives and the slower slew at the
capture register.

At the fast corner the smaller capacitance speeds up data, so hold got tighter where wire
is a large part of the path: the FIFO inputs by 0.029 ns (``write_addr[0]`` to
``u_fifo1`` ``B_ADDR[0]``), the lane outputs by up to 0.025 ns, and the lanes' SRAM write
inputs by 0.016 ns. The insertion delay grew by 0.085 ns at slow and fell by 0.051 ns at
fast, and the skew stays under half of its limit. Before against after the ECO, every
class is within 0.003 ns.

The thin margin
---------------

The fast hold of 0.058 ns in the flow's flat figures was never across the spine. It is
``u_regs.mean_wdata[28]`` into ``u_mean`` ``B_DIN[28]`` inside each lane, the same path
as the lane's own sign-off hold (0.057 ns). The spine's worst hold at fast is 0.084 ns
(flow) and 0.090 ns (sign-off), a scan path into ``u_out_fifo.g_skid[3].entry_data[1]``.

On the sign-off parasitics the lane path has 0.042 ns (condensed from the fast ``func``
report)::

    0.869 ^ u_lane0/u_regs.mean_wdata[28]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    1.004 ^ u_lane0/u_regs.mean_wdata[28]$_DFF_P_/Q
    1.078 ^ u_lane0/rebuffer849/X (sg13g2_buf_1)
    1.335 ^ u_lane0/hold3586/X (sg13g2_dlygate4sd3_1)
    1.381 ^ u_lane0/hold4163/X (sg13g2_buf_1)
    0.960 ^ u_lane0/u_mean.u_macro/B_CLK, after 0.050 uncertainty and 0.081 pessimism removed
    0.380   library hold time
    0.042   slack (MET)

The cause is in the lane's clock tree. The SRAM branches (``flow/common/clock_branches.tcl``)
put each SRAM's clock and its read capture registers on one branch, but the registers that
write ``u_mean`` and ``u_var`` stay on the main tree. Here the register hangs on
``clkbuf_leaf_133_clk`` and the macro on the ``u_var`` branch, so the macro's late clock
comes 0.12 ns after the register's early one, 0.04 ns once the pessimism of the common path
is taken off. Against the macro's 0.38 ns hold the path has one delay cell, which the repair
after routing left near its 0.05 ns margin on the flow's nominal wires. Against the flow's
flat figure, the smaller capacitance at sign-off takes 0.014 ns of data delay off. Against
the lane's own sign-off run (0.057 ns), the flat session loses 0.011 ns on the clock,
because the lane's tree is driven through the top's trunk and not from an ideal pin.

Flat at fast, 232 lane endpoints (58 a lane) have less than 0.1 ns of hold, all SRAM
inputs or scan data pins, the worst the write data of ``u_mean`` (0.042 ns) and ``u_var``
(0.044 ns) and ``u_var``'s ``B_BM`` (0.062 ns). In the top 34 have less than 0.1 ns, the
worst ``pix_data[24]`` at the input register (0.064 ns, see below), then ``u_fifo1``
``B_ADDR[0]`` (0.085 ns) and scan data pins of the skid buffer (0.090 ns). Setup on the
lanes' SRAM write inputs has at least 6.29 ns at slow, so delay can be added there freely.

This run did not change the layout. What could be done:

- On the frozen lane, an ECO round like the gain code ECO that adds one delay cell ahead
  of each SRAM input under 0.1 ns, 53 cells a lane, with the placement of the rest locked.
- In a rebuild, hang the SRAM write registers on the macro's branch as well, so that no
  skew is spent on this hold, or raise the hold margin of the repair after routing from
  0.05 to 0.1 ns, as the repair after placement has.
- Let the flow's repair read the capacitance scaled to min RC at the fast corner, so that
  its margin is measured on what sign-off measures.

The top's ports in a flat session
---------------------------------

The top's constraints count the port budgets from the register nearest the mean clock
arrival, which they find when they are read. In a flat session that mean is taken over
both levels' registers, and the reference at fast becomes ``u_lane2/u_track.clip_k[5]``
at 0.876 ns, where the top's own run uses ``u_cfg_loader.g_entry[0].stored_data[12]`` at
0.901 ns. The port rows above therefore move by about 0.025 ns against the top's
sign-off (0.064 ns flat against 0.111 ns there for ``pix_data[24]`` hold). The top's own
run stays the judge of the ports.

IR drop of both levels
----------------------

``make ir-levels`` adds the lane run's worst drop on each net to the top run's drop at
each lane instance's supply terminal, against 3% of 1.2 V (36 mV), the plan's limit for
both levels together (section Power)::

    PASS VDD both levels: 0.762 mV (0.0635%) at u_lane2, 0.537 mV inside the lane (build/signoff/pce_lane)
         and 0.225 mV in the top at its pins (build/signoff/pce_top), limit 36.0 mV (3.0% of 1.20 V);
         the top's worst anywhere is 0.650 mV
    PASS VSS both levels: 0.761 mV (0.0634%) at u_lane0, 0.551 mV inside the lane (build/signoff/pce_lane)
         and 0.210 mV in the top at its pins (build/signoff/pce_top), limit 36.0 mV (3.0% of 1.20 V);
         the top's worst anywhere is 0.858 mV

========= ============ ============ ============ =========== ===========
Net       Lane, worst  Top at lane  Both         Top, worst  Limit
========= ============ ============ ============ =========== ===========
VDD       0.537 mV     0.225 mV     0.762 mV     0.650 mV    36 mV
VSS       0.551 mV     0.210 mV     0.761 mV     0.858 mV    36 mV
========= ============ ============ ============ =========== ===========

The ECO lane's run gives the same drops. The top's solver reports one voltage for each
lane terminal. Even with the top's worst drop anywhere in its place, both nets stay under
1.5 mV.

Not checked
-----------

- The flat checks and ``ir-levels`` pass only on a top run that says PASS, which this build
  does not have yet, and the top after the ECO has no run of its own. Its figures here are
  those of the top's run before the ECO.
- Both runs feed each net over all of its own pin shapes as ideal sources (the runs' note
  ``static, with ideal supplies``), not at points given by the chip, so the IR figures are
  of that feed and small.
- The lane's supply terminal in the top is one node of the solver. Drops across the lane's
  own TopMetal1 pins in the top's grid are not reported apart.
