# Top floorplan: lanes on both sides of the spine, the FIFO row in its middle, pins on the west and east edges
source flow/pce_top/outline.tcl
initialize_floorplan -die_area $die_box -core_area $core_box -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
puts [format "floorplan: die %.2f x %.2f um, spine %.2f um, west end %.2f um, output stage %.2f um" \
    $die_width $die_height $spine_height $west_end $output_stage]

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
# Lanes 0 and 2 are the west pair and 1 and 3 the east pair. Every lane's pin stretch, at its own west end, turns
# toward the centre line: the west lanes are mirrored east to west, and the south lanes north to south, so that
# every pin edge faces the spine.
set lanes [insts_of pce_lane]
if {[llength $lanes] != 4} {
    error "floorplan: expected four lanes, found [llength $lanes]"
}
array set lane_orientation {0 MY 1 R0 2 R180 3 MX}
foreach inst $lanes {
    regexp {u_lane([0-9])} [$inst getName] -> index
    set x [expr {$index % 2 ? $east_x : $west_x}]
    set y [expr {$index < 2 ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $lane_orientation($index) -exact
    $inst setPlacementStatus FIRM
}

# FIFO SRAMs in one row: the west pair's pins face the south band, the east pair's the north band
set fifos [insts_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $fifos] != 4} {
    error "floorplan: expected four FIFO SRAMs, found [llength $fifos]"
}
puts [format "floorplan: FIFO row at y = %.2f um, bands %.2f and %.2f um, slot %.2f um" $fifo_y \
    [expr {$fifo_y - $spine_bottom}] [expr {$spine_top - $fifo_y - $sram_height}] \
    [expr {$fifo_x(2) - $fifo_x(1) - $sram_width}]]
foreach inst $fifos {
    regexp {u_fifo([0-9])} [$inst getName] -> index
    set orientation [expr {$index < 2 ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $fifo_x($index) $fifo_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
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

# The gap within each FIFO pair stays free of cells, a way across the row for wires
foreach {west east} {0 1 2 3} {
    create_blockage -region [list [expr {$fifo_x($west) + $sram_width}] [expr {$fifo_y - $fifo_halo}] \
        $fifo_x($east) [expr {$fifo_y + $sram_height + $fifo_halo}]]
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

# Read and write registers at each FIFO SRAM's pins
# Each SRAM holds 32 bits of the beat, so the read register and the packer's write register each have a slice of
# 32 flops for it. The slices stand in the two rows off the SRAM's pin edge, each flop at its pin, and are held
# there through global placement only, so that the placer builds the rest around them; legalization then moves
# them at most a few sites.
proc pin_flops {inst pattern direction} {
    set flops {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            set flop [$other getInst]
            if {$flop eq $inst || ![string match sg13g2_*df* [[$flop getMaster] getName]]} {
                continue
            }
            set pin [[$other getMTerm] getName]
            if {($direction eq "load" && $pin eq "D") || ($direction eq "driver" && $pin eq "Q")} {
                lappend flops [list $flop [$iterm getBBox]]
            }
        }
    }
    return $flops
}

set row_height 3.78
set site_width 0.48
set row_orientation {}
foreach row [$db_block getRows] {
    dict set row_orientation [lindex [$row getOrigin] 1] [$row getOrient]
}
set core_left [lindex $core_box 0]
set core_bottom [lindex $core_box 1]
foreach inst $fifos {
    set box [$inst getBBox]
    set pins_south [expr {[$inst getOrient] eq "R0"}]
    set reads [pin_flops $inst A_DOUT* load]
    set writes [pin_flops $inst B_DIN* driver]
    if {[llength $reads] != 32 || [llength $writes] != 32} {
        error "floorplan: [$inst getName] has [llength $reads] read and [llength $writes] write flops at its pins, not 32 and 32"
    }
    foreach {slice row} [list $reads 0 $writes 1] {
        if {$pins_south} {
            set edge [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
            set y [on_grid [expr {$edge - $core_bottom - ($row + 1) * $row_height}] $row_height down]
        } else {
            set edge [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
            set y [on_grid [expr {$edge - $core_bottom + $row * $row_height}] $row_height up]
        }
        foreach item $slice {
            lassign $item flop pin_box
            set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
            set width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
            set x [on_grid [expr {$pin_x - $width / 2 - $core_left}] $site_width near]
            set row_y [ord::microns_to_dbu [expr {$core_bottom + $y}]]
            if {![dict exists $row_orientation $row_y]} {
                error "floorplan: no row at y = [expr {$core_bottom + $y}] um for [$flop getName]"
            }
            $flop setOrient [dict get $row_orientation $row_y]
            $flop setLocation [ord::microns_to_dbu [expr {$core_left + $x}]] $row_y
            $flop setPlacementStatus FIRM
        }
    }
    puts "floorplan: [$inst getName] read and write slices of 32 flops at its pins"
}
