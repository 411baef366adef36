# Top settings
set die_box {0 0 4540 2270}
set core_box {4.8 3.78 4535.2 2266.22}
set macro_halo 15.0
set place_density 0.55

# Lanes and spine
set lane_margin 25.0
set lane_channel 50.0
set spine_height 550.0
set fifo_left 3045.0
set fifo_right 4440.0
set fifo_channel 110.0

# Pins: inputs and scan on the west edge, the output stream on the east edge
set pin_layers {Metal3 Metal5}
set signal_layers Metal2-Metal5
set grid_layers {Metal1 TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2

# Scan: four chains of the top's own flops on scan_in[19:16]
set scan_chains 4
set scan_chain_limit 1000
set pin_edge bottom
set sync_first_stages {*u_reset_sync*first_stage*}
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_ports [list "scan_in\[[expr {16 + $chain}]\]" "scan_out\[[expr {16 + $chain}]\]"]
}

# The lanes, as placed and characterized
set lane_views $::env(FLOW_BUILD)/../pce_lane/views
set block_lefs [list $lane_views/pce_lane.lef]
set block_views(slow) [list $lane_views/pce_lane_slow.lib]
set block_views(fast) [list $lane_views/pce_lane_fast.lib]
