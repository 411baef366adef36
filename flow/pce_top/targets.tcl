# Floorplan targets of the top, held by the floorplan check
source flow/pce_top/outline.tcl
# The lanes fill most of the core, so the top's cells are counted over the rows left in the spine
set utilization_basis rows
set utilization_min 5.0
set utilization_max 60.0

set edge_reach 30.0
set middle [expr {$die_width / 2}]
set fifo_window [list window [expr {$fifo_x(0) - $fifo_halo}] $spine_bottom [expr {$fifo_x(3) + $sram_width + $fifo_halo}] $spine_top]
set macro_places [list \
    *u_lane0* [list MY [list window 0 $spine_top $middle $die_height]] \
    *u_lane1* [list R0 [list window $middle $spine_top $die_width $die_height]] \
    *u_lane2* [list R180 [list window 0 0 $middle $spine_bottom]] \
    *u_lane3* [list MX [list window $middle 0 $die_width $spine_bottom]] \
    *fifo*0* [list R0 $fifo_window] \
    *fifo*1* [list R0 $fifo_window] \
    *fifo*2* [list MX $fifo_window] \
    *fifo*3* [list MX $fifo_window]]
set pin_places [list \
    out_* [list right $spine_bottom $spine_top] \
    * [list left $spine_bottom $spine_top]]
set via_landing_length 10.0
