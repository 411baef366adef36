# Global route stage: routes on the signal layers, antenna repair, timing on the routes
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
if {[file exists flow/$block/antenna.tcl]} {
    source flow/$block/antenna.tcl
}

# Capacity held back for the detailed router, by layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_alpha 0.3
file delete $report_dir/congestion.rpt $report_dir/congestion_repair.rpt
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair on the routes' parasitics, then route all again, since an incremental route leaves single edges over
stage_parasitics
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -congestion_report_file $report_dir/congestion_repair.rpt -verbose

# The router writes a congestion report only where edges overflow
foreach report [list $report_dir/congestion.rpt $report_dir/congestion_repair.rpt] {
    if {[file exists $report]} {
        set edges [regexp -all {violation type} [read [open $report]]]
        error "global route: $edges gcell edges overflow, see $report"
    }
}

repair_antennas -ratio_margin 30 -iterations 5
check_antennas -report_file $report_dir/antenna_global.txt

stage_parasitics
report_worst_slack -max
report_worst_slack -min
save_stage
