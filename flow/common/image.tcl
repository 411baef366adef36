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
save_image -resolution $microns_per_pixel {*}$options $::env(FLOW_OUTPUT)
