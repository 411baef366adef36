# Top settings
set macro_halo 15.0
# The skid buffer's entries take the read and the bypass data each, which brought the slot's corners a few tracks
# over at 0.55
set place_density 0.50

# Outline, derived from the lane and FIFO SRAM sizes in outline.tcl
set outline_aspect 2.0
set lane_margin 25.0
set lane_channel 50.0
set core_inset {4.8 3.78}

# FIFO row: two pairs around the packer's slot, bands for registers and wires on both sides
set fifo_halo 15.0
# The gap between the SRAMs of a pair is kept free of cells for wires that cross the row
set fifo_gap 80.0
set fifo_slot 600.0
set band_min 80.0
# The south band carries the west pair's data to the output stage besides its lanes' wires, so it is the wider
set fifo_south_band 140.0
# The global router's cell, 15 Metal2 tracks
set gcell_size 7.2
set west_end_min 250.0
# At least the output stage of release 1.0, 133.55 x 820 um, at this spine's height
set output_stage_min 250.0

# Pins: inputs and scan on the west edge, the output stream on the east edge
set pin_layers {Metal3 Metal5}
set signal_layers Metal2-Metal5
# Global routing keeps Metal2 clear for pin access and leads long wires on the upper layers. The reserves of
# release 1.4 left one to five edges a track over at the slot's corners with the five-entry skid buffer, each
# time at another corner and on other layers, while every such edge still had free tracks.
set routing_adjustments {Metal2 0.25 Metal3 0.15 Metal4 0.1 Metal5 0.1}
# The repair on the global routes also works on paths under this setup slack, as in the lane. Without it one
# layout kept a packer path at 0.59 ns.
set setup_repair_margin 0.8
# Hold margin of the repair on the routed design. At 0.1 ns the top kept 0.112 ns at sign-off, on paths into the
# lanes' ports. The global route's repair stays at 0.1 ns, since more there left a routing edge over.
set hold_repair_margin 0.13
# Setup slack that the repair on the routed design aims at. The global route stage's hold repair, on estimated
# clock wires, delays out_ready for the east end's registers by more than the extracted wires need. Without
# this margin the paths from out_ready to the skid pointers kept 0.75 ns at sign-off.
set route_setup_margin 0.75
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

# The lanes, as placed and characterized; the top after the ECO reads the ECO lane's views
if {[info exists ::env(FLOW_LANE_VIEWS)]} {
    set lane_views $::env(FLOW_LANE_VIEWS)
} else {
    set lane_views $::env(FLOW_BUILD)/../pce_lane/views
}
set block_lefs [list $lane_views/pce_lane.lef]
set block_views(slow) [list $lane_views/pce_lane_slow.lib]
set block_views(fast) [list $lane_views/pce_lane_fast.lib]
set block_views(typ) [list $lane_views/pce_lane_typ.lib]
