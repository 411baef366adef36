# Detailed route stage: the router on Metal1 to Metal5, repair on the extracted wires, fill cells
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $report_dir/route_drc.rpt]
detailed_route {*}$route_args

# The estimates read hold at the SRAM inputs up to 0.5 ns better than the extracted wires, so the routed design
# is repaired again on extraction, by the router's own command that tools.mk names
stage_parasitics
report_worst_slack -min
source $::env(FLOW_ROUTE_REPAIR)
stage_parasitics
report_worst_slack -max
report_worst_slack -min

# Fill cells only: decap cells break the kit's Metal1 rules
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
check_antennas -report_file $report_dir/antenna_route.txt
save_stage
