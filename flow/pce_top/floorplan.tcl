# Top floorplan: lanes on both sides of the spine, FIFO SRAMs at its east end, pins on the west and east edges
initialize_floorplan -die_area $die_box -core_area $core_box -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set db_block [ord::get_db_block]
lassign $die_box die_left die_bottom die_right die_top

proc insts_of {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc on_grid {value step} {
    expr {round($value / $step) * $step}
}

# Lanes
# Lanes 0 and 2 are the west pair and 1 and 3 the east pair; the south pair is mirrored so that every pin edge faces the spine
set lanes [insts_of pce_lane]
if {[llength $lanes] != 4} {
    error "floorplan: expected four lanes, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set west_x [on_grid [expr {$die_left + $lane_margin}] 0.48]
set east_x [on_grid [expr {$west_x + $lane_width + $lane_channel}] 0.48]
set south_y [on_grid [expr {$die_bottom + $lane_margin}] 0.42]
set spine_bottom [expr {$south_y + $lane_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set north_y $spine_top
foreach inst $lanes {
    regexp {u_lane([0-9])} [$inst getName] -> index
    set x [expr {$index % 2 ? $east_x : $west_x}]
    set y [expr {$index < 2 ? $north_y : $south_y}]
    set orientation [expr {$index < 2 ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# FIFO SRAMs around the register channel, pins facing it
set fifos [insts_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $fifos] != 4} {
    error "floorplan: expected four FIFO SRAMs, found [llength $fifos]"
}
set sram_width [ord::dbu_to_microns [[[lindex $fifos 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $fifos 0] getMaster] getHeight]]
set sram_gap [expr {$fifo_right - $fifo_left - 2 * $sram_width}]
set column 0
foreach inst $fifos {
    set x [on_grid [expr {$fifo_left + ($column % 2) * ($sram_width + $sram_gap)}] 0.48]
    if {$column < 2} {
        set y [expr {$spine_top - $sram_height}]
        set orientation R0
    } else {
        set y $spine_bottom
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr column
}

# Keep-outs: no rows under the lanes and SRAMs, and a hard blockage over each halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20
foreach inst [concat $lanes $fifos] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max([lindex $core_box 0], [ord::dbu_to_microns [$box xMin]] - $macro_halo)}] \
        [expr {max([lindex $core_box 1], [ord::dbu_to_microns [$box yMin]] - $macro_halo)}] \
        [expr {min([lindex $core_box 2], [ord::dbu_to_microns [$box xMax]] + $macro_halo)}] \
        [expr {min([lindex $core_box 3], [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]]
}

# Pins on the spine's stretch of the west and east edges, the clock at the spine centre
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
place_pin -pin_name clk -layer Metal3 -location [list 0.0 $spine_centre] -force_to_die_boundary
exclude_io_pin_region -region top:*
exclude_io_pin_region -region bottom:*
exclude_io_pin_region -region left:0-[expr {$spine_bottom + 10}]
exclude_io_pin_region -region left:[expr {$spine_top - 10}]-$die_top
exclude_io_pin_region -region right:0-[expr {$spine_bottom + 10}]
exclude_io_pin_region -region right:[expr {$spine_top - 10}]-$die_top
set east_ports [lmap bterm [$db_block getBTerms] {expr {[string match out_* [$bterm getName]] ? [$bterm getName] : [continue]}}]
set west_ports [lmap bterm [$db_block getBTerms] {
    expr {[$bterm getName] ni $east_ports && [$bterm getName] ne "clk" && [$bterm getSigType] ni {POWER GROUND} ? [$bterm getName] : [continue]}
}]
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers $pin_layers -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
