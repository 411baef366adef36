# Opens a stage: libraries by corner, the design, constraints and wire RC
set block $::env(FLOW_BLOCK)
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
source flow/common/kit.tcl
source flow/$block/setup.tcl

# Libraries
define_corners {*}$corners
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".v"} {
    set netlist_text [read [open $input]]
    set macro_masters [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $netlist_text]]
} else {
    set macro_masters $::env(FLOW_MACROS)
}
foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $macro_masters {
        read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
    foreach block_view $block_views($corner) {
        read_liberty -corner $corner $block_view
    }
}

# Design
if {[file extension $input] eq ".v"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    foreach block_lef $block_lefs {
        read_lef $block_lef
    }
    read_verilog $input
    link_design $block
} else {
    read_db $input
}

# Constraints, with propagated clocks once the tree is built
if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) flow
}
set ::clock_tree_built [expr {[info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE)}]
read_sdc constraints/$block.sdc

# Wire RC
set rc_lines [split [read [open $platform_dir/setRC.tcl]] "\n"]
foreach corner $corners {
    foreach line $rc_lines {
        if {[regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command words]} {
            set scaled {}
            set scale 1.0
            foreach word $words {
                if {$scale != 1.0} {
                    set word [expr {$word * $scale}]
                }
                set scale [expr {$word in {-resistance -capacitance} ? $rc_scale($corner) : 1.0}]
                lappend scaled $word
            }
            $command -corner $corner {*}$scaled
        }
    }
}
set_dont_use $dont_use_cells

# Wire parasitics for timing: estimated from placement or global routes, or extracted from the routed wires
proc stage_parasitics {} {
    set source [expr {[info exists ::env(FLOW_PARASITICS)] ? $::env(FLOW_PARASITICS) : "placement"}]
    switch -- $source {
        placement { estimate_parasitics -placement }
        global { estimate_parasitics -global_routing }
        extracted {
            # The rules hold one model, so both corners read the same extraction
            extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
            set spef $::build_dir/[file rootname [file tail $::env(FLOW_INPUT)]].spef
            write_spef $spef
            foreach corner $::corners {
                read_spef -corner $corner $spef
            }
        }
        default { error "open: unknown parasitics $source" }
    }
}

proc save_stage {} {
    set output $::env(FLOW_OUTPUT)
    write_db $output
    write_def [file rootname $output].def
}
