# Timing view of a placed block at one corner, in a session with that corner alone
source flow/common/open.tcl
if {[llength $corners] != 1} {
    error "timing view: load exactly one corner, not $corners"
}
estimate_parasitics -placement
file mkdir [file dirname $::env(FLOW_OUTPUT)]
write_timing_model -corner [lindex $corners 0] -library_name ${block}_[lindex $corners 0] $::env(FLOW_OUTPUT)
