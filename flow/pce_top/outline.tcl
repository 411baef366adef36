# Top outline, lane places and FIFO places from the sizes of the lane and FIFO SRAM masters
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

# The spine must hold the FIFO stack with its halo, and the die is a 2:1 rectangle, which sets the east-west margin
set spine_needed [expr {2 * $sram_height + $fifo_channel + 2 * $fifo_halo}]
set height_needed [expr {2 * $lane_height + 2 * $lane_margin + $spine_needed}]
set edge_margin [expr {max($lane_margin, ceil(($outline_aspect * $height_needed - 2 * $lane_width - $lane_channel) / 2))}]
set die_width [expr {2 * $lane_width + $lane_channel + 2 * $edge_margin}]
set die_height [expr {$die_width / $outline_aspect}]
set spine_height [expr {$die_height - 2 * $lane_height - 2 * $lane_margin}]
if {$spine_height < $spine_needed} {
    error [format "outline: the spine of %.2f um can't hold the FIFO stack of %.2f um" $spine_height $spine_needed]
}
set die_box [list 0 0 $die_width $die_height]
lassign $core_inset inset_x inset_y
set core_box [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]

# Lanes on the site grid and the Metal2 track grid
set west_x [on_grid $edge_margin 0.48 near]
set east_x [on_grid [expr {$west_x + $lane_width + $lane_channel}] 0.48 near]
set south_y [on_grid $lane_margin 0.42 near]
set spine_bottom [expr {$south_y + $lane_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set north_y $spine_top

# FIFO rows east of the packer that serves the east lanes' pins, centred in the spine around the register channel
set fifo_west_x [on_grid [expr {$east_x + $fifo_offset}] 0.48 up]
set fifo_east_x [on_grid [expr {$fifo_west_x + $sram_width + $fifo_gap}] 0.48 up]
set fifo_south_y [on_grid [expr {$spine_bottom + ($spine_height - $spine_needed) / 2 + $fifo_halo}] 0.42 down]
set fifo_north_y [on_grid [expr {$fifo_south_y + $sram_height + $fifo_channel}] 0.42 up]
