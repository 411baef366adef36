# Clock tree stage: shared SRAM branches, the tree, constraints on the built tree, repair at both corners
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
source flow/common/clock_branches.tcl
source flow/$block/clock.tcl

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/$block.sdc
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup -repair_tns 100
# SRAM inputs need about 0.85 ns of hold at the slow corner, so hold is padded at both corners with margin
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Tree figures
estimate_parasitics -placement
set clock_report [open $report_dir/clock.txt w]
foreach corner $corners {
    with_output_to_variable latency {
        report_clock_latency -corner $corner -digits 3
    }
    with_output_to_variable skew {
        report_clock_skew -corner $corner -digits 3
    }
    puts $clock_report "== $corner\n$latency\n$skew"
}
close $clock_report
puts [read [open $report_dir/clock.txt]]
save_stage
