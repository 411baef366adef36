# Top floorplan: lanes on both sides of the spine, FIFO SRAMs at its east end, pins on the west and east edges
source flow/pce_top/outline.tcl
initialize_floorplan -die_area $die_box -core_area $core_box -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
puts [format "floorplan: die %.2f x %.2f um, edge margin %.2f um, spine %.2f um" $die_width $die_height $edge_margin $spine_height]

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

# Lanes
# Lanes 0 and 2 are the west pair and 1 and 3 the east pair; the south pair is mirrored so that every pin edge faces the spine
set lanes [insts_of pce_lane]
if {[llength $lanes] != 4} {
    error "floorplan: expected four lanes, found [llength $lanes]"
}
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
set channel [expr {$fifo_north_y - $fifo_south_y - $sram_height}]
set gap [expr {$fifo_east_x - $fifo_west_x - $sram_width}]
if {$channel < $fifo_channel || $gap < $fifo_gap} {
    error [format "floorplan: the spine leaves a FIFO channel of %.2f um and a gap of %.2f um" $channel $gap]
}
puts [format "floorplan: FIFO channel %.2f um, gap %.2f um, halo %.2f and %.2f um" $channel $gap \
    [expr {$fifo_south_y - $spine_bottom}] [expr {$spine_top - $fifo_north_y - $sram_height}]]
set column 0
foreach inst $fifos {
    set x [expr {$column % 2 ? $fifo_east_x : $fifo_west_x}]
    if {$column < 2} {
        set y $fifo_north_y
        set orientation R0
    } else {
        set y $fifo_south_y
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
