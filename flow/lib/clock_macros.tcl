source [file join [file dirname [info script]] .. lib clock_arrival.tcl]

# MACRO CLOCK BRANCH
# The shared hook hangs each macro clock pin on whichever tree net arrives early enough, which
# in the engine were the root and first-level nets. Their long new wires to the 16 macros slowed
# every register by about 58 ps. A partition's macros get a branch of their own instead: a
# buffer beside each macro, one buffer for each group of about four macros, and one root buffer
# beside the register tree net that makes the branch arrive MACRO_CLOCK_LEAD ahead of the
# registers' mean.
# The list of macro pins is emptied afterwards, so the shared hook only repairs timing.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set lead $::env(MACRO_CLOCK_LEAD)

proc place_beside {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc clock_buffer {block master name} {
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# MACRO BUFFERS
set macro_names {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {$inst_name ni $macro_names} {
        lappend macro_names $inst_name
    }
}
set clock_net [lindex $::macro_clock_pins 0 2]
set macro_buffers {}
for {set i 0} {$i < [llength $macro_names]} {incr i} {
    set inst_name [lindex $macro_names $i]
    set buffer [clock_buffer $block $buffer_master macro_clock_$i]
    foreach entry $::macro_clock_pins {
        lassign $entry pin_inst pin_name net_name
        if {$pin_inst eq $inst_name} {
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            $iterm connect [[$buffer findITerm Y] getNet]
            lassign [$iterm getAvgXY] found x y
        }
    }
    place_beside $buffer $x $y
    lappend macro_buffers $buffer
}
detailed_placement

# GROUPS
# Plain k-means on the legalized macro buffers, seeded in order of x.
set positions {}
foreach buffer $macro_buffers {
    lappend positions [lrange [[$buffer findITerm A] getAvgXY] 1 2]
}
set count [expr {int(ceil([llength $macro_buffers] / 4.0))}]
set order [lsort -integer -indices [lmap position $positions {lindex $position 0}]]
set centres {}
for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $positions [lindex $order [expr {$k * [llength $order] / $count + [llength $order] / (2 * $count)}]]]
}
for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    for {set index 0} {$index < [llength $positions]} {incr index} {
        set position [lindex $positions $index]
        set nearest 0
        set distance ""
        for {set k 0} {$k < $count} {incr k} {
            lassign [lindex $centres $k] centre_x centre_y
            set d [expr {abs([lindex $position 0] - $centre_x) + abs([lindex $position 1] - $centre_y)}]
            if {$distance eq "" || $d < $distance} {
                set distance $d
                set nearest $k
            }
        }
        lset members $nearest [concat [lindex $members $nearest] $index]
    }
    for {set k 0} {$k < $count} {incr k} {
        set group [lindex $members $k]
        if {![llength $group]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach index $group {
            incr sum_x [lindex $positions $index 0]
            incr sum_y [lindex $positions $index 1]
        }
        lset centres $k [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
}

set root [clock_buffer $block $buffer_master macro_clock_root]
set root_net [[$root findITerm Y] getNet]
for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {![llength $group]} {
        continue
    }
    set group_buffer [clock_buffer $block $buffer_master macro_clock_group_$k]
    [$group_buffer findITerm A] connect $root_net
    foreach index $group {
        [[lindex $macro_buffers $index] findITerm A] connect [[$group_buffer findITerm Y] getNet]
    }
    place_beside $group_buffer {*}[lindex $centres $k]
}

# TAP
# The root is tried on the register tree net that fits an estimated branch delay, the delay is
# then measured, and the net that fits the measured delay is taken.
estimate_parasitics -placement
lassign [clock_subtree $clock_net] nets registers
set mean [clock_domain_mean $registers]
set candidates {}
foreach net $nets {
    set driver [clock_net_driver $net]
    if {![llength $driver] || ![llength [lindex [clock_subtree [$net getName]] 1]]} {
        continue
    }
    lappend candidates [list [clock_arrival [lindex $driver 0]] $net $driver]
}

proc macro_pins_mean {} {
    set pins {}
    foreach entry $::macro_clock_pins {
        lappend pins [get_pins [lindex $entry 0]/[lindex $entry 1]]
    }
    return [clock_mean_arrival $pins]
}

set branch_delay 90.0
set tap ""
for {set trial 0} {$trial < 3} {incr trial} {
    set target [expr {$mean - $lead - $branch_delay}]
    set choice [lindex [lsort -real -index 0 [lmap candidate $candidates {
        list [expr {abs([lindex $candidate 0] - $target)}] {*}$candidate
    }]] 0]
    lassign $choice miss tap_arrival net driver
    if {$net eq $tap} {
        break
    }
    set tap $net
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    place_beside $root [lindex $driver 1] [lindex $driver 2]
    detailed_placement
    estimate_parasitics -placement
    set branch_delay [expr {[macro_pins_mean] - $tap_arrival}]
}

set mean [clock_domain_mean $registers]
puts [format "clock_macros: %d macros in %d groups from %s at %.1f ps, %.1f ps ahead of the registers' mean of %.1f ps" \
    [llength $macro_names] $count [$tap getName] [macro_pins_mean] [expr {$mean - [macro_pins_mean]}] $mean]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    puts [format "clock_macros: %s/%s at %.1f ps" $inst_name $pin_name [clock_arrival [get_pins $inst_name/$pin_name]]]
}
set ::macro_clock_pins {}

source [file join [file dirname [info script]] .. lib clock_tree_post.tcl]
