# Spare groups for metal-only changes (plan, section Release 1.4 spare cells placed by the data flow), sourced
# by the placement stage between its trial and final global placements. Placed cells are no obstacle here,
# since the final placement places every cell again around the fixed groups, and settle then moves each group
# to rows that no placed cell overlaps. Gates, tie cells and tie nets are dont_touch; the flops and the clock
# gate are not, since the tree builder stops on a fixed sink.

source flow/common/spare_cells.tcl
source flow/$block/spares.tcl

namespace eval spares {
    variable obstacles {}
    variable registers {}
    variable groups {}
    variable reset_pins {}
}

proc spares::um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spares::overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Boxes that no spare may overlap, in database units
proc spares::collect_obstacles {} {
    variable obstacles
    set db_block [ord::get_db_block]
    set obstacles {}
    foreach blockage [$db_block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set halo [um $::macro_halo]
    set row_height [[lindex [$db_block getRows] 0] getBBox]
    set row_height [$row_height dy]
    foreach inst [$db_block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set x0 [expr {[$box xMin] - $halo}]
            set y0 [expr {[$box yMin] - $halo}]
            set x1 [expr {[$box xMax] + $halo}]
            set y1 [expr {[$box yMax] + $halo}]
            lappend obstacles [list $x0 $y0 $x1 $y1]
            if {[string match RM_* [[$inst getMaster] getName]]} {
                lappend obstacles [pin_edge_strip $inst [list $x0 $y0 $x1 $y1] \
                    [expr {$::spare_pin_edge_rows * $row_height}]]
            }
        } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach keepout $::spare_keepouts {
        lappend obstacles [lmap value $keepout {um $value}]
    }
}

# The strip outside a macro's halo along the edge that holds its signal pins, where the read and write
# registers stand
proc spares::pin_edge_strip {inst halo_box depth} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "spares: macro [$inst getName] has no signal pins"
    }
    set pin_x [expr {$sum_x / $count}]
    set pin_y [expr {$sum_y / $count}]
    set edges [list \
        bottom [expr {$pin_y - [$box yMin]}] top [expr {[$box yMax] - $pin_y}] \
        left [expr {$pin_x - [$box xMin]}] right [expr {[$box xMax] - $pin_x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    lassign $halo_box x0 y0 x1 y1
    switch -- $edge {
        bottom { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
        top { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
        left { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
        right { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    }
}

# Squares around the cells of the worst setup paths of the trial placement
proc spares::path_keepouts {} {
    variable obstacles
    set margin [um $::spare_path_margin]
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $::spare_path_endpoints \
        -endpoint_path_count 1 -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL"} {
                dict set cells [get_full_name $inst] 1
            }
        }
    }
    set db_block [ord::get_db_block]
    set count 0
    foreach name [dict keys $cells] {
        set inst [$db_block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        incr count
    }
    puts "spares: $count cells of the $::spare_path_endpoints worst setup endpoints kept clear by $::spare_path_margin um"
}

# Anchors: the centres of spare_group_count clusters of the placed registers, by k-means from a farthest-point
# start. Groups are named by their anchors from west to east.
proc spares::anchors {} {
    variable registers {}
    set clock_net [port_net $::spare_clock_port]
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set point [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        lappend registers $point
        # Only registers on the free-running clock anchor groups: a gate among them joins a leaf that the tree
        # builds anyway, where one among gated registers needs a branch of the free-running tree of its own
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] eq $clock_net} {
            lappend points $point
        }
    }
    puts "spares: [llength $points] of [llength $registers] registers on the free-running clock"
    set count $::spare_group_count
    if {[llength $points] < $count} {
        error "spares: [llength $points] registers for $count groups"
    }

    # Farthest-point start from the register nearest the registers' mean
    set mean_x 0.0
    set mean_y 0.0
    foreach point $points {
        lassign $point x y
        set mean_x [expr {$mean_x + $x}]
        set mean_y [expr {$mean_y + $y}]
    }
    set mean_x [expr {$mean_x / [llength $points]}]
    set mean_y [expr {$mean_y / [llength $points]}]
    set best {}
    foreach point $points {
        lassign $point x y
        set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $point]
        }
    }
    set centres [list [lindex $best 1]]
    set nearest [lmap point $points {expr {1e30}}]
    while {[llength $centres] < $count} {
        lassign [lindex $centres end] cx cy
        set farthest -1
        set index 0
        foreach point $points {
            lassign $point x y
            set distance [expr {min([lindex $nearest $index], hypot($x - $cx, $y - $cy))}]
            lset nearest $index $distance
            if {$farthest < 0 || $distance > [lindex $nearest $farthest]} {
                set farthest $index
            }
            incr index
        }
        lappend centres [lindex $points $farthest]
    }

    # Lloyd iterations
    for {set iteration 0} {$iteration < 100} {incr iteration} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set closest 0
            set closest_distance 1e30
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                if {$distance < $closest_distance} {
                    set closest $index
                    set closest_distance $distance
                }
                incr index
            }
            lassign [lindex $sums $closest] sx sy n
            lset sums $closest [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved 0
        set index 0
        foreach sum $sums {
            lassign $sum sx sy n
            if {$n > 0} {
                set centre [list [expr {$sx / $n}] [expr {$sy / $n}]]
                if {$centre ne [lindex $centres $index]} {
                    set moved 1
                }
                lset centres $index $centre
            }
            incr index
        }
        if {!$moved} {
            break
        }
    }

    set groups {}
    set index 0
    foreach centre [lsort -real -index 0 $centres] {
        lappend groups [list [format "g%02d" $index] {*}$centre]
        incr index
    }
    return $groups
}

# Rows by their bottom edge: {y height orient {{x0 x1 site_width} ...}}
proc spares::rows {} {
    set by_y {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend by_y [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box dy]]
    }
    set rows {}
    foreach y [lsort -integer [dict keys $by_y]] {
        set segments [dict get $by_y $y]
        lassign [lindex $segments 0] - - - orient height
        lappend rows [list $y $height $orient $segments]
    }
    return $rows
}

# Packs the cells first fit into rows of the given width; returns {row x} for each cell, in database units
proc spares::pack {widths width} {
    set fill {}
    set places {}
    foreach cell_width $widths {
        set row 0
        while {$row < [llength $fill] && [lindex $fill $row] + $cell_width > $width} {
            incr row
        }
        if {$row == [llength $fill]} {
            lappend fill 0
        }
        lappend places [list $row [lindex $fill $row]]
        lset fill $row [expr {[lindex $fill $row] + $cell_width}]
    }
    return [list [llength $fill] $places]
}

# The block of rows nearest the anchor that is free; returns {row_index x0} or fails
proc spares::find_block {group anchor_x anchor_y width row_count rows obstacles reach {step_sites 10} {occupancy {}}} {
    set site [lindex [lindex $rows 0 3 0] 2]
    set reach [um $reach]
    set candidates {}
    for {set index 0} {$index + $row_count <= [llength $rows]} {incr index} {
        lassign [lindex $rows $index] y0
        lassign [lindex $rows [expr {$index + $row_count - 1}]] y_last height
        set y1 [expr {$y_last + $height}]
        set dy [expr {($y0 + $y1) / 2.0 - $anchor_y}]
        if {abs($dy) > $reach} {
            continue
        }
        for {set step [expr {-($reach / $site / $step_sites) * $step_sites}]} {$step * $site <= $reach} {incr step $step_sites} {
            set x0 [expr {$anchor_x - $width / 2 + $step * $site}]
            set dx [expr {$x0 + $width / 2.0 - $anchor_x}]
            lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $index $x0]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate - index x0
        lassign [lindex $rows $index] y0
        lassign [lindex $rows [expr {$index + $row_count - 1}]] y_last height
        set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y_last + $height}]]
        # Rows must stack without a break and each must hold the block's span on its site grid
        set fits 1
        set x_grid ""
        for {set row $index} {$row < $index + $row_count} {incr row} {
            lassign [lindex $rows $row] y height - segments
            if {$row > $index && $y != [lindex $rows [expr {$row - 1}] 0] + [lindex $rows [expr {$row - 1}] 1]} {
                set fits 0
                break
            }
            set held 0
            foreach segment $segments {
                lassign $segment sx0 sx1 site_width
                set snapped [expr {$sx0 + (($x0 - $sx0) / $site_width) * $site_width}]
                if {$snapped >= $sx0 && $snapped + $width <= $sx1} {
                    set held 1
                    set x_grid $snapped
                }
            }
            if {!$held} {
                set fits 0
                break
            }
        }
        if {!$fits} {
            continue
        }
        set box [lreplace $box 0 2 $x_grid $y0 [expr {$x_grid + $width}]]
        if {$occupancy ne {}} {
            set clear 1
            for {set row $index} {$row < $index + $row_count} {incr row} {
                if {![row_free $occupancy [lindex $rows $row 0] $x_grid [expr {$x_grid + $width}]]} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
        }
        set clear 1
        foreach obstacle $obstacles {
            if {[overlaps $box $obstacle]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return [list $index $x_grid $box]
        }
    }
    error "spares: no free block of $row_count rows within [ord::dbu_to_microns $reach] um of group $group's anchor"
}

proc spares::port_net {name} {
    set db_block [ord::get_db_block]
    set bterm [$db_block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    return [$bterm getNet]
}

# Placed cells by row: for each row's bottom edge, their left edges in order and the running maximum of their
# right edges, so that a span's overlap is found by bisection
proc spares::occupancy {rows} {
    set by_row {}
    foreach row $rows {
        dict set by_row [lindex $row 0] {}
    }
    set row_height [lindex $rows 0 1]
    set first_y [lindex $rows 0 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set row_y [expr {$first_y + (([$box yMin] - $first_y) / $row_height) * $row_height}]
        while {$row_y < [$box yMax]} {
            if {[dict exists $by_row $row_y]} {
                dict lappend by_row $row_y [list [$box xMin] [$box xMax]]
            }
            incr row_y $row_height
        }
    }
    set occupancy {}
    dict for {row_y spans} $by_row {
        set starts {}
        set reach_right {}
        set most -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            set most [expr {max($most, $x1)}]
            lappend starts $x0
            lappend reach_right $most
        }
        dict set occupancy $row_y [list $starts $reach_right]
    }
    return $occupancy
}

proc spares::row_free {occupancy row_y x0 x1} {
    if {![dict exists $occupancy $row_y]} {
        return 1
    }
    lassign [dict get $occupancy $row_y] starts reach_right
    set last [lsearch -sorted -integer -bisect $starts [expr {$x1 - 1}]]
    expr {$last < 0 || [lindex $reach_right $last] <= $x0}
}

# Moves a group's cells into the free block nearest (x, y), in database units; returns the block
proc spares::place_group {group x y rows obstacles reach {step_sites 10} {occupancy {}}} {
    variable groups
    set group_data [dict get $groups $group]
    lassign [find_block $group $x $y [dict get $group_data width] [dict get $group_data rows] $rows $obstacles $reach \
        $step_sites $occupancy] \
        first_row x0 box
    foreach inst [dict get $group_data insts] place [dict get $group_data places] {
        lassign $place row offset
        lassign [lindex $rows [expr {$first_row + $row}]] row_y - orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation [expr {$x0 + $offset}] $row_y
        $inst setPlacementStatus FIRM
    }
    dict set groups $group box $box
    return $box
}

# What an input pin of a spare cell connects to. The group's first flop holds the clock gate's enable: its
# reset is the level's reset, its data input is tied low, and its output drives the gate's enable, so the gate
# stays shut from reset on while the timer still sees a clock at every flop behind it.
proc spares::pin_role {master pin first} {
    if {$master eq $::spare_flop} {
        set roles {D low RESET_B high SCE scan_enable CLK gated_clock SCD scan_in}
        if {$first} {
            dict set roles RESET_B reset
        }
        return [dict get $roles $pin]
    }
    if {$master eq $::spare_clock_gate} {
        return [dict get {GATE enable SCE scan_enable CLK clock} $pin]
    }
    return low
}

# The level's reset as the function registers see it: the net that most of their reset pins trace back to
# through buffers, and each register on it with the buffered net at its pin
proc spares::find_reset {} {
    variable reset_pins {}
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set root $net
        for {set depth 0} {$depth < 50} {incr depth} {
            set driver [lindex [lmap term [$root getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set root [[[$driver getInst] findITerm A] getNet]
        }
        set box [$inst getBBox]
        dict lappend roots [$root getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] $net]
    }
    set most ""
    dict for {root pins} $roots {
        if {$most eq "" || [llength $pins] > [llength [dict get $roots $most]]} {
            set most $root
        }
    }
    if {$most eq ""} {
        error "spares: no register has a reset"
    }
    set reset_pins [dict get $roots $most]
    puts "spares: reset $most at [llength $reset_pins] registers"
}

# The reset net at the register nearest (x, y), in database units
proc spares::nearest_reset {x y} {
    variable reset_pins
    set best ""
    foreach pin $reset_pins {
        lassign $pin px py net
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}

# Makes one group at the free place nearest (x, y) in um; returns its cells
proc spares::make_group {group x y rows} {
    variable obstacles
    set db [ord::get_db]
    set db_block [ord::get_db_block]
    set clock_net [port_net $::spare_clock_port]
    set scan_enable [port_net scan_en]

    # Cells and their tie loads
    set masters {}
    foreach {name count} $::spare_cells {
        for {set i 0} {$i < $count} {incr i} {
            lappend masters $name
        }
    }
    set low_pins 0
    set high_pins 0
    set first_flop [lsearch -exact $masters $::spare_flop]
    set index 0
    foreach name $masters {
        set first [expr {$index == $first_flop}]
        incr index
        foreach mterm [[$db findMaster $name] getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch -- [pin_role $name [$mterm getName] $first] {
                low { incr low_pins }
                high { incr high_pins }
            }
        }
    }
    set low_count [expr {($low_pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    set high_count [expr {($high_pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    lappend masters {*}[lrepeat $low_count $::spare_tie_low] {*}[lrepeat $high_count $::spare_tie_high]

    set insts {}
    set index 0
    foreach name $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        set inst [odb::dbInst_create $db_block $master [format "spare_%s_%02d" $group $index]]
        if {$inst eq "NULL"} {
            error "spares: could not make spare_${group}_$index"
        }
        lappend insts $inst
        incr index
    }

    # The group's gated clock, from its clock gate to its flops, and the gate's enable from the first flop
    set gated_clock [odb::dbNet_create $db_block "spare_${group}_clock"]
    $gated_clock setSigType CLOCK
    set enable [odb::dbNet_create $db_block "spare_${group}_enable"]
    foreach inst $insts {
        if {[[$inst getMaster] getName] eq $::spare_clock_gate} {
            [$inst findITerm GCLK] connect $gated_clock
        }
    }
    [[lindex $insts $first_flop] findITerm Q] connect $enable
    set reset [nearest_reset [um $x] [um $y]]

    # Ties: each tie net takes at most spare_tie_fanout inputs
    set low_nets {}
    set high_nets {}
    foreach inst $insts {
        set name [[$inst getMaster] getName]
        if {$name eq $::spare_tie_low} {
            set net [odb::dbNet_create $db_block "spare_${group}_lo[llength $low_nets]"]
            [$inst findITerm L_LO] connect $net
            lappend low_nets $net
        } elseif {$name eq $::spare_tie_high} {
            set net [odb::dbNet_create $db_block "spare_${group}_hi[llength $high_nets]"]
            [$inst findITerm L_HI] connect $net
            lappend high_nets $net
        }
    }
    set low_used 0
    set high_used 0
    set index 0
    foreach inst $insts {
        set name [[$inst getMaster] getName]
        set first [expr {$index == $first_flop}]
        incr index
        if {$name in [list $::spare_tie_low $::spare_tie_high]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch -- [pin_role $name [$mterm getName] $first] {
                low {
                    $iterm connect [lindex $low_nets [expr {$low_used / $::spare_tie_fanout}]]
                    incr low_used
                }
                high {
                    $iterm connect [lindex $high_nets [expr {$high_used / $::spare_tie_fanout}]]
                    incr high_used
                }
                scan_enable { $iterm connect $scan_enable }
                clock { $iterm connect $clock_net }
                gated_clock { $iterm connect $gated_clock }
                reset { $iterm connect $reset }
                enable { $iterm connect $enable }
                scan_in {}
                default { error "spares: $name pin [$mterm getName] has no connection" }
            }
        }
        if {$name ni [list $::spare_flop $::spare_clock_gate]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [concat $low_nets $high_nets] {
        $net setDoNotTouch 1
    }
    foreach inst $insts {
        if {[[$inst getMaster] getName] in [list $::spare_tie_low $::spare_tie_high]} {
            $inst setDoNotTouch 1
        }
    }

    # Place: a block of rows nearest the anchor, cells first fit, each in its row's orientation
    set width [expr {$::spare_block_sites * [lindex [lindex $rows 0 3 0] 2]}]
    set widths [lmap inst $insts {[$inst getMaster] getWidth}]
    lassign [pack $widths $width] row_count places
    dict set ::spares::groups $group [dict create insts $insts places $places rows $row_count width $width \
        anchor [list $x $y]]
    set box [place_group $group [um $x] [um $y] $rows $obstacles $::spare_search]
    lappend obstacles $box
    return $insts
}

# k-means leaves outlying registers far from every centre, and a group moves off its anchor out of keep-outs and
# halos. The anchor whose group would stand nearest the farthest register moves towards it until every register
# is within the level's share of the reach limit of the place that its nearest group would take.
proc spares::cover {anchors rows} {
    variable registers
    variable obstacles
    set site [lindex [lindex $rows 0 3 0] 2]
    set width [expr {$::spare_block_sites * $site}]
    set widths {}
    foreach {name count} $::spare_cells {
        lappend widths {*}[lrepeat $count [[[ord::get_db] findMaster $name] getWidth]]
    }
    lappend widths {*}[lrepeat 6 [[[ord::get_db] findMaster $::spare_tie_low] getWidth]]
    set row_count [lindex [pack $widths $width] 0]
    set places {}
    foreach anchor $anchors {
        lassign $anchor name x y
        lassign [find_block $name [um $x] [um $y] $width $row_count $rows $obstacles $::spare_search] - - box
        lassign $box x0 y0 x1 y1
        lappend places [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
    }
    set target [expr {$::spare_cover_share * $::spare_reach_limit}]
    for {set round 0} {$round < 50} {incr round} {
        set worst {}
        foreach point $registers {
            lassign $point x y
            set nearest {}
            set index 0
            foreach place $places {
                lassign $place px py
                set distance [expr {hypot($x - $px, $y - $py)}]
                if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $index]
                }
                incr index
            }
            if {$worst eq {} || [lindex $nearest 0] > [lindex $worst 0]} {
                set worst [list {*}$nearest $x $y]
            }
        }
        lassign $worst distance index x y
        if {$distance <= $target} {
            break
        }
        lassign [lindex $anchors $index] name ax ay
        set scale [expr {0.5 * $target / hypot($x - $ax, $y - $ay)}]
        set ax [expr {$x + ($ax - $x) * $scale}]
        set ay [expr {$y + ($ay - $y) * $scale}]
        lset anchors $index [list $name $ax $ay]
        lassign [find_block $name [um $ax] [um $ay] $width $row_count $rows $obstacles $::spare_search] - - box
        lassign $box x0 y0 x1 y1
        set place [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
        if {$place eq [lindex $places $index]} {
            break
        }
        lset places $index $place
        puts [format "spares: group %s's anchor moves to (%.2f %.2f), towards a register %.1f um from every group" \
            $name $ax $ay $distance]
    }
    puts [format "spares: every register within %.1f um of a group's place after %d moves" $distance $round]
    return $anchors
}

proc spares::make_all {} {
    set anchors [spares::anchors]
    spares::find_reset
    spares::collect_obstacles
    spares::path_keepouts
    set rows [spares::rows]
    set anchors [spares::cover $anchors $rows]
    set count 0
    foreach group $anchors {
        lassign $group name x y
        incr count [llength [spares::make_group $name $x $y $rows]]
        puts [format "spares: group %s reserved at (%.2f %.2f) to (%.2f %.2f), anchor (%.2f %.2f)" $name \
            {*}[lmap value [dict get $spares::groups $name box] {ord::dbu_to_microns $value}] $x $y]
    }
    # Supply pins by the grid stage's rules, which the database keeps
    global_connect
    puts "spares: [llength $anchors] groups, $count cells"
}

# Blockages a little wider than the groups, held through the final global placement only, so that the placer
# leaves room round each group
proc spares::hold_margins {margin} {
    variable groups
    variable margins {}
    set margin [um $margin]
    dict for {group group_data} $groups {
        lassign [dict get $group_data box] x0 y0 x1 y1
        lappend margins [odb::dbBlockage_create [ord::get_db_block] [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
}

proc spares::release_margins {} {
    variable margins
    foreach blockage $margins {
        odb::dbBlockage_destroy $blockage
    }
    set margins {}
}

# After the final global placement each group moves, within its margin, to rows that no placed cell overlaps,
# so that legalization pushes nothing aside. The groups' places and anchors go to the record.
proc spares::settle {margin} {
    variable groups
    variable obstacles
    set db_block [ord::get_db_block]
    set rows [rows]
    set occupancy [occupancy $rows]
    set boxes [dict map {group group_data} $groups {dict get $group_data box}]
    dict for {group box} $boxes {
        lassign $box x0 y0 x1 y1
        set others [lmap obstacle $obstacles {expr {$obstacle eq $box ? [continue] : $obstacle}}]
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        # Nearby first, site by site, then farther out in coarser steps. Where the placer has filled every row
        # within the settle reach, as beside the top's slot, the group looks as far as a group may stand from
        # its anchor, and the floorplan check's reach item judges the result.
        if {[catch {place_group $group $x $y $rows $others [expr {2 * $margin}] 1 $occupancy} moved]} {
            if {[catch {place_group $group $x $y $rows $others $::spare_settle_reach 4 $occupancy} moved]} {
                puts "spares: group $group finds no free rows within $::spare_settle_reach um, so looks within $::spare_search um"
                set moved [place_group $group $x $y $rows $others $::spare_search 10 $occupancy]
            }
        }
        lset obstacles [lsearch -exact $obstacles $box] $moved
        dict set boxes $group $moved
    }

    set placed {}
    foreach inst [$db_block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Placed cells over a group, which legalization would push aside
    set displaced 0
    foreach cell $placed {
        dict for {group box} $boxes {
            if {[overlaps $cell $box]} {
                incr displaced
                break
            }
        }
    }

    set record [open $::report_dir/spares.txt w]
    puts $record "# Spare cells as made by the placement stage: group, instance, master, x and y in um, orientation"
    puts $record "# Each group's anchor, the centre of a register cluster in the trial placement, in um"
    dict for {group group_data} $groups {
        puts $record [format "anchor %s %.3f %.3f" $group {*}[dict get $group_data anchor]]
    }
    puts $record "# Placed cells over the groups after the final global placement"
    puts $record "displaced $displaced"
    dict for {group group_data} $groups {
        foreach inst [dict get $group_data insts] {
            lassign [$inst getLocation] x y
            puts $record [format "%s %s %s %.3f %.3f %s" $group [$inst getName] [[$inst getMaster] getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
        }
        lassign [dict get $group_data anchor] anchor_x anchor_y
        lassign [dict get $boxes $group] x0 y0 x1 y1
        puts [format "spares: group %s at (%.2f %.2f) to (%.2f %.2f), anchor (%.2f %.2f)" $group \
            {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}] $anchor_x $anchor_y]
    }
    close $record
    puts "spares: $displaced placed cells over the groups"
}

spares::make_all
