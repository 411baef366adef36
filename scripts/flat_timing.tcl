# Flat setup and hold of the top with its lanes on the sign-off runs' wires, one session a corner and mode

# Worst path of a class as {slack startpoint endpoint}, or nothing when no constrained path matches
proc worst_path {delay filters} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay {*}$filters -group_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set failures 0
set summary {}
set mode ""
set corner ""
if {[catch {
    set mode $::env(SIGNOFF_MODE)
    set corner $::env(FLAT_CORNER)
    file mkdir [file dirname $::env(FLAT_REPORT)]
    source scripts/flat_design.tcl
    if {!$loaded} {
        return
    }
    set report [open [file rootname $::env(FLAT_REPORT)].rpt w]

    puts $report "== check_setup"
    set text [report_text {
        check_setup -verbose
    }]
    puts $report $text

    # Whole design
    foreach {kind delay} {setup max hold min} {
        set text [report_text {
            report_worst_slack -$delay -digits 3
            report_tns -$delay -digits 3
        }]
        if {![regexp {worst slack \w+ (-?[0-9.]+)} $text -> worst] || ![regexp {tns \w+ (-?[0-9.]+)} $text -> total]} {
            error "no $kind slack in the report"
        }
        check "$kind $mode $corner" [expr {$worst >= 0}] "worst slack $worst ns, total negative slack $total ns"
        set text [report_text {
            report_checks -path_delay $delay -group_path_count 10 -format end -digits 3
        }]
        puts $report "== $kind, worst endpoints\n$text"
    }

    # Path classes
    # Each class is one or more sets of path filters. Clock, reset, test controls and scan are not registered at
    # the lane boundary, so only the lanes' data pins mark the runs along the spine.
    set classes {}
    foreach lane $lanes {
        set name [get_full_name $lane]
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $lane] {
            set port [get_property $pin lib_pin_name]
            if {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)} $port]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
        if {![llength $inputs] || ![llength $outputs]} {
            error "$name has no data pins"
        }
        lappend classes "$name inputs" [list [list -through $inputs]]
        lappend classes "$name outputs" [list [list -through $outputs]]
    }

    # Registers and SRAMs of the top and of the lanes
    set lane_names [lmap lane $lanes {get_full_name $lane}]
    set memories {}
    set lane_sequentials {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
        if {[lindex [split [get_full_name $cell] /] 0] in $lane_names} {
            lappend lane_sequentials $cell
        } else {
            lappend memories $cell
        }
    }
    set top_registers {}
    foreach cell [all_registers -cells] {
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            continue
        }
        if {[lindex [split [get_full_name $cell] /] 0] in $lane_names} {
            lappend lane_sequentials $cell
        } else {
            lappend top_registers $cell
        }
    }
    if {![llength $memories] || ![llength $top_registers]} {
        error "[llength $memories] FIFO SRAMs and [llength $top_registers] registers found in the top"
    }
    lappend classes spine [list [list -from $top_registers -to $top_registers]]
    lappend classes "fifo read" [list [list -from $memories]]
    lappend classes "fifo inputs" [list [list -to $memories]]
    lappend classes "inside lanes" [list [list -from $lane_sequentials -to $lane_sequentials]]
    lappend classes ports [list [list -from [all_inputs]] [list -to [all_outputs]]]

    foreach {class alternatives} $classes {
        set figures {}
        set passed 1
        foreach {kind delay} {setup max hold min} {
            set worst {}
            foreach filters $alternatives {
                set path [worst_path $delay $filters]
                if {[llength $path] && (![llength $worst] || [lindex $path 0] < [lindex $worst 0])} {
                    set worst $path
                }
            }
            if {![llength $worst]} {
                set passed 0
                lappend figures "$kind none"
                continue
            }
            lassign $worst slack from to
            if {$slack < 0} {
                set passed 0
            }
            lappend figures [format "%s %.3f ns from %s to %s" $kind $slack $from $to]
            set text [report_text {
                foreach filters $alternatives {
                    report_checks -path_delay $delay {*}$filters -fields {slew cap fanout} -digits 3
                }
            }]
            puts $report "== $class, $kind\n$text"
        }
        check "$class $mode $corner" $passed [join $figures ", "]
    }
    close $report
} message] == 1} {
    puts "FAIL flat timing could not run: $message"
    exit 1
}

set verdict "flat_timing $mode $corner: [expr {$failures ? "$failures failed" : "all passed"}]"
puts $verdict
set out [open $::env(FLAT_REPORT) w]
puts $out [join [concat $summary [list $verdict]] "\n"]
close $out
exit [expr {$failures ? 1 : 0}]
