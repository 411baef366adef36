# Synthesis of one level; settings come from the environment that tools.mk exports
set top $::env(SYNTH_TOP)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Libraries, slow corner first so that its units rule
read_liberty $::env(SYNTH_LIB)
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $macro_lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach macro_lef $::env(SYNTH_MACRO_LEFS) {
    read_lef -library $macro_lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as written so that sign-off pairs them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir $::env(SIGNOFF_HOME) -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

synthesize
write_netlist $::env(SYNTH_NETLIST)

# Reports
set report_dir [file dirname $::env(SYNTH_NETLIST)]
report_results
report_cell_usage
