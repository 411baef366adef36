# Timing at both corners in one mode, on the placed design
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
stage_parasitics
set mode $::env(SIGNOFF_MODE)
set report [file rootname $::env(FLOW_OUTPUT)].rpt
set summary [open $::env(FLOW_OUTPUT) w]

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

# SRAMs by their masters, hardened blocks by what is left
set sram_insts {}
set block_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getName] in $::env(FLOW_MACROS)} {
        lappend sram_insts [$inst getName]
    } else {
        lappend block_insts [$inst getName]
    }
}
set macro_outputs {}
set macro_inputs {}
foreach name $sram_insts {
    lappend macro_outputs {*}[get_pins -quiet -filter "direction == output" $name/*]
    lappend macro_inputs {*}[get_pins -quiet -filter "direction == input" $name/*]
}

# Worst slack of the paths into or out of some pins
proc worst_slack {corner delay side pins} {
    with_output_to_variable text {
        report_checks -corner $corner -path_delay $delay -$side $pins -format end -digits 3
    }
    if {![regexp -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text -> slack]} {
        return "none"
    }
    return $slack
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

    # Runs across the spine: each block's data inputs and outputs, the clock, reset and scan pins aside
    foreach name $block_insts {
        set inputs [get_pins -quiet -filter "direction == input" $name/*]
        set inputs [lmap pin $inputs {expr {[regexp {/(clk|rst_n|scan_en|test_mode|scan_in\[\d+\])$} [get_full_name $pin]] ? [continue] : $pin}}]
        set outputs [get_pins -quiet -filter "direction == output" $name/*]
        set outputs [lmap pin $outputs {expr {[regexp {/scan_out\[\d+\]$} [get_full_name $pin]] ? [continue] : $pin}}]
        set figures {}
        foreach delay {max min} {
            lappend figures [worst_slack $corner $delay to $inputs] [worst_slack $corner $delay through $outputs]
        }
        puts $summary [format "%s %s %s inputs setup %s outputs setup %s inputs hold %s outputs hold %s" $mode $corner $name {*}$figures]
        with_output_to_variable text {
            puts "== $corner $name inputs, setup"
            report_checks -corner $corner -path_delay max -to $inputs -digits 3
            puts "== $corner $name outputs, setup"
            report_checks -corner $corner -path_delay max -through $outputs -digits 3
        }
        puts $out $text
    }
}
close $out
close $summary
puts [read [open $::env(FLOW_OUTPUT)]]
