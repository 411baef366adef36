First sign-off run of the routed lane
=====================================

The routed lane of 2,220 x 700 um, before the port buffers, was run through the
sign-off command's logic, timing, layout and deck groups, from a copy of its
synthesized netlist, final DEF and GDS. The function group was left out, since the
bench was not passing yet.

A first attempt stopped in every layout check: the command reads the DEF with the
flow platform's technology LEF, which lacks the kit's generated via rule
``viaTop1Array`` that the grid uses (``ODB-0421``). Both configurations now name the
kit's technology and cell LEFs under ``[platform]``, which the flow lays out with.

The second attempt ran every check::

    PASS  equiv        6 of 6 items passed, 59 s
    FAIL  electrical   18 of 19 items passed, 81 s
            fail port_buffers: 67 ports meet logic with no buffer or pad between
    PASS  slack        42 of 42 items passed, 82 s
    FAIL  sdc          12 of 20 items passed, 131 s
            fail input_delay/func: ... no [[timing.port]] gives input_ns
    PASS  routing      6 of 6 items passed, 341 s
    PASS  rtl          7 of 7 items passed, 454 s
    PASS  lvs          12 of 12 items passed, 815 s
    PASS  drc          3 of 3 items passed, 1348 s
    figures: setup_slack_ns=0.47237 hold_slack_ns=0.049577 cell_area_um2=2.6312e+05

============================== ============================ =================================
Check                          Finding                      Fix
============================== ============================ =================================
sdc                            the lane's ports had no      the lane's own budgets as
                               budget in the configuration  ``[[timing.port]]`` entries
structure                      ``test_mode`` unread         listed under ``[[allow]]``, with
                                                            the reason (no lane reset stage)
electrical                     67 ports without a buffer    port buffers in the flow
power, ir                      the workload run failed on   waits for the bench
                               the bench's trailer layout
============================== ============================ =================================

Sign-off's setup slack (0.472 ns) lies 0.18 ns below the flow's own routed figure
(0.657 ns), since sign-off scales the kit's nominal extraction by 1.12 at the slow
corner. DRC ran with the deck's default rules; density was not checked, and the
SRAMs are black boxes in DRC and LVS.
