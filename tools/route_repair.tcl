# Repair of the routed design on extracted parasitics, sourced by the detailed route stage
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::platform_dir/IHP_rcx_patterns.rules] \
    -route_args $::route_args
