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
