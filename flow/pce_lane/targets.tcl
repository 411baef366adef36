# Floorplan targets of the lane, held by the floorplan check
# Cells and macros over the core, around the 52% target; placement reads about one point below the routed figure
set utilization_min 48.0
set utilization_max 56.0

set edge_reach 20.0
set die_right [lindex $die_box 2]
set macro_places [list \
    *u_const_a* {R0 north} \
    *u_const_b* {R0 north} \
    *u_mean* {R0 north} \
    *u_var* [list MX [list window [expr {$die_right - 740}] 0 $die_right 260]]]
set pin_places [list * [list bottom 0 $pin_reach]]

# Grid shapes shorter than this are via landings, not stripes
set via_landing_length 10.0
