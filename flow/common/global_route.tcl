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
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement

# The router writes a congestion report only where edges overflow, but it copies the markers of an earlier route
# into a later route's report, so the first route's markers go before the second. The first route only feeds
# the repair; the second is the stage's result and must not overflow.
set first_report $report_dir/congestion.rpt
if {[file exists $first_report]} {
    puts "global route: the first route, before repair, left [regexp -all {violation type} [read [open $first_report]]] gcell edges over, see $first_report"
}
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_report_file $report_dir/congestion_repair.rpt -verbose
if {[file exists $report_dir/congestion_repair.rpt]} {
    set edges [regexp -all {violation type} [read [open $report_dir/congestion_repair.rpt]]]
    error "global route: $edges gcell edges overflow, see $report_dir/congestion_repair.rpt"
}

repair_antennas -ratio_margin 30 -iterations 5
check_antennas -report_file $report_dir/antenna_global.txt

stage_parasitics
report_worst_slack -max
report_worst_slack -min
save_stage
