# Floorplan targets of the top, held by the floorplan check
set utilization_min 0.0
set utilization_max 70.0

set edge_reach 30.0
set macro_places {
    *u_lane0* {R0 {window 0 1400 2270 2270}}
    *u_lane1* {R0 {window 2270 1400 4540 2270}}
    *u_lane2* {MX {window 0 0 2270 870}}
    *u_lane3* {MX {window 2270 0 4540 870}}
    *u_fifo0* {R0 {window 3045 860 4440 1410}}
    *u_fifo1* {R0 {window 3045 860 4440 1410}}
    *u_fifo2* {MX {window 3045 860 4440 1410}}
    *u_fifo3* {MX {window 3045 860 4440 1410}}
}
set pin_places {
    out_* {right 860 1410}
    * {left 860 1410}
}
set via_landing_length 10.0
