# Loads the routed top with its four lanes flat, at one corner, for the flat timing and clock scripts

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

source flow/common/kit.tcl
set corner $::env(FLAT_CORNER)
if {$corner ni {slow fast}} {
    error "unknown corner $corner, expected slow or fast"
}
foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "no readable file for $name"
    }
}

# Libraries
# The lanes are read as their netlists, so their timing views stay out of this session
set netlist_text [read [open $::env(FLAT_TOP_NETLIST)]][read [open $::env(FLAT_LANE_NETLIST)]]
set macro_masters [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $netlist_text]]
unset netlist_text
read_liberty $cell_lib($corner)
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# Netlists
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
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
# Each level's own extraction: the top's nets, then each lane's nets under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

# Constraints of the top, with the clock propagated through both levels' trees
set ::clock_tree_built 1
read_sdc constraints/pce_top.sdc

# Every driven net must carry its extracted wire
# An output left open, such as an SRAM's unused read port, drives nothing and needs no wire
set annotation [report_text {
    report_parasitic_annotation -report_unannotated
}]
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    error "parasitic annotation report not understood"
}
set unannotated 0
set partial 0
set open_outputs 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly ne "" ? "partial" : "unannotated"}]
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {$section eq "partial"} {
        incr partial
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : "NULL"}]
    set open [expr {[llength $pin] == 1 && ($net eq "NULL"
        || ([llength [get_pins -quiet -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]))}]
    if {$open} {
        incr open_outputs
    } else {
        incr unannotated
    }
}
