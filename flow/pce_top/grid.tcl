# Top grid: TopMetal1 and TopMetal2, joined to the lanes' TopMetal1 pins and to the FIFO SRAMs' Metal4 columns
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The TopMetal1 stripes stop at the lanes, so the lanes' bands join the spine's only through the stripes beside
# the lanes. The pattern is set so that one VDD and one VSS stripe stand in the channel between west and east lanes.
set db_block [ord::get_db_block]
set lane_boxes [lmap inst [$db_block getInsts] {expr {[[$inst getMaster] getName] eq "pce_lane" ? [$inst getBBox] : [continue]}}]
set west_lanes_edge [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMax}]]
set east_lanes_edge [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMin}]]
set channel_centre [ord::dbu_to_microns [expr {($west_lanes_edge + $east_lanes_edge) / 2}]]
set core_left [ord::dbu_to_microns [[$db_block getCoreArea] xMin]]
set stripe_width 2.2
set stripe_spacing 35.6
set stripe_pitch 75.6
set stripe_offset [format %.2f [expr {fmod($channel_centre - ($stripe_width + $stripe_spacing) / 2 - $core_left, $stripe_pitch)}]]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -spacing $stripe_spacing -pitch $stripe_pitch \
    -offset $stripe_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 36.0 -pitch 80.0 -offset 20.0 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes: the core's TopMetal2 stripes cross the lanes' TopMetal1 supply pins
define_pdn_grid -name lanes -macro -cells pce_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# FIFO SRAMs
# Each SRAM gets a TopMetal1 stripe on every Metal4 supply column, found from its placed pins, so that the
# stripes fit R0 and MX alike. Stacked vias join the columns, with Metal5 only as their landing.
set fifo_count 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        continue
    }
    set grid fifo$fifo_count
    incr fifo_count
    define_pdn_grid -name $grid -macro -instances [string map {[ \\[ ] \\] . \\.} [$inst getName]] -voltage_domains CORE -halo {2 2 2 2}
    set transform [$inst getTransform]
    set left [[$inst getBBox] xMin]
    set columns {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [[$iterm getNet] getName]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "Metal4"} {
                    continue
                }
                set box [$geometry getBox]
                $transform apply $box
                dict set columns [list [$box xMin] [$box xMax]] $net
            }
        }
    }
    # A stripe's offset is that of its centre line. Where the columns stand closer than twice the layer's
    # spacing, as in the SRAM's periphery, pdngen drops the second stripe without a message, so every other
    # column is taken there.
    set least_gap [expr {2 * [[[ord::get_db_tech] findLayer TopMetal1] getSpacing]}]
    set last_right ""
    foreach column [lsort -integer -index 0 [lmap {span net} $columns {list {*}$span $net}]] {
        lassign $column x0 x1 net
        if {$last_right ne "" && $x0 - $last_right <= $least_gap} {
            continue
        }
        add_pdn_stripe -grid $grid -layer TopMetal1 -nets $net -width [ord::dbu_to_microns [expr {$x1 - $x0}]] \
            -offset [ord::dbu_to_microns [expr {($x0 + $x1) / 2 - $left}]] -pitch 1000 -number_of_straps 1
        set last_right $x1
    }
    add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
    add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
}
if {$fifo_count != 4} {
    error "grid: expected four FIFO SRAMs, found $fifo_count"
}

pdngen
