# Lane partition settings
# The narrowest lane whose far edge holds its macro row, at the height that its area goal allows
set die_box {0 0 1996.8 778.2}
set core_box {9.6 7.56 1987.2 767.34}
set macro_halo 15.0
set target_utilization 0.52
set place_density 0.60

# Pins: every lane pin on the south edge, the edge that faces the spine
set pin_edge bottom
set pin_reach 700.0
set pin_layers {Metal2 Metal4}
set signal_layers Metal2-Metal5
# Global routing keeps Metal2 clear for pin access and leads long wires on the upper layers
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The repair on the global routes works on every path under this setup slack. The worst paths read u_mean and u_var,
# whose clock branch reaches the SRAMs about 0.1 ns after the gated read registers.
set setup_repair_margin 0.8
# Hold margin of the repair on the routed design; 0.1 ns covers the difference between its extraction and sign-off's
set hold_repair_margin 0.1
set route_setup_margin 0.0
set grid_layers {Metal1 Metal5 TopMetal1}
set supply_pin_layer TopMetal1

# Scan
set scan_chains 4
set scan_chain_limit 1000
set sync_first_stages {}

# Hardened blocks inside this level
set block_lefs {}
set block_views(slow) {}
set block_views(fast) {}
set block_views(typ) {}
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
