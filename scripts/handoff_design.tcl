# Loads one level of the hand-off in sta: its netlist, the Liberty of each corner and each corner's SPEF

# A report as text; an error in the report still stops the script
proc report_text {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message options]
    set text [sta::redirect_string_end]
    if {$failed} {
        return -options $options $message
    }
    return $text
}

# Every line of a report that names a warning or an error
proc complaints {text} {
    regexp -all -inline -line {^(?:Warning|Error).*$} $text
}

source flow/common/kit.tcl
set folder $::env(HANDOFF_FOLDER)
set level $::env(HANDOFF_LEVEL)
set name [file tail $folder]
set corners {slow typ fast}
if {[info exists ::env(HANDOFF_CORNERS)]} {
    set corners $::env(HANDOFF_CORNERS)
}
foreach corner $corners {
    if {$corner ni {slow typ fast}} {
        error "unknown corner $corner, expected slow, typ or fast"
    }
}

# Files
# The top reads each lane as its Liberty view, from the lane's hand-off of the same state
set netlist $folder/$level.v
set spef_files {}
set block_views {}
foreach corner $corners {
    dict set spef_files $corner $folder/${level}_$corner.spef
    if {$level eq "pce_top"} {
        dict set block_views $corner $::env(HANDOFF_LANE_FOLDER)/pce_lane_$corner.lib
    }
}
set missing_files {}
foreach file [concat [list $netlist] [dict values $spef_files] [dict values $block_views]] {
    if {![file readable $file]} {
        lappend missing_files $file
    }
}
if {[llength $missing_files]} {
    error "missing [join $missing_files {, }]" {} HANDOFF_MISSING
}

# Libraries
define_corners {*}$corners
set channel [open $netlist]
set macro_masters [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]]
close $channel
foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $macro_masters {
        read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
    if {[dict exists $block_views $corner]} {
        read_liberty -corner $corner [dict get $block_views $corner]
    }
}

# Netlist
read_verilog $netlist
link_design $level

# Wires
# A SPEF that names a net or pin the netlist lacks belongs to another layout
foreach corner $corners {
    set text [report_text {
        read_spef -corner $corner [dict get $spef_files $corner]
    }]
    if {[llength [complaints $text]]} {
        error "[dict get $spef_files $corner] does not match the netlist: [lindex [complaints $text] 0]"
    }
}

# Drivers without extracted wire
# An output that drives nothing, such as an SRAM's unused read port or an unread input port, needs no wire
set annotation [report_text {
    report_parasitic_annotation -report_unannotated
}]
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    error "parasitic annotation report not understood"
}
set unannotated {}
set open_drivers 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
        continue
    }
    set object [get_pins -quiet $driver]
    set net [expr {[llength $object] == 1 ? [get_nets -quiet -of_objects $object] : ""}]
    if {![llength $object]} {
        # A port's net carries the port's name
        set object [get_ports -quiet $driver]
        set net [get_nets -quiet $driver]
    }
    if {[llength $object] == 1 && ($net in {"" NULL}
        || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1)} {
        incr open_drivers
    } else {
        lappend unannotated $driver
    }
}
