# Flat setup and hold of the top with its four lanes, one corner and mode a session; run in sta
proc check {name passed text} {
    set line "[expr {$passed ? {PASS} : {FAIL}}] $name: $text"
    puts $line
    lappend ::summary $line
    if {!$passed} {
        incr ::failures
    }
}

# Worst slack of the paths through some pins, or "none"
proc worst_slack {delay pins} {
    set text [report_text {
        report_checks -path_delay $delay -through $pins -format end -digits 3
    }]
    if {![regexp -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text -> slack]} {
        return none
    }
    return $slack
}

set failures 0
set summary {}
if {[catch {
    set mode $::env(SIGNOFF_MODE)
    file mkdir [file dirname $::env(FLAT_REPORT)]
    source scripts/flat_design.tcl
    set report [open [file rootname $::env(FLAT_REPORT)].rpt w]
    check parasitics [expr {$unannotated == 0 && $partial == 0}] \
        "$unannotated unannotated and $partial partly annotated drivers, $open_outputs open outputs, $mode at $corner"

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
            report_checks -path_delay $delay -fields {slew cap fanout} -digits 3
        }]
        puts $report "== $kind, worst paths\n$text"
    }

    # Lane boundaries
    # The runs along the spine start or end at the lane pins, so each lane's data inputs and outputs are reported
    # apart. Clock, reset, test controls and scan are not registered at the boundary.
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
        foreach {kind delay} {setup max hold min} {
            set into [worst_slack $delay $inputs]
            set out_of [worst_slack $delay $outputs]
            check "$name $kind $mode $corner" [expr {$into ne "none" && $out_of ne "none" && $into >= 0 && $out_of >= 0}] \
                "worst slack into the lane $into ns, out of the lane $out_of ns"
            set text [report_text {
                puts "== $name inputs, $kind"
                report_checks -path_delay $delay -through $inputs -fields {slew cap fanout} -digits 3
                puts "== $name outputs, $kind"
                report_checks -path_delay $delay -through $outputs -fields {slew cap fanout} -digits 3
            }]
            puts $report $text
        }
    }
    close $report
} message]} {
    puts "FAIL flat timing could not run: $message"
    exit 1
}

set verdict "flat_timing $mode $corner: [expr {$failures ? "$failures failed" : "all passed"}]"
puts $verdict
set out [open $::env(FLAT_REPORT) w]
puts $out [join [concat $summary [list $verdict]] "\n"]
close $out
exit [expr {$failures ? 1 : 0}]
