# Repair of the routed design on extracted parasitics, sourced by the detailed route stage
# The extraction here is nominal, while sign-off reads hold at the fast corner with 0.88 times the capacitance,
# and a margin of 0.05 ns left 0.042 ns at lane SRAM inputs in flat timing on sign-off's wires. Each level's
# setup gives the margins (route_setup_margin, hold_repair_margin).
repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::hold_repair_margin -extract_args [list -ext_model_file $::platform_dir/IHP_rcx_patterns.rules] \
    -route_args $::route_args
