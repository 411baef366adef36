# Loads the top with its four lanes flat from both levels' sign-off runs, at one corner, for the flat scripts
package require json

proc check {name passed text} {
    set line "[expr {$passed ? {PASS} : {FAIL}}] $name: $text"
    puts $line
    lappend ::summary $line
    if {!$passed} {
        incr ::failures
    }
}

# A report as text; unlike with_output_to_variable, an error in the report stops the check
proc report_text {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# A sign-off run's netlist and SPEF for the corner, with checks that the run passed on the current layout of the
# design. Returns the two files, or nothing when one is missing.
proc signoff_outputs {folder design corner_name} {
    set name [file tail $folder]
    set report_file $folder/report.json
    if {![file readable $report_file]} {
        check "$name report" 0 "$report_file is missing"
    } else {
        set file [open $report_file]
        set report [json::json2dict [read $file]]
        close $file
        foreach key {verdict top inputs} {
            if {![dict exists $report $key]} {
                error "$report_file has no $key"
            }
        }
        set verdict [dict get $report verdict]
        set top [dict get $report top]
        check "$name verdict" [expr {$verdict eq "PASS" && $top eq $design}] "the run of $top in $folder says $verdict"

        # Every DEF and netlist that the run recorded must be unchanged
        set layouts 0
        set changed {}
        dict for {path recorded} [dict get $report inputs] {
            if {![regexp {\.(def|v)$} $path]} {
                continue
            }
            incr layouts
            if {![regexp {^[0-9a-f]{64}$} $recorded]} {
                lappend changed "$path has no hash in the record"
            } elseif {![file readable $path]} {
                lappend changed "$path is missing"
            } elseif {[lindex [exec sha256sum $path] 0] ne $recorded} {
                lappend changed "$path has changed since the run"
            }
        }
        if {![llength [lsearch -all -glob [dict keys [dict get $report inputs]] *.def]]} {
            lappend changed "the run recorded no DEF"
        }
        check "$name layout" [expr {![llength $changed]}] \
            [expr {[llength $changed] ? [join $changed ", "] : "$layouts DEF and netlist files as the run recorded them"}]
    }

    set netlist $folder/layout/final.v
    set parasitics $folder/parasitics/$corner_name.spef
    set complete 1
    if {![file readable $netlist]} {
        check "$name netlist" 0 "$netlist is missing"
        set complete 0
    }
    if {![file readable $parasitics]} {
        check "$name parasitics $corner_name" 0 "$parasitics is missing"
        set complete 0
    }
    return [expr {$complete ? [list $netlist $parasitics] : {}}]
}

source flow/common/kit.tcl
if {$corner ni {slow fast}} {
    error "unknown corner $corner, expected slow or fast"
}
# The sign-off command names its SPEF files after the kit's corners
if {![regexp {_(slow|fast)_(\w+)\.lib$} $cell_lib($corner) -> corner_name suffix]} {
    error "no corner name in $cell_lib($corner)"
}
append corner_name _$suffix

# Sign-off runs
lassign [signoff_outputs $::env(FLAT_TOP_RUN) pce_top $corner_name] top_netlist top_spef
lassign [signoff_outputs $::env(FLAT_LANE_RUN) pce_lane $corner_name] lane_netlist lane_spef
set loaded [expr {$top_netlist ne "" && $lane_netlist ne ""}]
if {!$loaded} {
    return
}

# Libraries
# The lanes are read as their netlists, so their timing views stay out of this session
set netlist_text [read [open $top_netlist]][read [open $lane_netlist]]
set macro_masters [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $netlist_text]]
unset netlist_text
read_liberty $cell_lib($corner)
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# Netlists
read_verilog $lane_netlist
read_verilog $top_netlist
link_design pce_top
set lanes [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [get_cells -quiet -filter "ref_name == pce_lane" *]]
if {[llength $lanes] != 4} {
    error "expected four lane instances, found [llength $lanes]"
}
foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
        error "[get_full_name $lane] is a leaf cell, not the lane's netlist"
    }
}

# Wires
# The top's nets from the top's run, then each lane's nets under its instance from the lane's run
read_spef $top_spef
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
}

# Constraints of the top, with the clock propagated through both levels' trees
set ::clock_tree_built 1
read_sdc constraints/pce_top.sdc

# Every driven net must carry its extracted wire, counted for the top and for each lane
# An output or input port left open, such as an SRAM's unused read port, drives nothing and needs no wire
set annotation [report_text {
    report_parasitic_annotation -report_unannotated
}]
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    error "parasitic annotation report not understood"
}
set levels [concat pce_top [lmap lane $lanes {get_full_name $lane}]]
foreach level $levels {
    set unannotated($level) {}
    set partial($level) 0
    set open_outputs($level) 0
}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly ne "" ? "partial" : "unannotated"}]
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set level pce_top
    regexp {^([^/]+)/} $name -> level
    if {$level ni $levels} {
        set level pce_top
    }
    if {$section eq "partial"} {
        incr partial($level)
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net eq "NULL" ? 0
            : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
    } else {
        error "driver $name of the annotation report not found"
    }
    set open [expr {$loads == 0}]
    if {$open} {
        incr open_outputs($level)
    } else {
        lappend unannotated($level) $name
    }
}
foreach level $levels {
    set spef [expr {$level eq "pce_top" ? $top_spef : $lane_spef}]
    set text [format "%d drivers without wires, %d partly annotated, %d open outputs, from %s" \
        [llength $unannotated($level)] $partial($level) $open_outputs($level) $spef]
    if {[llength $unannotated($level)]} {
        append text ", such as [join [lrange $unannotated($level) 0 2] {, }]"
    }
    check "parasitics $level" [expr {![llength $unannotated($level)] && $partial($level) == 0}] $text
}
