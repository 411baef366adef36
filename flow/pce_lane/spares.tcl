# Lane spare groups (plan, section Spare cells): 5 x 3 over the west block, between the core's west edge and the
# mean and variance SRAMs' halos and under the constant SRAMs' halos, and 3 along the tracking block between
# u_mean and u_var, so that every register stands within about 200 um of a group. Anchors in um.
set spare_clock_port clk
set spare_keepouts {}
set spare_reach_limit 200.0

proc spare_macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}]
        }
    }
    error "spares: no macro $pattern"
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign [spare_macro_box *u_const_a*] - const_bottom
lassign [spare_macro_box *u_mean*] track_x0 mean_bottom
lassign [spare_macro_box *u_var*] - - - var_top
set west_x1 [expr {$track_x0 - $macro_halo}]
set west_y1 [expr {$const_bottom - $macro_halo}]

set spare_groups {}
for {set row 0} {$row < 3} {incr row} {
    for {set column 0} {$column < 5} {incr column} {
        lappend spare_groups [list "w$row$column" \
            [expr {$core_x0 + ($west_x1 - $core_x0) * ($column + 0.5) / 5}] \
            [expr {$core_y0 + ($west_y1 - $core_y0) * ($row + 0.5) / 3}]]
    }
}
set track_y [expr {($var_top + $mean_bottom) / 2}]
for {set column 0} {$column < 3} {incr column} {
    lappend spare_groups [list "t$column" [expr {$track_x0 + ($core_x1 - $track_x0) * ($column + 0.5) / 3}] $track_y]
}
