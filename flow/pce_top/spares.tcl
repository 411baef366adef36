# Top spare groups (plan, section Spare cells): at the west end, at each FIFO SRAM's pins, at the configuration
# decoder and the loader, at each lane's pin stretch, two in the packer's slot, at the skid buffers and at the
# output stage, so that every register of the spine stands within spare_reach_limit of a group. Anchors in um,
# from the outline; each group stands at the free place nearest its anchor, clear of the halos, the cell-free
# gaps (blockages) and the slot's four corners (keep-outs below), where release 1.1 had global route overflow.
set spare_clock_port clk
set spare_reach_limit 400.0

source flow/pce_top/outline.tcl
set fifo_top [expr {$fifo_y + $sram_height}]
set slot_x0 [expr {$fifo_x(1) + $sram_width}]
set slot_x1 $fifo_x(2)
# Middle of the cell rows of each band, between the die's lanes and the row's halos
set south_y [expr {($spine_bottom + $fifo_y - $fifo_halo) / 2}]
set north_y [expr {($fifo_top + $fifo_halo + $spine_top) / 2}]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
proc fifo_centre {index} {
    expr {$::fifo_x($index) + $::sram_width / 2}
}
# The lanes' pin stretches: the 700 um of each lane's south edge nearest the centre line (lanes turned MY, R0,
# R180 and MX). Their groups stand 120 um outward of each stretch's middle, because the slot's south-west corner
# is the spine's tightest place for global routing and a group beside it left an edge over its tracks.
set pin_stretch 700.0
set lane_west_pins [expr {$centre_x - $lane_channel / 2 - $pin_stretch / 2 - 120.0}]
set lane_east_pins [expr {$centre_x + $lane_channel / 2 + $pin_stretch / 2 + 120.0}]
lassign $core_box core_x0 - core_x1

set spare_groups [list \
    [list west [expr {($core_x0 + $fifo_x(0) - $fifo_halo) / 2}] $spine_y] \
    [list fifo0 [fifo_centre 0] $south_y] \
    [list config [expr {([fifo_centre 0] + [fifo_centre 1]) / 2}] $south_y] \
    [list fifo1 [fifo_centre 1] $south_y] \
    [list align [fifo_centre 0] $north_y] \
    [list loader [expr {$fifo_x(1) + 100.0}] $north_y] \
    [list lane0 $lane_west_pins $north_y] \
    [list lane2 $lane_west_pins $south_y] \
    [list lane1 $lane_east_pins $north_y] \
    [list lane3 $lane_east_pins $south_y] \
    [list slot_n $centre_x [expr {$spine_y + 60.0}]] \
    [list slot_s $centre_x [expr {$spine_y - 60.0}]] \
    [list fifo2 [expr {[fifo_centre 2] + 200.0}] $north_y] \
    [list fifo3 [fifo_centre 3] $north_y] \
    [list skid [expr {$fifo_x(3) + 180.0}] $south_y] \
    [list out_s [expr {$fifo_x(3) + $sram_width}] $south_y] \
    [list out_n [expr {($fifo_x(3) + $sram_width + $core_x1) / 2}] $north_y]]

# The slot's corners: 100 um squares on the corners of the FIFO row's halo beside the slot
set spare_keepouts {}
foreach x [list [expr {$slot_x0 + $fifo_halo}] [expr {$slot_x1 - $fifo_halo}]] {
    foreach y [list [expr {$fifo_y - $fifo_halo}] [expr {$fifo_top + $fifo_halo}]] {
        lappend spare_keepouts [list [expr {$x - 50.0}] [expr {$y - 50.0}] [expr {$x + 50.0}] [expr {$y + 50.0}]]
    }
}
