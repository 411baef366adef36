# Kit views and corners
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_dir $kit_dir/sg13g2_sram

set corners {slow fast}
set cell_lib(slow) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set cell_lib(typ) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(typ) typ_1p20V_25C

# Wire RC at each corner: the platform's fitted values, scaled to max and min RC
set rc_scale(slow) 1.11
set rc_scale(fast) 0.89
set rc_scale(typ) 1.0

# Cells the layout steps never add
set dont_use_cells {sg13g2_dfrbp_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
    sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# A session may load a single corner, as the block views need
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
