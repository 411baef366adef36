# Final stage: the routed layout, its netlist and its timing at both corners
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
stage_parasitics
report_worst_slack -max
report_worst_slack -min
report_design_area
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
write_spef [file rootname $::env(FLOW_OUTPUT)].spef
write_verilog -include_pwr_gnd [file rootname $::env(FLOW_OUTPUT)]_power.v
save_stage
