# Floorplan stage
source flow/common/open.tcl
source flow/$block/floorplan.tcl
set_routing_layers -signal $signal_layers
report_design_area
save_stage
