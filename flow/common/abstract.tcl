# Abstract view of a placed block for the level above
source flow/common/open.tcl
file mkdir [file dirname $::env(FLOW_OUTPUT)]
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
