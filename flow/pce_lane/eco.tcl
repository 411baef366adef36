# ECO for gain code 2 on the frozen routed lane
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
set design [ord::get_db_block]
set library [ord::get_db]

# A register's output net by its RTL name. Database names keep the netlist's escapes and a suffix for the cell
# type.
proc register_output {name} {
    foreach inst [$::design getInsts] {
        set register [lindex [split [string map {\\ ""} [$inst getName]] "\$"] 0]
        if {$register eq $name} {
            return [[$inst findITerm Q] getNet]
        }
    }
    error "eco: no register $name"
}

# Input pins of a net other than scan data, which stays on the bare register output
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        error "eco: [$net getName] has no functional load"
    }
    return $loads
}

proc new_cell {name master} {
    set inst [odb::dbInst_create $::design [$::library findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::design $name]
    if {$net eq "NULL"} {
        error "eco: cannot create net $name"
    }
    return $net
}

# Registers that the change reads
set masked_flag [register_output {u_discretize.flags_stage[2][6]}]
set gain_low [register_output {u_discretize.flags_stage[2][2]}]
set gain_high [register_output {u_discretize.flags_stage[2][3]}]
set stage_valid [register_output {u_discretize.valid_stage[2]}]
set spare_held [register_output {u_err_chain.held[3]}]
set mask_loads [functional_loads $masked_flag]
set spare_loads [functional_loads $spare_held]
set touched_nets [list $masked_flag $gain_low $gain_high $stage_valid $spare_held]

# The fill makes room for the new cells and is put back after placement
remove_fillers
global_route -start_incremental

# Gain code 2 joins the mask
set code_cell [new_cell u_discretize.eco_masked_code sg13g2_nor2b_1]
set code_net [new_net u_discretize.masked_code]
[$code_cell findITerm A] connect $gain_low
[$code_cell findITerm B_N] connect $gain_high
[$code_cell findITerm Y] connect $code_net

set mask_cell [new_cell u_discretize.eco_masked sg13g2_or2_1]
set mask_net [new_net u_discretize.masked]
[$mask_cell findITerm A] connect $masked_flag
[$mask_cell findITerm B] connect $code_net
[$mask_cell findITerm X] connect $mask_net
foreach iterm $mask_loads {
    $iterm disconnect
    $iterm connect $mask_net
}

# A valid pixel with code 2 sets the spare position. The frozen netlist has the constant event folded into the
# logic of held[3] and flag[3], and in both the event enters as an OR with held[3], so the OR takes the place
# of held[3] at its loads.
set spare_cell [new_cell u_err_chain.eco_spare_event sg13g2_a21o_1]
set spare_net [new_net u_err_chain.spare_held_event]
[$spare_cell findITerm A1] connect $stage_valid
[$spare_cell findITerm A2] connect $code_net
[$spare_cell findITerm B1] connect $spare_held
[$spare_cell findITerm X] connect $spare_net
foreach iterm $spare_loads {
    $iterm disconnect
    $iterm connect $spare_net
}

# Placement
# Each new cell starts at the centre of the placed cells on its nets and is then legalized. The compare goes last
# because it sits between the other two. Every cell of the frozen layout is locked meanwhile.
proc place_at_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$neighbour getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}
foreach inst [list $mask_cell $spare_cell $code_cell] {
    place_at_centre $inst
}

set new_cells [list $code_cell $mask_cell $spare_cell]
set locked {}
foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# Routing
# Only the nets whose pins changed lose their wires
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set drc_report $report_dir/eco_route_drc.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $drc_report
if {![file exists $drc_report] || [file size $drc_report] > 0} {
    error "eco: the router left violations, see $drc_report"
}

# Fill cells only: decap cells break the kit's Metal1 rules
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
check_antennas -report_file $report_dir/eco_antenna.txt

# Netlist, wires and timing as the final stage writes them
stage_parasitics
report_worst_slack -max
report_worst_slack -min
report_design_area
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
write_spef [file rootname $::env(FLOW_OUTPUT)].spef
write_verilog -include_pwr_gnd [file rootname $::env(FLOW_OUTPUT)]_power.v
save_stage
