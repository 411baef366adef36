# Detailed placement stage
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement
report_design_area
save_stage
