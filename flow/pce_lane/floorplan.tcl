# Lane floorplan: die, macros by data flow, pins on the spine edge, keep-outs
initialize_floorplan -die_area $die_box -core_area $core_box -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macro_by {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Macro corners go on the site grid in x and the row grid in y, rounded into the core
proc on_grid {value step origin direction} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    expr {$origin + $steps * $step}
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set const_a [macro_by RM_IHPSG13_1P_512x64_c2_bm_bist]
set const_b [macro_by RM_IHPSG13_1P_512x32_c2_bm_bist]
set mean [macro_by RM_IHPSG13_2P_512x32_c2_bm_bist *u_mean*]
set var [macro_by RM_IHPSG13_2P_512x32_c2_bm_bist *u_var*]

# Constant SRAMs and the mean SRAM along the north edge, pins down toward the logic
lassign [macro_size $const_a] width height
set north_row($const_a) [on_grid [expr {$core_top - $height}] 3.78 $core_bottom down]
place_macro -macro_name [$const_a getName] -location [list $core_left $north_row($const_a)] -orientation R0 -exact
set const_a_right [expr {$core_left + $width}]

lassign [macro_size $const_b] width height
set const_b_left [on_grid [expr {$const_a_right + 60.0}] 0.48 0.0 up]
set north_row($const_b) [on_grid [expr {$core_top - $height}] 3.78 $core_bottom down]
place_macro -macro_name [$const_b getName] -location [list $const_b_left $north_row($const_b)] -orientation R0 -exact

lassign [macro_size $mean] width height
set track_left [on_grid [expr {$core_right - $width}] 0.48 0.0 down]
set const_b_right [expr {$const_b_left + [lindex [macro_size $const_b] 0]}]
if {$track_left - $const_b_right < 2 * $macro_halo} {
    error [format "floorplan: the far-edge row leaves %.2f um between u_const_b and u_mean, under two halos" \
        [expr {$track_left - $const_b_right}]]
}
set north_row($mean) [on_grid [expr {$core_top - $height}] 3.78 $core_bottom down]
place_macro -macro_name [$mean getName] -location [list $track_left $north_row($mean)] -orientation R0 -exact

# Variance SRAM at the east end of the pin edge, mirrored so that its pins face the mean SRAM
lassign [macro_size $var] width height
place_macro -macro_name [$var getName] -location [list $track_left $core_bottom] -orientation MX -exact

foreach inst [list $const_a $const_b $mean $var] {
    $inst setPlacementStatus FIRM
}

# Keep-outs around the macros: no rows under a macro and its halo, and a hard blockage over the halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20
foreach inst [list $const_a $const_b $mean $var] {
    set box [$inst getBBox]
    set left [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $macro_halo)}]
    set bottom [expr {max($core_bottom, [ord::dbu_to_microns [$box yMin]] - $macro_halo)}]
    set right [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $macro_halo)}]
    set top [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]
    create_blockage -region [list $left $bottom $right $top]
}

# Pins
# The clock pin sits in the middle of the pin stretch, where the top's trunk arrives
set pin_start [expr {$core_left + 20.0}]
set pin_end [expr {$pin_reach - 20.0}]
place_pin -pin_name clk -layer Metal4 -location [list [expr {($pin_start + $pin_end) / 2}] 0.0] -force_to_die_boundary
exclude_io_pin_region -region top:*
exclude_io_pin_region -region left:*
exclude_io_pin_region -region right:*
exclude_io_pin_region -region bottom:0-$pin_start
exclude_io_pin_region -region bottom:$pin_end-[lindex $die_box 2]
place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
