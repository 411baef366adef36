# Antenna diodes at the lanes: their abstracts carry no antenna figures, so the router can't see the gates
# and the metal inside them. Each net into a lane gets a diode beside the lane pin, and each gate that a lane
# drives gets one beside it.
set db_block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set die_middle [expr {([[$db_block getDieArea] yMin] + [[$db_block getDieArea] yMax]) / 2}]
proc add_diode {net x y} {
    set diode [odb::dbInst_create $::db_block $::diode_master lane_antenna_$::diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diodes
}

foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne "pce_lane"} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            # The pin edge faces the spine: the south edge of a north lane, the north edge of a south one
            set pin_box [$iterm getBBox]
            set y [expr {[$box yMin] > $die_middle ? [$box yMin] - 20000 : [$box yMax] + 20000}]
            add_diode $net [$pin_box xMin] $y
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "antenna: $diodes diodes at the lanes' pins and loads"
global_connect
detailed_placement
check_placement
