# Shared clock branches for SRAMs: the clock pins of each SRAM and of the registers that capture its read data
# move to one buffer, placed off the SRAM's pin edge, so that the tree reaches them all through one branch.
# SRAMs whose read data meet in the same registers or behind the same clock gate share a branch, unless the
# block keeps them apart (shared 0): then each SRAM has its own branch, and a sink that two of them share stays
# on the tree.

# The pin on the clock net through which a register is clocked: its own, or that of its clock gate
proc branch_sink {clock_pin clock_net} {
    if {[$clock_pin getNet] eq $clock_net} {
        return $clock_pin
    }
    foreach driver [[$clock_pin getNet] getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] eq $clock_net} {
                return $input
            }
        }
    }
    return ""
}

proc sram_branches {masters buffer_master {shared 1}} {
    set db_block [ord::get_db_block]

    # Groups of {clock net, SRAM clock pins, other sinks}
    set groups {}
    set dropped {}
    foreach inst [$db_block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set captures {}
        foreach endpoint [get_fanout -from [get_pins -filter "direction == output" [$inst getName]/*] -endpoints_only -flat] {
            set clock_pin [[[sta::sta_to_db_pin $endpoint] getInst] findITerm CLK]
            if {$clock_pin ne "NULL"} {
                lappend captures $clock_pin
            }
        }
        set by_net {}
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                dict lappend by_net [$iterm getNet] $iterm
            }
        }
        dict for {clock_net macro_pins} $by_net {
            set sinks {}
            foreach pin $captures {
                set sink [branch_sink $pin $clock_net]
                if {$sink ne "" && $sink ni $sinks} {
                    lappend sinks $sink
                }
            }
            set merged [list $clock_net $macro_pins $sinks]
            set kept {}
            foreach group $groups {
                lassign $group net pins others
                set common [lmap sink $others {expr {$sink in $sinks ? $sink : [continue]}}]
                if {!$shared} {
                    lappend dropped {*}$common
                    lset group 2 [lmap sink $others {expr {$sink in $dropped ? [continue] : $sink}}]
                    lset merged 2 [lmap sink [lindex $merged 2] {expr {$sink in $dropped ? [continue] : $sink}}]
                    lappend kept $group
                } elseif {$net eq $clock_net && [llength $common]} {
                    lassign $merged - merged_pins merged_sinks
                    set merged [list $clock_net [concat $merged_pins $pins] [lsort -unique [concat $merged_sinks $others]]]
                } else {
                    lappend kept $group
                }
            }
            set groups [lappend kept $merged]
        }
    }

    # One buffer for each group, off the first SRAM's pin edge, midway along its SRAMs' clock pins
    set buffer_cell [[ord::get_db] findMaster $buffer_master]
    set index 0
    foreach group $groups {
        lassign $group clock_net macro_pins others
        set first [lindex $macro_pins 0]
        set name [[$first getInst] getName]_clock_branch
        set branch_net [odb::dbNet_create $db_block $name]
        $branch_net setSigType CLOCK
        set buffer [odb::dbInst_create $db_block $buffer_cell ${name}_buffer]
        set box [[$first getInst] getBBox]
        set pin_box [$first getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 20000 : [$box yMax] + 20000}]
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $macro_pins {[$pin getBBox] xMin}]] / double([llength $macro_pins]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm X] connect $branch_net
        foreach sink [concat $macro_pins $others] {
            $sink disconnect
            $sink connect $branch_net
        }
        puts "clock: [$buffer getName] drives [llength $macro_pins] SRAM clock pins and [llength $others] other sinks"
        incr index
    }
    return $index
}
