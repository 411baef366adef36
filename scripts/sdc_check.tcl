# Times one level and mode of the hand-off with the project's constraints or with its plain SDC; run in sta
proc check {item passed text} {
    set line "[expr {$passed ? {PASS} : {FAIL}}] $::name $::mode $item: $text"
    puts $line
    if {!$passed} {
        incr ::failures
    }
}

# Slack of every endpoint at one corner, in ns: {pin slack ...}, the worst where a pin ends several paths
proc endpoint_slacks {corner delay} {
    set slacks {}
    set ends [sta::find_timing_paths -path_delay $delay -scenes [get_scenes $corner] \
        -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    return $slacks
}

# The worst of some slacks, or none
proc worst {slacks} {
    if {![dict size $slacks]} {
        return none
    }
    tcl::mathfunc::min {*}[dict values $slacks]
}

proc ns {value} {
    expr {$value eq "none" ? "none" : [format "%.3f ns" $value]}
}

# Commands of the SDC standard and the timers' common extensions; a plain SDC holds nothing else
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock create_voltage_area
    current_design current_instance get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins
    get_ports group_path set set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
    set_driving_cell set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_level_shifter_strategy set_load set_logic_dc
    set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_dynamic_power
    set_max_fanout set_max_leakage_power set_max_time_borrow set_max_transition set_min_capacitance
    set_min_delay set_min_porosity set_min_pulse_width set_multicycle_path set_operating_conditions
    set_output_delay set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate
    set_units set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}

# Commands outside that list, found by running the text in an interpreter that knows only these. The text may
# set and read its own variables, and nothing of the session's.
proc foreign_commands {text} {
    set reader [interp create -safe]
    foreach command [$reader eval {info commands}] {
        if {$command ni {set rename}} {
            $reader eval [list rename $command {}]
        }
    }
    $reader eval {rename rename {}}
    foreach command $::sdc_commands {
        if {$command ne "set"} {
            interp alias $reader $command {} string cat $command
        }
    }
    set ::foreign {}
    interp alias $reader unknown {} apply {{command args} {lappend ::foreign $command; return ""}}
    if {[catch {$reader eval $text} message]} {
        lappend ::foreign "($message)"
    }
    interp delete $reader
    return [lsort -unique $::foreign]
}

set failures 0
set name [file tail $::env(HANDOFF_FOLDER)]
set mode $::env(HANDOFF_MODE)
set constraints $::env(SDC_CHECK_SDC)
set slack_file $::env(SDC_CHECK_SLACKS)
set tolerance 0.001
if {[catch {
    # Inputs
    set missing {}
    if {[catch {source scripts/handoff_design.tcl} message options]} {
        if {[dict get $options -errorcode] ne "HANDOFF_MISSING"} {
            return -options $options $message
        }
        lappend missing $message
    }
    if {$constraints ne "project" && ![file readable $constraints]} {
        lappend missing "missing $constraints"
    }
    if {$constraints ne "project" && ![file readable $slack_file]} {
        lappend missing "missing $slack_file, which the session with the project's constraints writes"
    }
    check inputs [expr {![llength $missing]}] [expr {[llength $missing] ? [join $missing {; }] : "netlist, SPEF and constraints read"}]

    if {![llength $missing]} {
        check parasitics [expr {![llength $unannotated]}] \
            "[llength $unannotated] drivers without extracted wire, $open_drivers outputs that drive nothing"

        # Constraints
        # The project's constraints take the mode from SIGNOFF_MODE and reference the tree once it is built. The
        # plain SDC is read with neither, so that it can't lean on them.
        unset -nocomplain ::env(SDC_FOR_VIEWS)
        if {$constraints eq "project"} {
            set ::env(SIGNOFF_MODE) $mode
            set ::clock_tree_built 1
            read_sdc constraints/$level.sdc
        } else {
            unset -nocomplain ::env(SIGNOFF_MODE)
            set channel [open $constraints]
            set foreign [foreign_commands [read $channel]]
            close $channel
            check commands [expr {![llength $foreign]}] \
                [expr {[llength $foreign] ? "not SDC: [join $foreign {, }]" : "every command is an SDC command"}]
            set failed [catch {
                set text [report_text {
                    read_sdc $constraints
                }]
            } message]
            if {$failed} {
                set text $message
            }
            set complaints [complaints $text]
            check reading [expr {!$failed && ![llength $complaints]}] \
                [expr {$failed || [llength $complaints] ? [lindex [concat $complaints [list $message]] 0] : "read without a warning"}]
        }

        # Slacks
        set measured {}
        foreach corner $corners {
            foreach {kind delay} {setup max hold min} {
                dict set measured $corner $kind [endpoint_slacks $corner $delay]
            }
        }

        if {$constraints eq "project"} {
            set channel [open $slack_file w]
            puts $channel [list $name $mode $corners]
            dict for {corner kinds} $measured {
                dict for {kind slacks} $kinds {
                    dict for {pin slack} $slacks {
                        puts $channel [list $corner $kind $pin [format %.4f $slack]]
                    }
                }
            }
            close $channel
        } else {
            set channel [open $slack_file]
            set lines [split [string trimright [read $channel] "\n"] "\n"]
            close $channel
            if {[lindex $lines 0] ne [list $name $mode $corners]} {
                error "$slack_file holds [lindex $lines 0], not $name $mode $corners"
            }
            set reference {}
            foreach corner $corners {
                dict set reference $corner {setup {} hold {}}
            }
            foreach line [lrange $lines 1 end] {
                lassign $line corner kind pin slack
                dict set reference $corner $kind $pin $slack
            }

            # Endpoint by endpoint, then the worst
            foreach corner $corners {
                foreach kind {setup hold} {
                    set expected [dict get $reference $corner $kind]
                    set found [dict get $measured $corner $kind]
                    set differ 0
                    set lost 0
                    dict for {pin slack} $expected {
                        if {![dict exists $found $pin]} {
                            incr lost
                        } elseif {abs([dict get $found $pin] - $slack) > $tolerance} {
                            incr differ
                        }
                    }
                    set added [expr {[dict size $found] - ([dict size $expected] - $lost)}]
                    set expected_worst [worst $expected]
                    set found_worst [worst $found]
                    set same [expr {$found_worst eq $expected_worst
                        || ($found_worst ne "none" && $expected_worst ne "none" && abs($found_worst - $expected_worst) <= $tolerance)}]
                    set same [expr {$same && !$differ && !$lost && !$added}]
                    check "$kind $corner" $same "worst slack [ns $found_worst], with the project's constraints [ns $expected_worst];\
                        of [dict size $expected] endpoints $differ differ by more than $tolerance ns, $lost are not timed\
                        and $added are timed only here"
                }
            }
        }
    }
} message]} {
    puts "FAIL $name $mode could not run: $message"
    exit 1
}

set role [expr {$constraints eq "project" ? "project's constraints" : "plain SDC"}]
puts "sdc_check $name $mode, $role: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
