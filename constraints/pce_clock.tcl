# Clock, mode, drivers and derates shared by pce_lane and pce_top
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "constraints: unknown mode '$mode', expected func, shift or flow"
}

# Ports by name; a name that matches nothing stops the constraints
proc ports {names} {
    set found {}
    foreach name $names {
        set matched [get_ports -quiet $name]
        if {![llength $matched]} {
            error "constraints: no port matches $name"
        }
        lappend found {*}$matched
    }
    return $found
}

# Clock
set period [dict get {func 8.695 shift 40.0 flow 8.695} $mode]
create_clock -name clk -period $period [ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Test controls
# The layout steps use mode flow, the functional clock with scan_en and test_mode left free, so that repair also
# sees the scan and reset bypass paths. Sign-off times func and shift.
if {$mode eq "func"} {
    # Functional mode holds scan shift off, so the scan data pins are not timed
    set_case_analysis 0 [ports scan_en]
    # Functional mode uses the synchronized reset, not the test bypass
    set_case_analysis 0 [ports test_mode]
} elseif {$mode eq "shift"} {
    # Scan shift holds every clock gate open and selects the scan data pins
    set_case_analysis 1 [ports scan_en]
    # Scan shift bypasses the reset synchronizer so that the chains are never reset
    set_case_analysis 1 [ports test_mode]
}

# Drivers and loads
# The block views are written without the driver, which would be counted into every arc
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Design rules
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Reference for the port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
