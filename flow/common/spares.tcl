# Spare cells: groups of gates and scan flops for later metal-only changes, made after global placement and
# ahead of the scan stitch (plan, section Spare cells). Sourced by the stitch stage with the design open.
#
# A group holds the cells of spare_cells, named spare_<group>_<index>, in a compact block of rows at the free
# place nearest its anchor, clear of blockages (macro halos, the top's cell-free gaps), fixed cells, other groups
# and the level's spare keep-outs. Gate inputs and flop data go to tie-low cells, flop resets to a tie-high cell,
# and no tie cell drives more than spare_tie_fanout inputs. Gate outputs stay open. The flops take scan_en on
# SCE and the clock port's net on CLK, so that the stitch takes them into the chains and the tree reaches them.
# Gates, tie cells and tie nets are dont_touch; the flops are not, since the tree builder stops on a fixed sink.
# Every cell is placed FIRM (FIXED in DEF), so that later steps leave it where it is. The cells are listed with
# their places in reports/spares.txt, which the floorplan check compares with every later layout of the level.

source flow/common/spare_cells.tcl
source flow/$block/spares.tcl

namespace eval spares {
    variable obstacles {}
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
    foreach inst [$db_block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach keepout $::spare_keepouts {
        lappend obstacles [lmap value $keepout {um $value}]
    }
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
proc spares::find_block {group anchor_x anchor_y width row_count rows} {
    variable obstacles
    set site [lindex [lindex $rows 0 3 0] 2]
    set reach [um $::spare_search]
    set candidates {}
    for {set index 0} {$index + $row_count <= [llength $rows]} {incr index} {
        lassign [lindex $rows $index] y0
        lassign [lindex $rows [expr {$index + $row_count - 1}]] y_last height
        set y1 [expr {$y_last + $height}]
        set dy [expr {($y0 + $y1) / 2.0 - $anchor_y}]
        if {abs($dy) > $reach} {
            continue
        }
        for {set step [expr {-$reach / $site}]} {$step * $site <= $reach} {incr step 10} {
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
    error "spares: no free block of $row_count rows within $::spare_search um of group $group's anchor"
}

proc spares::port_net {name} {
    set db_block [ord::get_db_block]
    set bterm [$db_block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    return [$bterm getNet]
}

# Makes one group at the free place nearest (x, y) in um; returns its cells
proc spares::make_group {group x y rows record} {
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
    foreach name $masters {
        foreach mterm [[$db findMaster $name] getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch -- [expr {$name eq $::spare_flop ? [$mterm getName] : "gate"}] {
                gate - D { incr low_pins }
                RESET_B { incr high_pins }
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
    foreach inst $insts {
        set name [[$inst getMaster] getName]
        if {$name in [list $::spare_tie_low $::spare_tie_high]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [expr {$name eq $::spare_flop ? [$mterm getName] : "gate"}]
            switch -- $pin {
                gate - D {
                    $iterm connect [lindex $low_nets [expr {$low_used / $::spare_tie_fanout}]]
                    incr low_used
                }
                RESET_B {
                    $iterm connect [lindex $high_nets [expr {$high_used / $::spare_tie_fanout}]]
                    incr high_used
                }
                SCE { $iterm connect $scan_enable }
                CLK { $iterm connect $clock_net }
                SCD {}
                default { error "spares: $name pin $pin has no connection" }
            }
        }
        if {$name ne $::spare_flop} {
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
    lassign [find_block $group [um $x] [um $y] $width $row_count $rows] first_row x0 box
    foreach inst $insts place $places {
        lassign $place row offset
        lassign [lindex $rows [expr {$first_row + $row}]] row_y - orient
        $inst setOrient $orient
        $inst setLocation [expr {$x0 + $offset}] $row_y
        $inst setPlacementStatus FIRM
        set location [$inst getLocation]
        puts $record [format "%s %s %s %.3f %.3f %s" $group [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] $orient]
    }
    lappend obstacles $box
    puts [format "spares: group %s, %d cells at (%.2f %.2f) to (%.2f %.2f), anchor (%.2f %.2f)" $group [llength $insts] \
        {*}[lmap value $box {ord::dbu_to_microns $value}] $x $y]
    return $insts
}

proc spares::make_all {} {
    spares::collect_obstacles
    set rows [spares::rows]
    set record [open $::report_dir/spares.txt w]
    puts $record "# Spare cells as made by the stitch stage: group, instance, master, x and y in um, orientation"
    set count 0
    foreach group $::spare_groups {
        lassign $group name x y
        incr count [llength [spares::make_group $name $x $y $rows $record]]
    }
    close $record
    # Supply pins by the grid stage's rules, which the database keeps
    global_connect
    puts "spares: [llength $::spare_groups] groups, $count cells"
}

spares::make_all
