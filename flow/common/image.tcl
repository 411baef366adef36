# Picture of a routed level: cells and macros without wires, grid or fill
source flow/common/kit.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $::env(FLOW_MACROS) {
    read_lef $sram_dir/lef/$master.lef
}
foreach block_lef $block_lefs {
    read_lef $block_lef
}
read_def $::env(FLOW_DEF)

# About 1,500 pixels wide. The viewer leaves out cells less than a pixel high, so a row (3.78 um) takes more than one.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set microns_per_pixel [expr {min(3.0, $die_width / 1500.0)}]
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell} Blockages/Placement
        Blockages/Routing} {
    lappend options -display_option [list $control false]
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
# The picture covers the die exactly, so that the spare groups' outlines can be drawn on it in pixels
set die [[ord::get_db_block] getDieArea]
set die_um [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $edge}]
save_image -area $die_um -resolution $microns_per_pixel {*}$options $::env(FLOW_OUTPUT)

set groups {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(.+)_[0-9]+$} [$inst getName] - group]} {
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] x0 y0 x1 y1
            set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set groups $group $edges
    }
}
set outlines [open [file rootname $::env(FLOW_OUTPUT)].groups w]
lassign $die_um die_x0 die_y0 die_x1 die_y1
dict for {group edges} $groups {
    lassign [lmap edge $edges {ord::dbu_to_microns $edge}] x0 y0 x1 y1
    puts $outlines [format "%s %.1f %.1f %.1f %.1f" $group [expr {($x0 - $die_x0) / $microns_per_pixel}] \
        [expr {($die_y1 - $y1) / $microns_per_pixel}] [expr {($x1 - $die_x0) / $microns_per_pixel}] \
        [expr {($die_y1 - $y0) / $microns_per_pixel}]]
}
close $outlines
