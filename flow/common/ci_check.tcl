# Checks after global placement: constraints, macros and supplies
source flow/common/open.tcl
set db_block [ord::get_db_block]
set mode $::env(SIGNOFF_MODE)
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# Constraints: a name that matches nothing already stopped read_sdc
estimate_parasitics -placement
set setup_file $report_dir/check_setup_$mode.txt
check_setup -verbose > $setup_file
set findings [string trim [read [open $setup_file]]]
if {$findings ne ""} {
    fail "check_setup in $mode:\n$findings"
}

# Macros: placed, inside the core, on the manufacturing grid, apart
set core [$db_block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$db_block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        set apart [expr {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]
            || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]}]
        if {$other ne $inst && !$apart && [$other getName] > $name} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
# Cells are not on their rows before legalization, so the nets are checked as at the floorplan
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.txt} message]} {
        fail "grid $net: $message"
    }
}

# Each macro supply pin has a via of the grid on one of its shapes
foreach inst $macros {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set vias {}
        foreach wire [[$iterm getNet] getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                lappend vias [list [[$via getBottomLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        set reached 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [$geometry getBox]
                $transform apply $rect
                set layer [[$geometry getTechLayer] getName]
                foreach via $vias {
                    lassign $via via_layer x0 y0 x1 y1
                    if {$via_layer eq $layer && $x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                        set reached 1
                        break
                    }
                }
                if {$reached} break
            }
            if {$reached} break
        }
        if {!$reached} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
        }
    }
}

if {$failures} {
    error "ci check: $failures failures in $mode"
}
puts "ci check: $mode passed"
