# The failing case: the slot_bypass change with one new buffer between the two spare inverters, added, placed
# and routed by a session of its own, which frozen must refuse
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
set design [ord::get_db_block]
remove_fillers
foreach {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set_routing_alpha 0.3
global_route -start_incremental
set buffer [odb::dbInst_create $design [[ord::get_db] findMaster sg13g2_buf_1] slot_bypass_extra]
set out [odb::dbNet_create $design slot_bypass_extra_out]
set middle [$design findNet slot_bypass_middle]
set inverter [$design findInst spare_slot_n_16]
$inverter setDoNotTouch 0
set load [$inverter findITerm A]
$load disconnect
$load connect $out
$inverter setDoNotTouch 1
[$buffer findITerm A] connect $middle
[$buffer findITerm X] connect $out
lassign [$inverter getLocation] x y
$buffer setLocation $x [expr {$y - 30000}]
$buffer setPlacementStatus PLACED
set locked {}
foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $buffer} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "added [$buffer getName] at [$buffer getLocation]"
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
foreach net [list $middle $out] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $report_dir/route_drc.rpt
global_connect
check_placement
write_def [file rootname $::env(FLOW_OUTPUT)].def
write_db $::env(FLOW_OUTPUT)
