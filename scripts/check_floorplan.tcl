# Holds a placed level to its floorplan and scan targets; run in openroad on the level's DEF
# The next scan flop on a chain net, or the scan output, through the buffers, inverters and delay cells that
# repair added. The result is {flop ended inversions}.
proc next_in_chain {net scan_out {depth 0} {inversions 0}} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list [$iterm getInst] 0 $inversions]
        }
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $scan_out] >= 0} {
        return [list "" 1 $inversions]
    }
    if {$depth < 20} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
                continue
            }
            set inverts [string match sg13g2_inv_* $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_in_chain [$output getNet] $scan_out [expr {$depth + 1}] [expr {$inversions + $inverts}]]
                    if {[lindex $found 0] ne "" || [lindex $found 1]} {
                        return $found
                    }
                }
            }
        }
    }
    return [list "" 0 $inversions]
}

proc check {name passed text} {
    set line "[expr {$passed ? {PASS} : {FAIL}}] $name: $text"
    puts $line
    lappend ::report $line
    if {!$passed} {
        incr ::failures
    }
}

# Whether a net is tied low or high by a tie cell: low, high or empty
proc tie_kind {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && $master eq $::spare_tie_low} {
            return low
        }
        if {[$iterm isOutputSignal] && $master eq $::spare_tie_high} {
            return high
        }
    }
    return ""
}

# What an input pin of a spare cell is wired to while the cell is free: low, high, reset, enable, clock,
# scan_enable or scan_in. The group's first flop is reset by the level's reset and drives the clock gate's enable.
proc spare_pin_role {master pin {first 0}} {
    if {$master eq $::spare_flop} {
        set roles [list D low RESET_B [expr {$first ? "reset" : "high"}] CLK clock SCE scan_enable SCD scan_in]
    } elseif {$master eq $::spare_clock_gate} {
        set roles {GATE enable CLK clock SCE scan_enable}
    } else {
        return low
    }
    return [expr {[dict exists $roles $pin] ? [dict get $roles $pin] : ""}]
}

# The net that drives a net through buffers, the root of a buffered reset
proc buffer_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
            break
        }
        set net [[[[lindex $drivers 0] getInst] findITerm A] getNet]
    }
    return $net
}

# The input port that drives a net through cells whose master matches the pattern: {port inversions cells fault}
proc trace_source {net pattern} {
    set inversions 0
    set cells 0
    while {$cells < 64} {
        if {$net eq "NULL"} {
            return [list "" $inversions $cells open]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions $cells ""]
            }
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
            return [list "" $inversions $cells "[llength $drivers] drivers on [$net getName]"]
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![regexp $pattern $master] || [llength $inputs] != 1} {
            return [list "" $inversions $cells "[$net getName] driven by [$inst getName] ($master)"]
        }
        incr inversions [string match sg13g2_inv_* $master]
        incr cells
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $inversions $cells "more than $cells cells deep"]
}

# The pins and output ports that a net reaches through cells whose master matches the pattern:
# {{sink inversions cells} ...}, a sink being "instance pin" or "port name"
proc tree_sinks {net pattern} {
    set sinks {}
    set nets [list [list $net 0 0]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets next]
        lassign $next net inversions cells
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || $cells > 64} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend sinks [list "port [$bterm getName]" $inversions $cells]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp $pattern $master]} {
                lappend sinks [list "[$inst getName] [[$iterm getMTerm] getName]" $inversions $cells]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [list [$output getNet] [expr {$inversions + [string match sg13g2_inv_* $master]}] \
                        [expr {$cells + 1}]]
                }
            }
        }
    }
    return $sinks
}

# True where the box lies in a region of the layout's die: north, south or a window {x0 y0 x1 y1}
proc in_region {left bottom right top region} {
    lassign $::layout_box die_left die_bottom die_right die_top
    set reach $::edge_reach
    switch -- [lindex $region 0] {
        north { return [expr {$top >= $die_top - $reach}] }
        south { return [expr {$bottom <= $die_bottom + $reach}] }
        window {
            lassign [lrange $region 1 end] x0 y0 x1 y1
            return [expr {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1}]
        }
    }
    error "unknown region $region"
}

set failures 0
set report {}
if {[catch {
    set block $::env(FLOW_BLOCK)
    set def $::env(FLOW_DEF)
    set failures 0
    set report {}
    source flow/common/kit.tcl
    source flow/$block/setup.tcl

    # Views and layout
    if {![file readable $def]} {
        error "no layout $def"
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $::env(FLOW_MACROS) {
        read_lef $sram_dir/lef/$master.lef
    }
    foreach block_lef $block_lefs {
        read_lef $block_lef
    }
    read_def $def
    set db_block [ord::get_db_block]
    if {[$db_block getName] ne $block} {
        error "layout holds [$db_block getName], not $block"
    }
    set dbu [$db_block getDbUnitsPerMicron]
    source flow/$block/targets.tcl

    # Outline
    set die [$db_block getDieArea]
    set die_width [expr {double([$die dx]) / $dbu}]
    set die_height [expr {double([$die dy]) / $dbu}]
    set layout_box [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($edge) / $dbu}}]
    lassign $die_box die_left die_bottom die_right die_top
    check outline [expr {abs($die_width - ($die_right - $die_left)) < 0.01 && abs($die_height - ($die_top - $die_bottom)) < 0.01}] \
        [format "%.2f x %.2f um, planned %.2f x %.2f" $die_width $die_height [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
    if {[info exists outline_aspect]} {
        check "outline aspect" [expr {abs($die_width - $outline_aspect * $die_height) < 0.01}] \
            [format "%.3f, planned %.3f" [expr {$die_width / $die_height}] $outline_aspect]
    }

    # Utilization: cells and macros over the core rows
    set core_area 0.0
    foreach row [$db_block getRows] {
        set box [$row getBBox]
        set core_area [expr {$core_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set core [$db_block getCoreArea]
    set core_box_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set macros {}
    set cells {}
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            lappend cells $inst
        }
    }
    # A partition counts cells and macros over its core, a level of partitions its cells over the rows left
    if {[info exists utilization_basis] && $utilization_basis eq "rows"} {
        set utilization [expr {100.0 * $cell_area / $core_area}]
        set basis [format "cells %.0f um2 over rows %.0f um2" $cell_area $core_area]
    } else {
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_box_area}]
        set basis [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_box_area]
    }
    check utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
        [format "%.1f%% (%s), limits %.1f to %.1f%%" $utilization $basis $utilization_min $utilization_max]

    # Macros: place, orientation and placement status
    foreach {pattern place} $macro_places {
        lassign $place orientation side
        set found [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
        if {[llength $found] != 1} {
            check "macro $pattern" 0 "[llength $found] instances match"
            continue
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        set left [expr {double([$box xMin]) / $dbu}]
        set bottom [expr {double([$box yMin]) / $dbu}]
        set right [expr {double([$box xMax]) / $dbu}]
        set top [expr {double([$box yMax]) / $dbu}]
        set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        set where [format "%s at (%.2f %.2f) to (%.2f %.2f), %s" [$inst getOrient] $left $bottom $right $top [$inst getPlacementStatus]]
        check "macro [$inst getName]" [expr {$placed && [$inst getOrient] eq $orientation && [in_region $left $bottom $right $top $side]}] \
            "$where, wanted $orientation in $side"
    }

    # Keep-outs: no row within the halo of a macro, and once legal no cell either
    set legal [expr {[info exists ::env(FLOW_LEGAL)] && $::env(FLOW_LEGAL)}]
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu) - 1}]
        set rows 0
        foreach row [$db_block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo
                && [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
                incr rows
            }
        }
        set intruders 0
        foreach cell [expr {$legal ? $cells : {}}] {
            set cell_box [$cell getBBox]
            if {[$cell_box xMin] < [$box xMax] + $halo && [$cell_box xMax] > [$box xMin] - $halo
                && [$cell_box yMin] < [$box yMax] + $halo && [$cell_box yMax] > [$box yMin] - $halo} {
                incr intruders
            }
        }
        check "keep-out [$inst getName]" [expr {$rows == 0 && $intruders == 0}] \
            "$rows rows and [expr {$legal ? $intruders : {(not legalized)}}] cells within $macro_halo um"
    }

    # Pins: edge and stretch of each port
    set misplaced {}
    set unplaced 0
    foreach bterm [$db_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set pin_place ""
        foreach {pattern place} $pin_places {
            if {[string match $pattern $name]} {
                set pin_place $place
                break
            }
        }
        set box [$bterm getBBox]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
            incr unplaced
            continue
        }
        lassign $pin_place edge from to
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set along [expr {$edge in {bottom top} ? $x : $y}]
        set at_edge [dict get [list bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}] \
            left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]] $edge]
        if {$pin_place eq "" || !$at_edge || $along < $from || $along > $to} {
            lappend misplaced [format "%s (%.2f %.2f)" $name $x $y]
        }
    }
    check "pin sides" [expr {![llength $misplaced] && !$unplaced}] \
        "[llength [$db_block getBTerms]] ports, $unplaced unplaced, [llength $misplaced] off their edge [lrange $misplaced 0 5]"

    # Scan chains traced from each scan input port
    set scan_flops [lmap inst $cells {expr {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set in_chain 0
    set chain 0
    foreach ports $scan_ports {
        lassign $ports scan_in scan_out
        set in_term [$db_block findBTerm $scan_in]
        if {$in_term eq "NULL"} {
            check "chain $scan_in" 0 "no port $scan_in"
            incr chain
            continue
        }
        set net [$in_term getNet]
        set length 0
        set last ""
        set ended 0
        set inverted 0
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            lassign [next_in_chain $net $scan_out] next ended inversions
            if {$inversions % 2} {
                incr inverted
            }
            if {$next eq ""} {
                break
            }
            incr length
            set last $next
            set net [[$next findITerm Q] getNet]
        }
        set sync_end 0
        foreach pattern $sync_first_stages {
            if {$last ne "" && [string match $pattern [$last getName]]} {
                set sync_end 1
            }
        }
        check "chain $scan_in" [expr {$ended && $length > 0 && $length < $scan_chain_limit && !$sync_end && !$inverted}] \
            "$length flops to [expr {$ended ? $scan_out : {no scan output}}], limit under $scan_chain_limit[expr {$sync_end ? {, ends on a synchronizer's first stage} : {}}][expr {$inverted ? ", $inverted inverted links" : {}}]"
        incr in_chain $length
        incr chain
    }
    check "chains" [expr {$chain == $scan_chains && $in_chain == [llength $scan_flops] && [llength $scan_flops] > 0}] \
        "$chain chains hold $in_chain of [llength $scan_flops] scan flops"

    # Routing layers: signals and the grid
    set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
    lassign [split $signal_layers -] lowest highest
    check "signal layers" [expr {[lsearch $layer_order $lowest] >= 0 && [lsearch $layer_order $highest] >= 0
        && [lsearch $layer_order $highest] <= [lsearch $layer_order Metal5]}] "flow routes signals on $signal_layers"
    set pin_layers_used {}
    foreach bterm [$db_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend pin_layers_used [[$shape getTechLayer] getName]
            }
        }
    }
    set pin_layers_used [lsort -unique $pin_layers_used]
    set high_pins [lmap layer $pin_layers_used {expr {[lsearch $layer_order $layer] > [lsearch $layer_order Metal5] ? $layer : [continue]}}]
    check "pin layers" [expr {![llength $high_pins]}] "signal pins on $pin_layers_used"
    set stripes {}
    foreach net [$db_block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                set length [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
                if {$length > $via_landing_length} {
                    dict incr stripes $layer
                }
            }
        }
    }
    set grid_used [lsort [dict keys $stripes]]
    set stray [lmap layer $grid_used {expr {$layer ni $grid_layers ? $layer : [continue]}}]
    set missing [lmap layer $grid_layers {expr {$layer ni $grid_used ? $layer : [continue]}}]
    check "grid layers" [expr {![llength $stray] && ![llength $missing]}] \
        "stripes on $grid_used, planned $grid_layers[expr {[llength $stray] ? ", not planned: $stray" : ""}][expr {[llength $missing] ? ", missing: $missing" : ""}]"

    # Spare cells: the placement stage's record, the group definition and the level's groups
    if {![info exists ::env(FLOW_SPARES)]} {
        error "FLOW_SPARES is not set, so there is no spare record"
    }
    set spare_record $::env(FLOW_SPARES)
    if {![file readable $spare_record]} {
        error "no spare record $spare_record"
    }
    source flow/common/spare_cells.tcl
    source flow/$block/spares.tcl
    set recorded {}
    set anchors {}
    set displaced ""
    set stream [open $spare_record]
    set line_number 0
    while {[gets $stream line] >= 0} {
        incr line_number
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {[regexp {^anchor\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line - group x y]
                && [string is double -strict $x] && [string is double -strict $y] && ![dict exists $anchors $group]} {
            dict set anchors $group [list $x $y]
            continue
        }
        if {[regexp {^displaced\s+([0-9]+)\s*$} $line - count] && $displaced eq ""} {
            set displaced [scan $count %d]
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(R0|R90|R180|R270|MX|MY|MXR90|MYR90)\s*$} \
                $line - group name master x y orientation]
            || ![string is double -strict $x] || ![string is double -strict $y]
            || ![regexp {^[0-9]+$} [string range $name [string length "spare_${group}_"] end]]
            || ![string match "spare_${group}_*" $name] || [dict exists $recorded $name]} {
            close $stream
            error "spare record $spare_record line $line_number not understood: $line"
        }
        dict set recorded $name [list $group $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orientation]
    }
    close $stream
    if {![dict size $recorded]} {
        error "spare record $spare_record lists no cells"
    }
    set groups [lsort -unique [lmap {name place} $recorded {lindex $place 0}]]

    # What a group holds: its cells and the tie cells for their tied inputs
    set group_cells {}
    foreach {master count} $spare_cells {
        dict incr group_cells $master $count
    }
    set low_loads 0
    set high_loads 0
    dict for {master count} $group_cells {
        set view [[ord::get_db] findMaster $master]
        if {$view eq "NULL"} {
            error "no view of spare master $master"
        }
        foreach mterm [$view getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            for {set index 0} {$index < $count} {incr index} {
                switch -- [spare_pin_role $master [$mterm getName] [expr {$index == 0}]] {
                    low { incr low_loads }
                    high { incr high_loads }
                }
            }
        }
    }
    dict incr group_cells $spare_tie_low [expr {($low_loads + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    dict incr group_cells $spare_tie_high [expr {($high_loads + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set group_size [tcl::mathop::+ {*}[dict values $group_cells]]

    # Spare cells in the layout, by group and master
    set spares {}
    set layout_count {}
    set record_count {}
    set members {}
    set kinds {gates 0 flops 0 {clock gates} 0 tie-low 0 tie-high 0}
    set kind_of [list $spare_flop flops $spare_clock_gate {clock gates} $spare_tie_low tie-low $spare_tie_high tie-high]
    foreach inst $cells {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        lappend spares $inst
        set master [[$inst getMaster] getName]
        if {![regexp {^spare_(.+)_[0-9]+$} $name - group]} {
            set group "?"
        }
        dict lappend members $group $inst
        dict incr layout_count [list $group $master]
        dict incr layout_count [list * $master]
        dict incr kinds [expr {[dict exists $kind_of $master] ? [dict get $kind_of $master] : "gates"}]
    }
    dict for {name place} $recorded {
        lassign $place group master
        dict incr record_count [list $group $master]
        dict incr record_count [list * $master]
    }

    # Spare count by group, and over all groups against the record
    set wrong {}
    foreach group [concat $groups *] {
        set masters [dict keys $group_cells]
        foreach key [concat [dict keys $layout_count] [dict keys $record_count]] {
            if {[lindex $key 0] eq $group} {
                lappend masters [lindex $key 1]
            }
        }
        foreach master [lsort -unique $masters] {
            set key [list $group $master]
            set placed [expr {[dict exists $layout_count $key] ? [dict get $layout_count $key] : 0}]
            set listed [expr {[dict exists $record_count $key] ? [dict get $record_count $key] : 0}]
            set defined [expr {[dict exists $group_cells $master] ? [dict get $group_cells $master] : 0}]
            if {$group eq "*"} {
                set defined $listed
            }
            if {$placed != $defined || $placed != $listed} {
                lappend wrong "[expr {$group eq {*} ? {all groups} : $group}]: $placed $master, defined $defined, recorded $listed"
            }
        }
    }
    set planned [lsort [dict keys $anchors]]
    if {[llength $planned] != $spare_group_count} {
        lappend wrong "[llength $planned] groups anchored, planned $spare_group_count"
    }
    set unanchored [lmap group $groups {expr {$group in $planned ? [continue] : $group}}]
    set empty [lmap group $planned {expr {$group in $groups ? [continue] : $group}}]
    if {[llength $unanchored]} {
        lappend wrong "no anchor for [join $unanchored {, }]"
    }
    if {[llength $empty]} {
        lappend wrong "no cells recorded for [join $empty {, }]"
    }
    check "spare count" [expr {![llength $wrong]}] \
        "[llength $spares] cells in [llength $groups] group[expr {[llength $groups] == 1 ? {} : {s}}] ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]), $group_size a group, [llength $planned] anchored, $spare_group_count planned[expr {[llength $wrong] ? "; [join [lrange $wrong 0 4] {; }]" : {}}]"

    # Spare places: as recorded and fixed
    set missing {}
    set moved {}
    set loose {}
    dict for {name place} $recorded {
        lassign $place group master x y orientation
        set inst [$db_block findInst $name]
        if {$inst eq "NULL"} {
            lappend missing "$name missing"
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        if {[[$inst getMaster] getName] ne $master || $inst_x != $x || $inst_y != $y || [$inst getOrient] ne $orientation} {
            lappend moved [format "%s %s at (%.3f %.3f) %s, recorded %s at (%.3f %.3f) %s" $name [[$inst getMaster] getName] \
                [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] [$inst getOrient] \
                $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orientation]
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend loose "$name [$inst getPlacementStatus]"
        }
    }
    set unrecorded [lmap inst $spares {expr {[dict exists $recorded [$inst getName]] ? [continue] : "[$inst getName] not recorded"}}]
    set faults [concat $missing $moved $loose $unrecorded]
    check "spare places" [expr {![llength $faults]}] \
        "[dict size $recorded] recorded, [llength $missing] missing, [llength $moved] moved, [llength $loose] not fixed, [llength $unrecorded] not recorded[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : {}}]"

    # Spare displaced: placed cells that the final global placement left over a group
    check "spare displaced" [expr {$displaced ne "" && $displaced == 0}] \
        [expr {$displaced eq "" ? "the record holds no count of displaced cells" : "$displaced placed cells over the groups after the final global placement"}]

    # Spare change: the spare cells that a metal-only change file edits
    set change_file ""
    if {[info exists ::env(FLOW_SPARE_CHANGE)] && $::env(FLOW_SPARE_CHANGE) ne ""} {
        set change_file $::env(FLOW_SPARE_CHANGE)
    }
    set listed {}
    set tie_groups {}
    if {$change_file ne ""} {
        if {![file readable $change_file]} {
            error "no change file $change_file"
        }
        set edit_words {expect 4 net 2 connect 4 disconnect 3 tie {4 5}}
        set edits 0
        set stream [open $change_file]
        set line_number 0
        while {[gets $stream line] >= 0} {
            incr line_number
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {![string is list $line] || ![dict exists $edit_words [lindex $line 0]]
                || [llength $line] ni [dict get $edit_words [lindex $line 0]]
                || ([llength $line] == 5 && [lindex $line 4] ni {low high})} {
                close $stream
                error "change file $change_file line $line_number not understood: $line"
            }
            lassign $line edit instance - group
            if {$edit ni {connect disconnect tie}} {
                continue
            }
            incr edits
            if {[string match spare_* $instance] && ![dict exists $listed $instance]} {
                dict set listed $instance $line_number
            }
            if {$edit eq "tie"} {
                lappend tie_groups $line_number $group
            }
        }
        close $stream
        if {!$edits} {
            error "change file $change_file holds no connect, disconnect or tie edit"
        }
    }

    # First flops, and the level's reset as most function registers see it through buffers
    set first_flops {}
    dict for {group group_members} $members {
        set lowest ""
        foreach inst $group_members {
            if {[[$inst getMaster] getName] eq $spare_flop && [regexp {_([0-9]+)$} [$inst getName] - index]
                    && ($lowest eq "" || [scan $index %d] < $lowest)} {
                set lowest [scan $index %d]
                dict set first_flops $group $inst
            }
        }
    }
    set reset_roots {}
    foreach inst $cells {
        set reset [$inst findITerm RESET_B]
        if {[string match spare_* [$inst getName]] || $reset eq "NULL" || [$reset getNet] eq "NULL"} {
            continue
        }
        dict incr reset_roots [[buffer_root [$reset getNet]] getName]
    }
    set level_reset ""
    dict for {root count} $reset_roots {
        if {$level_reset eq "" || $count > [dict get $reset_roots $level_reset]} {
            set level_reset $root
        }
    }

    # Spare ties: the free spares, those that the change file leaves alone
    # A fault on any spare marks it as used, so the listed cells' faults are kept for spare use.
    set cell_faults {}
    set on_reset 0
    set tied_low 0
    set tied_high 0
    set most_loads 0
    set busiest ""
    set open_outputs 0
    set left_out 0
    set scan_buffers {^sg13g2_(buf_|dlygate|inv_)}
    foreach inst $spares {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set free [expr {![dict exists $listed $name]}]
        incr left_out [expr {!$free}]
        set faults {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set kind [tie_kind $net]
            if {$master in [list $spare_tie_low $spare_tie_high]} {
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                    if {$free && $loads > $most_loads} {
                        set most_loads $loads
                        set busiest $name
                    }
                    if {$loads > $spare_tie_fanout} {
                        lappend faults "$name drives $loads"
                    }
                }
            } elseif {[$iterm isOutputSignal]} {
                # Flop outputs join the chains and the clock gate's output drives the group's flops
                if {$master in [list $spare_flop $spare_clock_gate]} {
                    continue
                }
                if {$net eq "NULL"} {
                    incr open_outputs $free
                } else {
                    lappend faults "$name $pin on [$net getName]"
                }
            } else {
                if {![regexp {^spare_(.+)_[0-9]+$} $name - group]} {
                    set group "?"
                }
                set first [expr {[dict exists $first_flops $group] && [dict get $first_flops $group] eq $inst}]
                set role [spare_pin_role $master $pin $first]
                switch -- $role {
                    low - high {
                        if {$kind eq $role} {
                            incr tied_$role $free
                        } else {
                            lappend faults "$name $pin [expr {$net eq {NULL} ? {open} : "not tied $role"}]"
                        }
                    }
                    reset {
                        if {$net eq "NULL" || $kind ne ""} {
                            lappend faults "$name $pin [expr {$net eq {NULL} ? {open} : {tied}}]"
                        } elseif {[[buffer_root $net] getName] ne $level_reset} {
                            lappend faults "$name $pin on [$net getName] from [[buffer_root $net] getName], not the level's reset"
                        } else {
                            incr on_reset $free
                        }
                    }
                    enable {
                        set drivers [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]}]
                        if {[llength $drivers] != 1 || ![dict exists $first_flops $group]
                                || [[lindex $drivers 0] getInst] ne [dict get $first_flops $group]
                                || [[[lindex $drivers 0] getMTerm] getName] ne "Q"} {
                            lappend faults "$name $pin [expr {$net eq {NULL} ? {open} : "on [$net getName], not the first flop's output"}]"
                        }
                    }
                    clock {
                        if {$net eq "NULL" || $kind ne ""} {
                            lappend faults "$name $pin [expr {$net eq {NULL} ? {open} : {tied}}]"
                        }
                    }
                    scan_enable {
                        lassign [trace_source $net $scan_buffers] port inversions - fault
                        if {$port ne "scan_en" || $inversions % 2} {
                            lappend faults "$name $pin [expr {$fault ne {} ? $fault : $port ne {scan_en} ? "from $port" : {inverted}}]"
                        }
                    }
                    scan_in {}
                    default {
                        lappend faults "$name $pin has no planned connection"
                    }
                }
            }
        }
        if {[llength $faults]} {
            dict set cell_faults $name $faults
        }
    }
    set faults {}
    dict for {name cell} $cell_faults {
        if {![dict exists $listed $name]} {
            lappend faults {*}$cell
        }
    }
    check "spare ties" [expr {![llength $faults]}] \
        "$tied_low inputs tied low, $tied_high tied high, $on_reset first flops on the level's reset [expr {$level_reset ne {} ? $level_reset : {(none)}}], at most $most_loads loads a tie cell[expr {$busiest ne {} ? " ($busiest)" : {}}], limit $spare_tie_fanout, $open_outputs gate outputs open[expr {$change_file ne {} ? ", $left_out cells of the change file left out" : {}}][expr {[llength $faults] ? "; [join [lrange $faults 0 4] {, }]" : {}}]"

    # Spare clock gates: one a group, clocked from the tree, enabled for scan and by the first flop, driving the
    # group's flops
    # A group is in use once the change file lists one of its flops, and spare use then judges the gate's enable.
    set clock_buffers {^sg13g2_(buf_|inv_)}
    set faults {}
    set gate_count 0
    set tree_depths {}
    set gated_flops 0
    set gated_depths {}
    set enables_held 0
    set clock_gates {}
    set in_use {}
    foreach group [lsort -unique [concat $planned [dict keys $members]]] {
        set group_members [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
        set gates [lmap inst $group_members {expr {[[$inst getMaster] getName] eq $spare_clock_gate ? $inst : [continue]}}]
        set flops [lmap inst $group_members {expr {[[$inst getMaster] getName] eq $spare_flop ? $inst : [continue]}}]
        incr gate_count [llength $gates]
        if {[llength $gates] != 1} {
            lappend faults "$group holds [llength $gates] clock gates"
            continue
        }
        set gate [lindex $gates 0]
        set gate_name [$gate getName]
        dict set clock_gates $group $gate
        foreach flop $flops {
            if {[dict exists $listed [$flop getName]]} {
                dict lappend in_use $group $flop
            }
        }

        # Clock from the port through the tree
        lassign [trace_source [[$gate findITerm CLK] getNet] $clock_buffers] port inversions depth fault
        if {$fault ne ""} {
            lappend faults "$gate_name CLK: $fault"
        } elseif {$port ne $spare_clock_port || $inversions % 2} {
            lappend faults "$gate_name CLK from $port[expr {$inversions % 2 ? ", inverted" : {}}]"
        } else {
            lappend tree_depths $depth
        }

        # Scan enable
        lassign [trace_source [[$gate findITerm SCE] getNet] $scan_buffers] port inversions - fault
        if {$fault ne ""} {
            lappend faults "$gate_name SCE: $fault"
        } elseif {$port ne "scan_en" || $inversions % 2} {
            lappend faults "$gate_name SCE from $port[expr {$inversions % 2 ? ", inverted" : {}}]"
        }

        # Gated clock to exactly the group's flops
        set gated_clock [[$gate findITerm GCLK] getNet]
        if {$gated_clock eq "NULL"} {
            lappend faults "$gate_name GCLK open"
        } else {
            set expected [lmap flop $flops {string cat "[$flop getName] CLK"}]
            set reached {}
            foreach sink [tree_sinks $gated_clock $clock_buffers] {
                lassign $sink pin inversions depth
                lappend reached $pin
                if {$pin ni $expected} {
                    lappend faults "$gate_name GCLK reaches $pin"
                } elseif {$inversions % 2} {
                    lappend faults "$gate_name GCLK reaches $pin inverted"
                } else {
                    incr gated_flops
                    lappend gated_depths $depth
                }
            }
            foreach pin $expected {
                if {$pin ni $reached} {
                    set net [[[$db_block findInst [lindex $pin 0]] findITerm CLK] getNet]
                    lappend faults "$pin on [expr {$net eq {NULL} ? {no net} : [$net getName]}], not on $gate_name GCLK"
                }
            }
            if {[llength $flops] != [dict get $group_cells $spare_flop]} {
                lappend faults "$gate_name clocks [llength $flops] flops of $group, defined [dict get $group_cells $spare_flop]"
            }
        }

        # Enable of a free group from its first flop, which holds the gate shut from reset on
        if {![dict exists $in_use $group]} {
            set enable [[$gate findITerm GATE] getNet]
            set source [expr {[dict exists $first_flops $group] ? [dict get $first_flops $group] : "NULL"}]
            if {$source ne "NULL" && $enable ne "NULL" && [[$source findITerm Q] getNet] eq $enable} {
                incr enables_held
            } else {
                lappend faults "$gate_name GATE on [expr {$enable eq {NULL} ? {no net} : [$enable getName]}], not the output of [expr {$source eq {NULL} ? {a first flop} : [$source getName]}]"
            }
        }
    }
    set spans {}
    foreach depths [list $tree_depths $gated_depths] {
        set fewest [expr {[llength $depths] ? [tcl::mathfunc::min {*}$depths] : 0}]
        set most [expr {[llength $depths] ? [tcl::mathfunc::max {*}$depths] : 0}]
        lappend spans [expr {$fewest == $most ? $most : "$fewest to $most"}] [expr {$fewest == 1 && $most == 1 ? {cell} : {cells}}]
    }
    lassign $spans span cells_word gated_span gated_word
    check "spare clock gates" [expr {![llength $faults] && $gate_count > 0}] \
        "$gate_count gates in [llength $planned] group[expr {[llength $planned] == 1 ? {} : {s}}], CLK from $spare_clock_port through $span tree $cells_word, GCLK to $gated_flops flops through $gated_span $gated_word, $enables_held enables from the first flop, [dict size $in_use] group[expr {[dict size $in_use] == 1 ? {} : {s}}] in use[expr {[llength $faults] ? "; [join [lrange $faults 0 4] {, }]" : {}}]"

    # Spare use: the cells that the change file edits are exactly those changed in the layout, and each is wired
    if {$change_file eq ""} {
        check "spare use" 1 "the layout has no change file, so all [llength $spares] spare cells count as free"
    } else {
        set faults {}
        set spare_insts {}
        foreach inst $spares {
            dict set spare_insts [$inst getName] $inst
        }
        dict for {name line_number} $listed {
            if {![dict exists $spare_insts $name]} {
                lappend faults "$name (line $line_number) is no spare cell"
                continue
            }
            if {![dict exists $cell_faults $name]} {
                lappend faults "$name as released"
            }
            set inst [dict get $spare_insts $name]
            set master [[$inst getMaster] getName]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net eq "NULL"} {
                    lappend faults "$name $pin open"
                } elseif {[$iterm isOutputSignal] && $master ne $spare_flop} {
                    set loads 0
                    if {$net ne "NULL"} {
                        foreach load [$net getITerms] {
                            incr loads [$load isInputSignal]
                        }
                        foreach bterm [$net getBTerms] {
                            incr loads [expr {[$bterm getIoType] ne "INPUT"}]
                        }
                    }
                    if {!$loads} {
                        lappend faults "$name $pin drives nothing"
                    }
                }
            }
        }
        dict for {name cell} $cell_faults {
            if {![dict exists $listed $name]} {
                lappend faults "$name changed, not in the change file"
            }
        }
        foreach {line_number group} $tie_groups {
            if {$group ni $groups} {
                lappend faults "line $line_number ties to no group $group"
            }
        }

        # A group whose flop is used enables its clock gate by that flop's reset, so that it clocks in function
        set enabled 0
        dict for {group flops} $in_use {
            set gate [[dict get $clock_gates $group] getName]
            set flop_names [join [lmap flop $flops {$flop getName}] {, }]
            if {![dict exists $listed $gate]} {
                lappend faults "$gate not in the change file, its flop $flop_names used"
            }
            set enable [[[dict get $clock_gates $group] findITerm GATE] getNet]
            set enable_name [expr {$enable eq "NULL" ? "no net" : [$enable getName]}]
            if {[tie_kind $enable] ne ""} {
                lappend faults "$gate GATE on tie-[tie_kind $enable] net $enable_name, its flop $flop_names used"
                continue
            }
            set matched 1
            foreach flop $flops {
                set reset [[$flop findITerm RESET_B] getNet]
                if {$enable eq "NULL" || $reset ne $enable} {
                    lappend faults "$gate GATE on $enable_name, [$flop getName] RESET_B on [expr {$reset eq {NULL} ? {no net} : [$reset getName]}]"
                    set matched 0
                }
            }
            incr enabled $matched
        }
        set used {}
        set free {}
        foreach group $groups {
            dict set free $group 0
        }
        foreach inst $spares {
            if {![regexp {^spare_(.+)_[0-9]+$} [$inst getName] - group]} {
                set group "?"
            }
            if {[dict exists $cell_faults [$inst getName]]} {
                dict incr used $group
            } else {
                dict incr free $group
            }
        }
        set used_count [tcl::mathop::+ 0 {*}[dict values $used]]
        set fewest ""
        dict for {group count} $free {
            if {$fewest eq "" || $count < [dict get $free $fewest]} {
                set fewest $group
            }
        }
        check "spare use" [expr {![llength $faults]}] \
            "$used_count used in [dict size $used] group[expr {[dict size $used] == 1 ? {} : {s}}][expr {[dict size $used] ? " ([join [lmap group [lsort [dict keys $used]] {list $group [dict get $used $group]}] {, }])" : {}}], [expr {[llength $spares] - $used_count}] free[expr {$fewest ne {} ? ", fewest [dict get $free $fewest] in $fewest" : {}}], [dict size $listed] cells in $change_file, $enabled of [dict size $in_use] clock gates of used groups enabled by the used flop's reset[expr {[llength $faults] ? "; [join [lrange $faults 0 4] {, }]" : {}}]"
    }

    # Spare keep-outs: placement blockages, macro halos and the level's spare keep-outs
    set obstacles {}
    foreach blockage [$db_block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst $macros {
        set box [$inst getBBox]
        lappend obstacles [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach keepout $spare_keepouts {
        lappend obstacles [concat keep-out [lmap edge $keepout {expr {round($edge * $dbu)}}]]
    }
    set intruders {}
    foreach inst $spares {
        set box [$inst getBBox]
        foreach obstacle $obstacles {
            lassign $obstacle what left bottom right top
            if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                lappend intruders [format "%s in %s (%.2f %.2f) to (%.2f %.2f)" [$inst getName] $what \
                    {*}[lmap edge [list $left $bottom $right $top] {expr {double($edge) / $dbu}}]]
            }
        }
    }
    check "spare keep-outs" [expr {![llength $intruders]}] \
        "[llength $intruders] overlaps with blockages ([llength [$db_block getBlockages]]), macro halos of $macro_halo um ([llength $macros]) and spare keep-outs ([llength $spare_keepouts])[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : {}}]"

    # Spare reach: every register to the nearest group's centre
    set bounds {}
    foreach inst $spares {
        if {![regexp {^spare_(.+)_[0-9]+$} [$inst getName] - group] || $group ni $groups} {
            continue
        }
        set box [$inst getBBox]
        if {[dict exists $bounds $group]} {
            lassign [dict get $bounds $group] left bottom right top
            dict set bounds $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
        } else {
            dict set bounds $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres [lmap {group box} $bounds {
        lassign $box left bottom right top
        list $group [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]
    }]
    set registers 0
    set farthest -1.0
    set far_register ""
    set far_group ""
    set group_nearest {}
    foreach inst $cells {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        incr registers
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest Inf
        set nearest_group ""
        foreach centre $centres {
            lassign $centre group centre_x centre_y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
            if {![dict exists $group_nearest $group] || $distance < [dict get $group_nearest $group]} {
                dict set group_nearest $group $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_register [$inst getName]
            set far_group $nearest_group
        }
    }
    set reach [expr {$farthest / $dbu}]

    # Each group to its nearest register, largest first
    set lonely [lsort -real -decreasing -stride 2 -index 1 $group_nearest]
    set lonely_text [join [lmap {group distance} [lrange $lonely 0 9] {format "%s %.1f" $group [expr {$distance / $dbu}]}] {, }]
    check "spare reach" [expr {$registers > 0 && [llength $centres] > 0 && $reach <= $spare_reach_limit}] \
        [format "%s is %.1f um from the centre of group %s, its nearest, the farthest of %d registers (%d %s), limit %.1f um; a group's nearest register at most %s um off (%s)" \
            [expr {$far_register ne {} ? $far_register : {no register}}] $reach \
            [expr {$far_group ne {} ? $far_group : {(none)}}] $registers [llength $centres] \
            [expr {[llength $centres] == 1 ? {group} : {groups}}] $spare_reach_limit \
            [expr {[llength $lonely] ? [format %.1f [expr {[lindex $lonely 1] / $dbu}]] : {(none)}}] \
            [expr {[llength $lonely] ? $lonely_text : {no register}}]]
} message]} {
    puts "FAIL check_floorplan could not run: $message"
    exit 1
}
set summary "check_floorplan $block: [expr {$failures ? "$failures failed" : "all passed"}]"
puts $summary
if {[info exists ::env(FLOW_REPORT)]} {
    file mkdir [file dirname $::env(FLOW_REPORT)]
    set out [open $::env(FLOW_REPORT) w]
    puts $out [join [concat $report [list $summary]] "\n"]
    close $out
}
exit [expr {$failures ? 1 : 0}]
