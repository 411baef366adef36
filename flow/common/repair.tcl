# Placement repair: slew, load and fanout, then setup and hold at both corners
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns 100
# SRAM inputs need about 0.85 ns of hold at the slow corner, so hold is padded at both corners with margin
repair_timing -hold -hold_margin 0.1
detailed_placement
save_stage
