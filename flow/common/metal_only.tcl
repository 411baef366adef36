# Metal-only change on a routed level: the change file's edits, then the touched nets routed again
source flow/common/open.tcl
source flow/common/spare_cells.tcl
set_routing_layers -signal $signal_layers
set design [ord::get_db_block]
set change_file $::env(FLOW_CHANGE)

namespace eval metal {
    variable touched {}
    variable held {}
}

# Cells as released
# Every instance, filler included, with its master, place and orientation. A metal-only change keeps all of
# them, so the record is compared again after the edits and after routing.
proc metal::cell_record {} {
    set record {}
    foreach inst [$::design getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $record
}

proc metal::check_cells {step} {
    set after [cell_record]
    set added {}
    set removed {}
    set changed {}
    dict for {name cell} $after {
        if {![dict exists $::cells_before $name]} {
            lappend added $name
        } elseif {[dict get $::cells_before $name] ne $cell} {
            lappend changed "$name ([dict get $::cells_before $name] to $cell)"
        }
    }
    dict for {name cell} $::cells_before {
        if {![dict exists $after $name]} {
            lappend removed $name
        }
    }
    set differences {}
    foreach {kind names} [list added $added removed $removed "moved or resized" $changed] {
        if {[llength $names]} {
            lappend differences "[llength $names] $kind ([join [lrange $names 0 4] {, }])"
        }
    }
    if {[llength $differences]} {
        error "metal only: cells differ from the input $step: [join $differences {, }]"
    }
    puts "metal only: [dict size $after] cells, the same masters and places as the input $step"
}

set cells_before [metal::cell_record]

# Lookups
# Database names keep the netlist's escapes, so a bus bit may be given with or without them
proc metal::escaped {name} {
    string map {\[ \\\[ \] \\\]} $name
}

proc metal::find_net {name} {
    foreach candidate [list $name [escaped $name]] {
        set net [$::design findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "metal only: no net $name"
}

proc metal::find_pin {instance pin} {
    foreach candidate [list $instance [escaped $instance]] {
        set inst [$::design findInst $candidate]
        if {$inst ne "NULL"} {
            break
        }
    }
    if {$inst eq "NULL"} {
        error "metal only: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal only: $instance has no pin $pin"
    }
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        error "metal only: $instance/$pin is a supply pin"
    }
    return $iterm
}

proc metal::loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr count
        }
    }
    return $count
}

proc metal::drivers {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

# Edits
# Spare gates, tie cells and tie nets are dont_touch, which the database holds against any edit. The flag is
# lifted for the edit and set again before routing.
proc metal::release {object} {
    variable held
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

proc metal::touch {net} {
    variable touched
    if {[$net getName] ni $touched} {
        lappend touched [$net getName]
    }
}

# A pin leaves its net, a tie net among them, and joins the new one
proc metal::move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    release $inst
    if {$old ne "NULL"} {
        release $old
        $iterm disconnect
        touch $old
    }
    if {$net ne "NULL"} {
        release $net
        $iterm connect $net
        touch $net
    }
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    set to [expr {$net eq "NULL" ? "open" : [$net getName]}]
    puts "metal only: [$inst getName]/[[$iterm getMTerm] getName] from $from to $to"
}

proc metal::net {name} {
    if {[$::design findNet $name] ne "NULL"} {
        error "metal only: net $name exists already"
    }
    touch [odb::dbNet_create $::design $name]
    puts "metal only: new net $name"
}

proc metal::connect {instance pin net} {
    move_pin [find_pin $instance $pin] [find_net $net]
}

proc metal::disconnect {instance pin} {
    move_pin [find_pin $instance $pin] NULL
}

# The group's tie net of that level with the fewest loads, below the fanout limit
proc metal::tie {instance pin group {level low}} {
    set prefix [dict get {low lo high hi} $level]
    set best NULL
    set index 0
    while {[$::design findNet spare_${group}_$prefix$index] ne "NULL"} {
        set net [$::design findNet spare_${group}_$prefix$index]
        if {$best eq "NULL" || [loads $net] < [loads $best]} {
            set best $net
        }
        incr index
    }
    if {$best eq "NULL"} {
        error "metal only: group $group has no tie-$level net"
    }
    if {[loads $best] >= $::spare_tie_fanout} {
        error "metal only: every tie-$level net of group $group has $::spare_tie_fanout loads"
    }
    move_pin [find_pin $instance $pin] $best
}

# Names of gates and nets change with every build of a level, so a change file should begin with the connections
# that it was written for. A pin on another net stops the change before any edit.
proc metal::expect {instance pin net} {
    set current [[find_pin $instance $pin] getNet]
    set name [expr {$current eq "NULL" ? "open" : [$current getName]}]
    set expected [expr {$net eq "open" ? "open" : [[find_net $net] getName]}]
    if {$name ne $expected} {
        error "metal only: $instance/$pin is on $name, not $net: the change was written for another layout"
    }
}

# One edit a line: expect INSTANCE PIN NET|open, net NAME, connect INSTANCE PIN NET, disconnect INSTANCE PIN or
# tie INSTANCE PIN GROUP [low|high]. Blank lines and comments are skipped.
set edits {}
foreach line [split [read [open $change_file]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend edits $line
    }
}

# The global router follows the edits from here, with the capacity that the global route stage held back
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_alpha 0.3
global_route -start_incremental

foreach edit $edits {
    if {[lindex $edit 0] ni {expect net connect disconnect tie}} {
        error "metal only: unknown edit '$edit' in $change_file"
    }
}
foreach edit [lsearch -all -inline -index 0 $edits expect] {
    metal::expect {*}[lrange $edit 1 end]
}
foreach edit [lsearch -all -inline -not -index 0 $edits expect] {
    metal::[lindex $edit 0] {*}[lrange $edit 1 end]
}
foreach object $metal::held {
    $object setDoNotTouch 1
}
metal::check_cells "after the edits"

# Touched nets: one driver where there are loads, loads within the fanout limit; a net left without pins goes
set routed {}
foreach name $metal::touched {
    set net [metal::find_net $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        puts "metal only: $name has no pins left and is removed"
        odb::dbNet_destroy $net
        continue
    }
    set drivers [metal::drivers $net]
    set loads [metal::loads $net]
    if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
        error "metal only: $name has $drivers drivers and $loads loads"
    }
    if {$loads > $spare_tie_fanout} {
        error "metal only: $name has $loads loads, over the fanout limit of $spare_tie_fanout"
    }
    lappend routed $name
}
set record [open $report_dir/metal_only.txt w]
puts $record "# Metal-only change $change_file: edits, then the nets routed again"
foreach edit $edits {
    puts $record "edit $edit"
}
foreach name $routed {
    puts $record "net $name"
}
close $record
puts "metal only: [llength $edits] edits, [llength $routed] nets to route again"

# Routing
# Only the touched nets lose their wires
foreach name $routed {
    set wire [[metal::find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set drc_report $report_dir/metal_only_route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $drc_report
if {![file exists $drc_report] || [file size $drc_report] > 0} {
    error "metal only: the router left violations, see $drc_report"
}
metal::check_cells "after routing"

global_connect
check_placement
# A metal-only change can't add a diode, so any antenna fault stops it
set antenna_report $report_dir/metal_only_antenna.txt
check_antennas -report_file $antenna_report
if {[file exists $antenna_report] && [file size $antenna_report] > 0} {
    error "metal only: antenna faults, see $antenna_report"
}

# Netlist, wires and timing as the final stage writes them
stage_parasitics
report_worst_slack -max
report_worst_slack -min
report_design_area
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
write_spef [file rootname $::env(FLOW_OUTPUT)].spef
write_verilog -include_pwr_gnd [file rootname $::env(FLOW_OUTPUT)]_power.v
save_stage
