# Power grid stage
source flow/common/open.tcl
source flow/$block/grid.tcl
check_power_grid -net VDD
check_power_grid -net VSS
save_stage
