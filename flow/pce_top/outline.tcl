# Top outline, lane places and FIFO row from the sizes of the lane and FIFO SRAM masters
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "outline: no master $name"
    }
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc on_grid {value step direction} {
    set steps [expr {$value / $step}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : $direction eq "up" ? ceil($steps - 1e-6) : round($steps)}]
    expr {$steps * $step}
}

lassign [master_size pce_lane] lane_width lane_height
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] sram_width sram_height

# Two lanes side by side set the width, and the 2:1 rule the height; the spine takes what the lanes leave
set die_width [expr {2 * $lane_width + $lane_channel + 2 * $lane_margin}]
set die_height [expr {$die_width / $outline_aspect}]
set spine_height [expr {$die_height - 2 * $lane_height - 2 * $lane_margin}]
set spine_needed [expr {$sram_height + 2 * $fifo_halo + 2 * $band_min}]
if {$spine_height < $spine_needed} {
    error [format "outline: the spine of %.2f um can't hold the FIFO row and its bands, %.2f um" $spine_height $spine_needed]
}
set die_box [list 0 0 $die_width $die_height]
lassign $core_inset inset_x inset_y
set core_box [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]

# Lanes on the site grid and the Metal2 track grid
set west_x [on_grid $lane_margin 0.48 near]
set east_x [on_grid [expr {$west_x + $lane_width + $lane_channel}] 0.48 near]
set south_y [on_grid $lane_margin 0.42 near]
set spine_bottom [expr {$south_y + $lane_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set north_y $spine_top

# FIFO row along the spine's middle: a pair west and a pair east of the slot at the centre line
set centre_x [expr {$die_width / 2}]
# The SRAMs' edges that face the slot and the gaps stand on global routing cells' edges (the west pair's east
# edges just inside one), so that the routing cells beside them keep all their tracks
set fifo_x(1) [on_grid [expr {[on_grid [expr {$centre_x - $fifo_slot / 2}] $gcell_size down] - $sram_width}] 0.48 down]
set fifo_x(0) [on_grid [expr {[on_grid [expr {$fifo_x(1) - $fifo_gap}] $gcell_size down] - $sram_width}] 0.48 down]
set fifo_x(2) [on_grid [expr {$centre_x + $fifo_slot / 2}] $gcell_size up]
set fifo_x(3) [on_grid [expr {$fifo_x(2) + $sram_width + $fifo_gap}] $gcell_size up]
# The row's north edge stands just above a global routing cell's edge, so that the cells along it are not
# left with a sliver of their vertical tracks
set fifo_top [expr {floor(($spine_bottom + $fifo_south_band + $sram_height) / $gcell_size) * $gcell_size + 0.8}]
set fifo_y [on_grid [expr {$fifo_top - $sram_height}] 0.42 up]
if {$spine_top - $fifo_y - $sram_height < $band_min} {
    error [format "outline: the north band of %.2f um is under %.2f um" [expr {$spine_top - $fifo_y - $sram_height}] $band_min]
}
set west_end [expr {$fifo_x(0) - $fifo_halo - $inset_x}]
set output_stage [expr {$die_width - $fifo_x(3) - $sram_width}]
if {$west_end < $west_end_min || $output_stage < $output_stage_min} {
    error [format "outline: the FIFO row leaves %.2f um at the west end and %.2f um for the output stage" \
        $west_end $output_stage]
}
