ECO: gain code 2
================

Both ECOs below are part of ``rtl/``, and from release 1.5 on ``pce_lane`` and
``pce_top`` are laid out from ``rtl/`` itself, so no layout is made by an ECO any
longer. The files in this folder, the configurations in ``eco/signoff`` and
``eco/designs``, ``mk/eco.mk`` and ``mk/lane_result.mk`` are kept as the ECOs' record
and are outside the build and CI. They run at commit ``f3d8447`` (release 1.4), where
the configurations stand in ``signoff/`` and ``designs/`` and the Makefile includes
both make files. The paths and targets below are those of that commit.

After the RTL freeze, gain code 2 gets a rule. A pixel with code 2 is masked exactly
like a pixel whose mask bit is set (energy 0x0000, count 0, ``masked`` set), and it sets
the lane's spare error flag, chain position 3, which is sticky like the other flags.
The pixel still takes part in the common-mode median with its stage-2 value, because
the mask is applied in ``lane_discretize`` after the subtraction, from the raw gain
code that already travels there.

The released design is the one after the ECO. ``rtl/``, ``tb/`` and
``doc/interface.rst`` hold it, so that the RTL, the bench and the interface specification
that a reader finds are the released ones. The three patches in this folder are the
ECO's change, written as the step from the design before the ECO to the released one.
The design before the ECO stays buildable from the same checkout: ``make
pre-eco-sources`` copies ``rtl/``, ``tb/`` and ``doc/interface.rst`` to
``build/pre_eco/src`` and takes the patches back with ``patch -R``, failing on any hunk
that does not apply exactly. The layouts ``pce_lane`` and ``pce_top`` are built from that
copy, as they were signed off before the ECO, and the ECO lane is made from the routed
lane. ``eco/pre_eco.sha256`` holds the RTL before the ECO to the list of the first RTL
freeze, and ``rtl/freeze.sha256`` the released RTL.

===================== ===================================================================
Patch                 Change
===================== ===================================================================
``rtl.patch``         In ``lane_discretize``, code 2 joins the mask, and a valid pixel
                      with code 2 drives ``spare_event``.
``tb.patch``          The reference model masks code 2 and sets the spare flag, which is
                      reported like ``parity``. The ``errors`` run adds code 2 at slot 479
                      of lane 0 and slot 480 of lane 1, on both sides of the chain readout.
``interface.patch``   The code 2 rule, the ``masked`` bit and the row of lane flag 3 in the
                      interface specification.
===================== ===================================================================

================== ================== ==================================================
State              Sources            Sign-off configurations
================== ================== ==================================================
Before the ECO     ``build/pre_eco``  ``signoff/pce_lane.toml``, ``signoff/pce_top.toml``
After the ECO      ``rtl/``, ``tb/``  ``signoff/pce_lane_eco.toml``,
(released)                            ``signoff/pce_top_eco.toml``
================== ================== ==================================================

``lane_err_chain`` needs no RTL change. Its spare input has been wired to
``lane_discretize`` since the first RTL, where it was tied to 0. Synthesis kept the
chain's position-3 registers but folded the constant into their logic, so in the
netlist the change reaches ``lane_err_chain`` too. It needs no new register and about
four cells: the compare of the gain code with 2, an OR into the mask, an AND with the
stage's valid bit for the event, and an OR of the event into the held bit of position 3,
which feeds both the held and the flag register. The scan connections of the registers
involved stay as they are.

Make targets
------------

=================== ======================================================================
Target              Action
=================== ======================================================================
``pre-eco-sources`` writes the design before the ECO to ``build/pre_eco/src``
``eco-bench``       all thirteen runs of the released bench on the released RTL
``pre-eco-bench``   the bench before the ECO on the RTL before the ECO
``eco-bench-bad``   the released bench on the RTL before the ECO, which must run and fail
                    exactly the eight runs that send gain code 2, the ``gain`` run on a
                    result word
=================== ======================================================================

``make test`` runs the function checks of the released design, the bench of the design
before the ECO and ``eco-bench-bad``.

Layout script
-------------

``flow/pce_lane/eco.tcl`` makes the change on the frozen routed lane,
``build/pce_lane/12_final.odb``, and writes ``build/pce_lane_eco``. It finds the
registers by their RTL names and adds three cells:

==================================== =================== ==========================================
Cell                                 Type                Output
==================================== =================== ==========================================
``u_discretize.eco_masked_code``     ``sg13g2_nor2b_1``  gain code 2, from ``flags_stage[2][3:2]``
``u_discretize.eco_masked``          ``sg13g2_or2_1``    ``flags_stage[2][6]`` or code 2, which takes
                                                         the place of ``flags_stage[2][6]`` at its
                                                         loads
``u_err_chain.eco_spare_event``      ``sg13g2_a21o_1``   ``held[3]``, or ``valid_stage[2]`` and code
                                                         2, which takes the place of ``held[3]`` at
                                                         its loads
==================================== =================== ==========================================

Moving the loads is exact. In the frozen RTL ``flags_stage[2][6]`` is read only as the
mask, and in ``lane_err_chain`` the spare event enters the next state of ``held[3]`` and
``flag[3]`` only as an OR with ``held[3]``. The scan data pins stay on the bare register
outputs, so the chains do not change.

The script removes the fill, locks every cell of the frozen layout while the new cells
are legalized next to the cells on their nets, and puts the fill back. Only the five
nets whose pins changed lose their wires before the incremental global route and the
detailed route, and the script stops if the router leaves a violation. It writes the
database, DEF, netlist and extracted SPEF as the final stage does.

================== ======================================================================
Target             Action
================== ======================================================================
``eco-synth``      synthesizes the released lane with the lane's script and settings to
                   ``build/pce_lane_eco/1_synth.v``, the netlist that sign-off proves the
                   ECO layout equal to
``eco-lane``       runs the script, then writes the GDS and the timing reports of both
                   modes at both corners, as for the final stage
================== ======================================================================

``eco-lane`` depends on the lane's final database, so make rebuilds the lane first when
any of its inputs has changed. The ECO lane's sign-off configuration is
``signoff/pce_lane_eco.toml``. It holds the lane's limits and modes, reads the released
RTL and bench, and its ``[frozen]`` table keeps the ports, pin shapes, outline, placement
and clock tree of the lane before the ECO. That table starts from the lane's DEF, because
sign-off cannot read the router's database format.

The top after the ECO
---------------------

The ECO keeps the lane's outline, pins and abstract (the ECO lane's LEF is the lane's,
byte for byte), so the top's own layout stays as signed off before the ECO.
``signoff/pce_top_eco.toml`` reads the top's DEF and synthesized netlist as they are, the
released RTL, and the four lanes by the ECO lane's views and sign-off report. It has no
``[frozen]`` table: the sign-off command refuses a start that is the final layout itself
(runs/17), and the configuration reads the very DEF file of the top before the ECO.

================== ======================================================================
Target             Action
================== ======================================================================
``eco-views``      the ECO lane's abstract, timing views at the slow, typical and fast
                   corners (one session a corner), GDS, netlist and SPEF
``eco-top``        the top's DEF merged with the ECO lane's GDS, and the top's views:
                   timing views written with the ECO lane's timing views, abstract,
                   netlist and SPEF as the top's
``eco-signoff``    the ECO lane's and then the top's whole sign-off run, flat timing of the
                   assembly with the ECO lane, and the scan chains flushed through it
================== ======================================================================

ECO 2: lane result check
========================

After release 1.2 the top gets a check that every lane delivers its results on the
packer's schedule: each lane's ``res_sof`` against ``header_due``, and the ``res_valid``
of lanes 1 to 3 against lane 0's. A difference sets top flag 3, ``lane_result``, which
goes out in trailer bit 99 (interface specification, section Result check). The change
is made in metal alone, from the spare cells of the released top, so every cell of the
top keeps its master, place and orientation.

As for the first ECO, ``rtl/``, ``tb/`` and ``doc/interface.rst`` hold the design after
this ECO, and three patches hold its change. The state before it, release 1.2, is
those files with these patches taken back (``make pre-eco2-sources`` writes it to
``build/pre_eco2/src``). The state before the first ECO is made by taking back this
ECO's patches and then the first ECO's (``build/pre_eco/src``). ``eco/pre_eco2.sha256``
holds the RTL of release 1.2.

=============================== ===========================================================
Patch                           Change
=============================== ===========================================================
``lane_result_rtl.patch``       ``pce_top`` connects the lanes' ``res_valid`` and
                                ``res_sof`` to ``top_err_ctrl``, which decodes
                                ``header_due``, compares, and keeps the sticky flag as top
                                flag 3.
``lane_result_tb.patch``        The reference model sets flag 3 by the rule, the run
                                ``lane_result`` forces each lane off the schedule, and the
                                four-state bench sends one frame and requires trailer bit
                                99 to be known.
``lane_result_interface.patch`` Flag 3 in the error flag table and the section Result
                                check.
=============================== ===========================================================

================== ================== ==================================================
State              Sources            Sign-off configurations
================== ================== ==================================================
Before ECO 1       ``build/pre_eco``  ``signoff/pce_lane.toml``, ``signoff/pce_top.toml``
After ECO 1        ``build/pre_eco2`` ``signoff/pce_lane_eco.toml``,
(release 1.2)                         ``signoff/pce_top_eco.toml``
After ECO 2        ``rtl/``, ``tb/``  ``signoff/pce_top_eco2.toml`` (with the ECO lane)
(released)
================== ================== ==================================================

Every configuration of an earlier state reads a design file on the copy of its own
sources (``designs/pce_lane_eco.json`` and ``designs/pce_top_eco.json`` on
``build/pre_eco2``), so that its ``rtl`` check never compares a layout of release 1.2
with the RTL after this ECO. The layouts of ``pce_lane`` and ``pce_top`` and the ECO lane
are built from those copies as before, and come out equal to release 1.2's.

Change file
-----------

``eco/lane_result.tcl`` is a change file for the metal-only stage (``flow/common/metal_only.tcl``).
``make eco2-top`` runs it on ``build/pce_top/12_final.odb`` with the ECO lane's views and
writes ``build/pce_top_eco2``: database, DEF, netlists, SPEF, GDS with the ECO lane's, the
views and the timing reports. The file starts with ``expect`` lines for every connection
that it was written for, so it stops before any edit on another build of the top.

=================== ============== ===================================== ==========================
Group               Spare cell     Use                                   Nets
=================== ============== ===================================== ==========================
``slot_s``          ``_07`` BUF_4  ``header_due`` (low) to the lane      ``_00645_`` in,
                                   groups                                ``lane_result_due_n`` out
``lane0``           ``_07`` BUF_4  lane 0's ``res_valid`` to the other   ``lane_result_valid0``
                                   lane groups
``lane0``           ``_04`` XOR2   lane 0's ``res_sof`` on time          ``lane_result_match0``
``lane1`` to        ``_04`` XOR2   the lane's ``res_sof`` on time        ``lane_result_sofN``
``lane3``
``lane1`` to        ``_05`` XOR2   the lane's ``res_valid`` differs      ``lane_result_valid_diffN``
``lane3``                          from lane 0's
``lane1`` to        ``_03`` MUX2   sof match while the valids agree,     ``lane_result_matchN``
``lane3``                          else its tied-low input
``slot_s``          ``_08`` NAND4  event: any lane off the schedule      ``lane_result_event``
``slot_s``          ``_10`` AOI21  flag held unless a trailer is         ``lane_result_next_n``
                                   formed, or the event
``slot_s``          ``_17`` INV    flag's next state                     ``lane_result_next``
``slot_s``          ``_00`` flop   the flag; its reset moves from the    ``spare_slot_s_00_scan_q``
                                   group's tie-high net to the
                                   synchronized reset (``net7390``)
``slot_s``          ``_03`` MUX2   trailer bit 99: the flag while a      ``lane_result_bit99``
                                   trailer is formed                     to ``u_packer.p1_data[99]``
=================== ============== ===================================== ==========================

The change reuses three nets of the released top. ``_00645_`` is the packer's decode of
``frame_seen`` and a frame age of 32, inverted (``header_due`` low), ``_01426_`` is the
trailer-forming decode (``trailer_written``) and ``net2281`` its inverse from an
existing inverter. The released ``p1_data[99]`` input is 0 in every cycle that forms a
trailer, so the mux gives the RTL's bit there and the released bit otherwise.

=================== ======================================================================
Target              Action
=================== ======================================================================
``eco2-synth``      synthesizes the released top again, the netlist that sign-off proves
                    the changed top equal to
``eco2-top``        runs the change file by the metal-only stage into ``build/pce_top_eco2``
``eco2-signoff``    the whole run of ``pce_top_eco2``, flat timing, clock insertion and IR
                    drop with the ECO lane, the floorplan check with the used spare cells
                    and its bad case, and the chains flushed through the changed top
``pre-eco2-bench``  the bench of release 1.2 on its RTL
``eco2-bench-bad``  the released bench on the RTL of release 1.2, which must fail exactly
                    the run ``lane_result``
=================== ======================================================================
