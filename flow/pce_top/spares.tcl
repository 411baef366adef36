# Top spare groups (plan, section Release 1.4 spare cells placed by the data flow): 17 groups anchored at the
# centres of the spine's register clusters, so that every register of the spine stands within 400 um of a group
set spare_group_count 17
set spare_clock_port clk
set spare_reach_limit 400.0
# The groups' anchors move until every register of the trial placement is within this share of the limit, or
# for 50 rounds. At three quarters the anchors ended where a skid entry stood 400.7 um from every group.
set spare_cover_share 0.7
set spare_path_endpoints 200
set spare_path_margin 10.0

source flow/pce_top/outline.tcl
set slot_x0 [expr {$fifo_x(1) + $sram_width}]
set slot_x1 $fifo_x(2)
set fifo_top [expr {$fifo_y + $sram_height}]

# Keep-outs
# The slot's corners: squares on the corners of the FIFO row's halo beside the slot, where release 1.1
# overflowed global routing. They are 200 um wide, since a group just outside a 100 um square at the south-east
# corner left one edge over capacity there.
set corner_keepout 200.0
set spare_keepouts {}
foreach x [list [expr {$slot_x0 + $fifo_halo}] [expr {$slot_x1 - $fifo_halo}]] {
    foreach y [list [expr {$fifo_y - $fifo_halo}] [expr {$fifo_top + $fifo_halo}]] {
        lappend spare_keepouts [list [expr {$x - $corner_keepout / 2}] [expr {$y - $corner_keepout / 2}] \
            [expr {$x + $corner_keepout / 2}] [expr {$y + $corner_keepout / 2}]]
    }
}
# The south band beside the west lanes' 700 um pin stretch, up to the slot's south-west corner. The loader
# stands there, and a group there overflowed global routing in the first spare layout.
lappend spare_keepouts [list [expr {$centre_x - $lane_channel / 2 - 700.0}] $spine_bottom \
    [expr {$slot_x0 + $fifo_halo}] [expr {$fifo_y - $fifo_halo}]]
# The east end is dense, and at a margin of 25 um the placer filled the rows round group g14, which then
# settled 260 um from its anchor
set spare_margin 40.0
