# Floorplan targets of the lane, held by the floorplan check
# Placed cells and macros over the core; the tree and routing repair add a few points to reach the final 52%
set utilization_min 44.0
set utilization_max 54.0

set edge_reach 20.0
set macro_places {
    *u_const_a* {R0 north}
    *u_const_b* {R0 north}
    *u_mean* {R0 north}
    *u_var* {MX {window 1480 0 2220 260}}
}
set pin_places [list * [list bottom 0 $pin_reach]]

# Grid shapes shorter than this are via landings, not stripes
set via_landing_length 10.0
