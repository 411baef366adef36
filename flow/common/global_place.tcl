# Global placement stage: a trial placement, the spare groups at its register clusters, and the final placement
# around the fixed groups
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -random_seed 1
estimate_parasitics -placement
report_worst_slack -max

source flow/common/spares.tcl

spares::hold_margins $spare_margin
global_placement -timing_driven -density $place_density -random_seed 1
spares::release_margins
spares::settle $spare_margin

# Cells that the floorplan held in place for global placement are free again for legalization
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
estimate_parasitics -placement
report_worst_slack -max
save_stage
