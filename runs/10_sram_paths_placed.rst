SRAM read paths and SRAM input hold at placement
================================================

The placed lane and top of 2026-12-24 (lane 2,220 x 700 um, top 4,540 x 2,270 um)
were timed by the flow's placement report, which lists the SRAM read paths and the
SRAM inputs' hold separately at both corners (``reports/8_place_timing_func.rpt`` of
each level). Clocks are ideal at this stage and wires are placement estimates, so the
figures are estimates.

Worst endpoints, slow corner::

    lane  u_const_fetch.const_a_word[8]/D      required 8.07  actual 7.41  slack 0.65
    lane  u_const_a.../A_DIN[49] (hold)        required 0.97  actual 1.20  slack 0.23
    top   u_out_fifo.held_data[73]/D           required 8.09  actual 7.13  slack 0.96
    top   u_out_fifo.u_fifo3.../B_DIN[29] (hold) required 0.93 actual 1.12 slack 0.19

Fast corner::

    lane  u_const_a.../A_DIN[20] (hold)        required 0.41  actual 0.47  slack 0.06
    top   u_out_fifo.u_fifo3.../B_DIN[29] (hold) required 0.39 actual 0.47 slack 0.08

======================= ========================= =========================
Path                    lane, slow / fast         top, slow / fast
======================= ========================= =========================
SRAM read, setup        0.65 / 5.59 ns            0.96 / 5.71 ns
SRAM input, hold        0.23 / 0.06 ns            0.19 / 0.08 ns
======================= ========================= =========================

The read paths end in a register straight after ``DOUT``, as the plan asks, and keep
about 0.65 ns at slow, close to the plan's estimate of 0.8 ns for wire, OCV and
skew. Hold at the SRAM inputs is repaired at both corners with a margin of 0.1 ns;
the slow-corner figures show why repair must run there too (0.93 to 0.97 ns of
required hold). After routing the lane's sign-off run gave 0.749 ns of setup and
0.057 ns of hold over all paths (record 08).
