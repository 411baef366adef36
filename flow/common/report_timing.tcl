# Timing at both corners in one mode, on the placed design
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
set mode $::env(SIGNOFF_MODE)
set report $report_dir/timing_$mode.rpt
set summary [open $report_dir/timing_$mode.txt w]

# Worst slack, negative sum and failing count over the endpoints at one corner
proc endpoint_slacks {corner delay} {
    with_output_to_variable text {
        report_checks -corner $corner -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        error "timing report: no endpoint slack found at $corner $delay"
    }
    list $worst [format %.3f $total] $failing
}

set macro_insts [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set macro_outputs {}
set macro_inputs {}
foreach name $macro_insts {
    lappend macro_outputs {*}[get_pins -quiet -filter "direction == output" $name/*]
    lappend macro_inputs {*}[get_pins -quiet -filter "direction == input" $name/*]
}

with_output_to_variable text {
    puts "== check_setup"
    check_setup -verbose
    puts "== unconstrained endpoints"
    report_checks -unconstrained -format end -group_path_count 20
}
set out [open $report w]
puts $out $text

foreach corner $corners {
    set figures {}
    foreach {kind delay} {setup max hold min} {
        lassign [endpoint_slacks $corner $delay] worst total failing
        lappend figures ${kind}_wns $worst ${kind}_tns $total ${kind}_failing $failing
    }
    puts $summary "$mode $corner $figures"
    with_output_to_variable text {
        puts "== $corner setup, worst paths"
        report_checks -corner $corner -path_delay max -group_path_count 10 -format end
        report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 3
        puts "== $corner hold, worst paths"
        report_checks -corner $corner -path_delay min -group_path_count 10 -format end
        report_checks -corner $corner -path_delay min -fields {slew cap fanout} -digits 3
        if {[llength $macro_outputs]} {
            puts "== $corner SRAM read paths, setup"
            report_checks -corner $corner -path_delay max -through $macro_outputs -group_path_count 10 -format end
            report_checks -corner $corner -path_delay max -through $macro_outputs -digits 3
            puts "== $corner SRAM inputs, hold"
            report_checks -corner $corner -path_delay min -to $macro_inputs -group_path_count 10 -format end
            report_checks -corner $corner -path_delay min -to $macro_inputs -digits 3
        }
    }
    puts $out $text
}
close $out
close $summary
puts [read [open $report_dir/timing_$mode.txt]]
