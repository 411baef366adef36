# Placement repair: slew, load and fanout, then setup and hold at both corners
source flow/common/open.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Port buffers
# Every port that switches meets one buffer, so the port's load and drive are the same at every level.
# buffer_ports leaves out ports that already drive buffers (rst_n), which then get one by insert_buffer too.
# The clock port gets its buffer from the tree, and an unread port needs none.
set port_buffer sg13g2_buf_4
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_ports [get_full_name [get_property [get_clocks clk] sources]]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 0} {
        continue
    }
    if {[llength $pins] == 1 && [string match sg13g2_buf_* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        continue
    }
    set name [regsub -all {\W} [$bterm getName] _]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer_$name -net_name port_$name
    } else {
        insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer_$name \
            -net_name port_$name
    }
    puts "port buffer: [$bterm getName]"
}
detailed_placement
estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns 100
# SRAM inputs need about 0.85 ns of hold at the slow corner, so hold is padded at both corners with margin
repair_timing -hold -hold_margin 0.1
detailed_placement
save_stage
