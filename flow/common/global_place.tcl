# Global placement stage
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -random_seed 1

# Cells that the floorplan held in place for global placement are free again for legalization
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
estimate_parasitics -placement
report_worst_slack -max
save_stage
