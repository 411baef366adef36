# Top clock tree: a branch for each FIFO SRAM, since the row spreads them over 3 mm, then the tree from the clk
# port. The lanes' clock pins carry the lanes' own tree latency from their timing views, so the top's registers
# are balanced to the lanes' mean arrival.

# Design clock gates at the centre of their registers
# The placer leaves a gate by its enable's logic, up to 430 um from the centre of its registers, and the branch
# below the gate then ends late
foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$gate getName]]} {
        continue
    }
    set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex [$sink getLocation] 0}]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex [$sink getLocation] 1}]] / double([llength $sinks]))}]
    $gate setLocation $x $y
}
detailed_placement

sram_branches $macro_masters sg13g2_buf_8 0
# Balanced, with the leaves' slew aim of the lane
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CTS_ARGS)

# Shared trunk
# Every sink's latency includes the 2 mm from the west port to the tree's first branch, so the trunk's cells
# take the largest size of their kind
set trunk_net [[[ord::get_db_block] findBTerm clk] getNet]
while {1} {
    set loads [lmap iterm [$trunk_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        break
    }
    set trunk_cell [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$trunk_cell getMaster] getName] -> kind]} {
        break
    }
    $trunk_cell swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
    puts "clock: trunk cell [$trunk_cell getName] is sg13g2_${kind}_16"
    set trunk_net [[$trunk_cell findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
}
