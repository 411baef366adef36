# Flat clock insertion and skew of the top with its lanes on the sign-off runs' wires, one session a corner and mode

# Limits of the specification, in ns (the plan, section Clocking)
set top_insertion_limit 5.1
set lane_insertion_limit 2.7
set skew_limit 0.8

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

    # Sinks
    # A clock pin is a sink unless its cell passes the clock on, as a clock gate does
    set sinks {}
    foreach pin [get_pins -hierarchical -quiet * -filter "is_register_clock == 1"] {
        set passes 0
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set passes 1
            }
        }
        if {!$passes} {
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} {
        error "no clock sinks found"
    }

    # Late arrival of the rising clock edge at each sink, from the top's clk pin
    set unclocked {}
    set arrivals {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend arrivals [list [get_full_name $pin] $arrival]
    }
    check "clocked sinks" [expr {![llength $unclocked]}] \
        "[llength $arrivals] of [llength $sinks] sinks reached by clk [lrange $unclocked 0 4]"
    set arrivals [lsort -real -index 1 $arrivals]
    lassign [lindex $arrivals 0] earliest_pin earliest
    lassign [lindex $arrivals end] latest_pin latest

    check "insertion $mode $corner" [expr {$latest <= $top_insertion_limit}] \
        [format "%.3f ns at %s, limit %.1f ns" $latest $latest_pin $top_insertion_limit]
    check "skew $mode $corner" [expr {$latest - $earliest <= $skew_limit}] \
        [format "%.3f ns, from %.3f ns at %s to %.3f ns at %s, limit %.1f ns" [expr {$latest - $earliest}] \
            $earliest $earliest_pin $latest $latest_pin $skew_limit]

    # Each lane from its clk pin
    # The pin has no arrival of its own in a flat netlist, so the lane's figure counts from the output of the top's
    # cell that drives it, and so also carries the top's last wire to the pin.
    foreach lane $lanes {
        set name [get_full_name $lane]
        set net [get_nets -of_objects [get_pins $name/clk]]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set drivers [lmap pin $drivers {expr {[get_property $pin is_hierarchical] ? [continue] : $pin}}]
        set sources [get_ports -quiet -of_objects $net]
        if {[llength $drivers] == 1 && ![llength $sources]} {
            set driver [get_full_name [lindex $drivers 0]]
            set entry [get_property [lindex $drivers 0] arrival_max_rise]
        } elseif {![llength $drivers] && [llength $sources] == 1} {
            set driver [get_full_name [lindex $sources 0]]
            set entry 0.0
        } else {
            error "$name/clk is not driven by one cell or port"
        }
        set lane_arrivals [lmap item $arrivals {expr {[string match $name/* [lindex $item 0]] ? $item : [continue]}}]
        if {![llength $lane_arrivals]} {
            error "$name has no clock sinks"
        }
        lassign [lindex $lane_arrivals end] lane_latest_pin lane_latest
        lassign [lindex $lane_arrivals 0] lane_earliest_pin lane_earliest
        check "$name insertion $mode $corner" [expr {$lane_latest - $entry <= $lane_insertion_limit}] \
            [format "%.3f ns to %s from %.3f ns at %s, earliest sink %.3f ns, %d sinks, limit %.1f ns" \
                [expr {$lane_latest - $entry}] $lane_latest_pin $entry $driver \
                [expr {$lane_earliest - $entry}] [llength $lane_arrivals] $lane_insertion_limit]
    }

    # The timer's own summary of the same clock, for the report
    set text [report_text {
        report_clock_latency -clock clk -digits 3
    }]
    set report [open [file rootname $::env(FLAT_REPORT)].rpt w]
    puts $report $text
    foreach item $arrivals {
        puts $report [format "%8.3f %s" [lindex $item 1] [lindex $item 0]]
    }
    close $report
} message] == 1} {
    puts "FAIL clock insertion could not run: $message"
    exit 1
}

set verdict "clock_insertion $mode $corner: [expr {$failures ? "$failures failed" : "all passed"}]"
puts $verdict
set out [open $::env(FLAT_REPORT) w]
puts $out [join [concat $summary [list $verdict]] "\n"]
close $out
exit [expr {$failures ? 1 : 0}]
