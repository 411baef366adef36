# Timing view of a routed block at one corner, in a session with that corner alone
source flow/common/open.tcl
if {[llength $corners] != 1} {
    error "timing view: load exactly one corner, not $corners"
}
# The routed block's extracted wires, as the final stage wrote them
read_spef -corner [lindex $corners 0] [file rootname $::env(FLOW_INPUT)].spef
file mkdir [file dirname $::env(FLOW_OUTPUT)]
write_timing_model -corner [lindex $corners 0] -library_name ${block}_[lindex $corners 0] $::env(FLOW_OUTPUT)
