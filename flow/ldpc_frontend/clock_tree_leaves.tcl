# LEAF BUFFERS
# The tree builder leaves some leaf buffers of the gated rows at one end of their flops. In run
# frontend-final2 one of them stood beside a staging RAM, 45 um from the farthest of its 13 flops
# in the strip below, and gave them 62.9 ps of clock slew at TT against the specification's 60 ps.
# A leaf buffer whose farthest flop lies more than 20 um away goes to the centre of its flops' box
# when that brings them a quarter closer. The detailed placement in clock_macros.tcl legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit [expr {20.0 * $dbu}]

set leaf_nets {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && $net ni $leaf_nets} {
        lappend leaf_nets $net
    }
}

set moved 0
foreach net $leaf_nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks [lrange [$iterm getAvgXY] 1 2]
        }
    }
    if {$driver eq "" || [[$driver getInst] isFixed] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
    set reach 0
    set centre_reach 0
    foreach sink $sinks {
        lassign $sink x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
        set centre_reach [expr {max($centre_reach, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    if {$reach <= $reach_limit || $centre_reach > 0.75 * $reach} {
        continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int($x + $centre_x - $driver_x)}] [expr {int($y + $centre_y - $driver_y)}]
    $inst setPlacementStatus PLACED
    incr moved
}
puts "clock_tree_leaves: $moved leaf buffers of [llength $leaf_nets] register clock nets moved to the centre of their flops"

source [file join [file dirname [info script]] .. lib clock_macros.tcl]
