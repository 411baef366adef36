# Scan stitch by location, after global placement
source flow/common/open.tcl
set db_block [ord::get_db_block]

set flops {}
foreach inst [$db_block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
set per_chain [expr {int(ceil(double($count) / $scan_chains))}]
if {$per_chain >= $scan_chain_limit} {
    error "scan stitch: $count flops need chains of $per_chain, the limit is under $scan_chain_limit"
}

proc port_net {name} {
    set bterm [$::db_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::db_block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::db_block [$inst getName]_scan_q]
        $q connect $net
    }
    return $net
}

# Removes a net that reaches no input and no port, with each cell that then drives nothing, back through their
# inputs (the scan outputs' buffers and tie cells)
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$used} {
            continue
        }
        puts "scan stitch: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] {
            remove_unloaded $input
        }
    }
}

proc is_sync_first_stage {inst} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Chains are vertical strips of equal count, each walked in rows of 40 um
# from the pin edge, alternating direction from row to row
set band 40000
set chain_file [open $report_dir/scan_chains.txt w]
set strips [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $strips [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set keyed {}
    foreach flop $strip {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        if {$pin_edge eq "top"} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst $row $along]
    }
    set order [lmap item [lsort -command {apply {{a b} {
        set by_row [expr {[lindex $a 1] - [lindex $b 1]}]
        expr {$by_row != 0 ? $by_row : [lindex $a 2] - [lindex $b 2]}
    }}} $keyed] {lindex $item 0}]

    # A synchronizer's first stage never ends a chain
    set last [expr {[llength $order] - 1}]
    if {$last > 0 && [is_sync_first_stage [lindex $order $last]]} {
        set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    }

    lassign [lindex $scan_ports $chain] scan_in scan_out
    set previous [port_net $scan_in]
    foreach inst $order {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $previous
        set previous [output_net $inst]
    }

    # The scan output port leaves its constant for the chain's last flop, and the cells that drove it go
    set out_term [$db_block findBTerm $scan_out]
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL"} {
        remove_unloaded $old_net
    }
    $out_term connect $previous
    puts $chain_file "$scan_in $scan_out [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $chain_file
puts "scan stitch: $count flops in $scan_chains chains of at most $per_chain"

# Kept from the repairs that follow. A spare group's gate enable stays one wire from the group's first flop, which a
# metal-only change relies on. The reset bypass multiplexers keep their form, so that case analysis on test_mode
# cuts their rst_n input in func; a remapped one left rst_n a path through logic that masks it, which the timer
# can't see.
foreach net [$db_block getNets] {
    if {[string match spare_*_enable [$net getName]]} {
        $net setDoNotTouch 1
    }
}
# The port's net reaches them through the buffers that the earlier stages put in.
set test_nets {}
set port [$db_block findBTerm test_mode]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set pending [list [$port getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $test_nets [$net getName]]} {
            continue
        }
        dict set test_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
foreach inst [$db_block getInsts] {
    set select [$inst findITerm S]
    if {$select ne "NULL" && [$select getNet] ne "NULL" && [dict exists $test_nets [[$select getNet] getName]]} {
        $inst setDoNotTouch 1
        puts "scan stitch: [$inst getName] kept as it is, a reset bypass on test_mode"
    }
}
save_stage
