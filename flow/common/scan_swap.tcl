# Scan swap: every flip-flop becomes its scan twin, with SCE on scan_en
source flow/common/open.tcl
set db_block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [$::db_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan swap: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::db_block $name]
        $bterm connect $net
    }
    return $net
}
set scan_enable [port_net scan_en]

set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set swapped 0
foreach inst [$db_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    # A flop that the floorplan placed keeps its place
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $db_block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    if {$status ni {NONE UNPLACED}} {
        $scan_flop setOrient $orientation
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

# Clock gates open in shift
set gates 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set sce [$inst findITerm SCE]
        if {[$sce getNet] ne $scan_enable} {
            puts "scan swap: [$inst getName] SCE moved to scan_en"
            $sce disconnect
            $sce connect $scan_enable
        }
        incr gates
    }
}

set left [llength [lmap inst [$db_block getInsts] {
    expr {[string match sg13g2_dfrbp* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
puts "scan swap: $swapped flops swapped, $gates clock gates on scan_en, $left plain flops left"
if {$left > 0} {
    error "scan swap: $left flops have no scan twin"
}
save_stage
