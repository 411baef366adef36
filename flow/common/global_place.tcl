# Global placement stage
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -random_seed 1
estimate_parasitics -placement
report_worst_slack -max
save_stage
