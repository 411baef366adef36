# Picture of a routed level, 700 pixels wide, cells and macros without wires to keep it small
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
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {[ord::dbu_to_microns [$die dx]] / 700.0}]
save_image -resolution $microns_per_pixel -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_OUTPUT)
