# Clock tree of a routed layout by instance, as tab-separated records for scripts/power_breakdown.py

# Names as the timer prints them, without the escapes of the database
proc plain {name} {
    string map {\\ {}} $name
}

proc location {inst} {
    lmap value [$inst getLocation] {ord::dbu_to_microns $value}
}

proc driver_master {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

read_db $::env(POWER_TREE_ODB)
set block [ord::get_db_block]
set clock_port [expr {[info exists ::env(POWER_TREE_CLOCK)] ? $::env(POWER_TREE_CLOCK) : "clk"}]
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi

# Spare cells, free or used: a spare flop is free while its D is tied low, a group's clock gate while its
# enable comes from the group's first flop, a gate while its outputs are open. Releases up to 1.3 tied every
# spare flop's reset high and had no spare clock gate.
set spare_clock_gate sg13g2_slgcp_1
set spare {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set free 1
    if {$master eq $spare_flop} {
        set free [expr {[driver_master [[$inst findITerm D] getNet]] eq $spare_tie_low}]
    } elseif {$master eq $spare_clock_gate} {
        set free [expr {[driver_master [[$inst findITerm GATE] getNet]] eq $spare_flop}]
    } elseif {$master ni [list $spare_tie_low $spare_tie_high]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
    }
    if {$free && $master eq $spare_flop} {
        dict set spare $name 1
    }
    puts "SPARE\t[plain $name]\t$master\t[expr {$free ? {free} : {used}}]"
}

# Walk from the clock port, one net at a time. The branch is the nearest design clock gate or SRAM branch buffer
# upstream, or the clock port. Any other load of a clock net (antenna diodes) is reported as it is.
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $clock_port with a net"
}
set queue [list [list [$port getNet] $clock_port 0 $clock_port]]
set tree {}
set order {}
set sinks {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver level branch
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set passes [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master]
                          || ([regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK")}]
        if {$passes} {
            if {[dict exists $tree $name]} {
                error "$name is reached twice"
            }
            set below $branch
            if {[regexp {^sg13g2_s?lgcp} $master] || [string match *_clock_branch_buffer $name]} {
                set below $name
            }
            dict set tree $name [list $master [expr {$level + 1}] $branch $driver $inst]
            lappend order $name
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $name [expr {$level + 1}] $below]
                }
            }
        } elseif {[regexp {^([AB]_)?CLK$|^clk$} $pin]} {
            lappend sinks [list $name $pin $master $driver $level $branch [dict exists $spare $name] $inst]
        } else {
            puts "LOAD\t[plain $name]\t$pin\t$master\t[plain $driver]"
        }
    }
}

# Sinks, and the clock pins below each tree cell with the free spare flops among them
set count {}
set spare_count {}
foreach name $order {
    dict set count $name 0
    dict set spare_count $name 0
}
foreach sink $sinks {
    lassign $sink name pin master driver level branch is_spare inst
    puts [join [list SINK [plain $name] $pin $master [plain $driver] $level [plain $branch] $is_spare {*}[location $inst]] \t]
    while {$driver ne $clock_port} {
        dict incr count $driver
        dict incr spare_count $driver $is_spare
        set driver [lindex [dict get $tree $driver] 3]
    }
}
foreach name $order {
    lassign [dict get $tree $name] master level branch driver inst
    set record [list TREE [plain $name] $master $level [plain $branch] [plain $driver]]
    puts [join [concat $record [dict get $count $name] [dict get $spare_count $name] [location $inst]] \t]
}
