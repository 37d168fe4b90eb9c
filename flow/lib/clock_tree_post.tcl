source [file join [file dirname [info script]] clock_arrival.tcl]

# MACRO CLOCK PINS
# Each macro clock pin taken off in clock_tree_pre.tcl gets a buffer of its own beside it, fed
# from a net of the register tree below its old clock net, so that the pin switches
# MACRO_CLOCK_LEAD (ps) ahead of the mean of that clock's registers. Hung straight on a leaf net,
# a RAM's 25 fF clock pin made itself and its neighbours the latest sinks of the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(MACRO_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set leaf [odb::dbNet_create $block macro_clock_$index]
    $leaf setSigType CLOCK
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    incr index
}

# The buffers are legalized before any wire is measured, because the nearest free site can lie
# across a pin channel and the next RAM.
detailed_placement
estimate_parasitics -placement
set means [dict create]
set index 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set pin [get_pins $inst_name/$pin_name]
    set input [[$block findInst macro_clock_buffer_$index] findITerm A]
    lassign [$input getAvgXY] found x y
    incr index

    lassign [clock_subtree $net_name] nets registers
    if {![llength $registers]} {
        error "clock_tree_post: no register below the clock of $inst_name/$pin_name"
    }
    set clocks [lmap clock [get_property [lindex $registers 0] clocks] {get_name $clock}]
    if {![dict exists $means $clocks]} {
        dict set means $clocks [clock_domain_mean $registers]
    }
    set target [expr {[dict get $means $clocks] - $lead}]

    # Candidates are the nets that lead to registers without a clock gate between, which keeps
    # the tree that feeds the gates out of it.
    set drivers {}
    foreach net $nets {
        set driver [clock_net_driver $net]
        if {![llength $driver] || [string match macro_clock_* [$net getName]]} {
            continue
        }
        if {![llength [lindex [clock_subtree [$net getName]] 1]]} {
            continue
        }
        lassign $driver driver_pin driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        lappend drivers [list [clock_arrival $driver_pin] $distance $net]
    }
    if {![llength $drivers]} {
        error "clock_tree_post: no buffered clock net for $inst_name/$pin_name"
    }

    # The pin's arrival is taken as the driver's, a fixed delay and 0.3 ps a micron of distance.
    # The fixed delay is measured at each trial, and the net that then fits best is tried next,
    # four nets at most.
    set delay 40.0
    set best ""
    set tried {}
    for {set trial 0} {$trial < 4} {incr trial} {
        set choice ""
        foreach driver $drivers {
            lassign $driver arrival distance net
            set miss [expr {abs($arrival + $delay + 0.3 * $distance - $target)}]
            if {$choice eq "" || $miss < [lindex $choice 0]} {
                set choice [list $miss $net $arrival $distance]
            }
        }
        lassign $choice guess net arrival distance
        if {$net in $tried} {
            break
        }
        lappend tried $net
        $input connect $net
        estimate_parasitics -placement
        set landed [clock_arrival $pin]
        $input disconnect
        set delay [expr {$landed - $arrival - 0.3 * $distance}]
        if {$best eq "" || abs($landed - $target) < [lindex $best 0]} {
            set best [list [expr {abs($landed - $target)}] $net]
        }
    }
    $input connect [lindex $best 1]
    estimate_parasitics -placement
    puts [format "clock_tree_post: %s/%s from %s at %.1f ps, %.1f ps ahead of the registers' mean" \
        $inst_name $pin_name [[lindex $best 1] getName] [clock_arrival $pin] \
        [expr {$target + $lead - [clock_arrival $pin]}]]
}

# TIMING AFTER THE TREE
# The port budgets count from the registers' mean arrival, which exists only now, so the block's
# own SDC is read again before any repair.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_report $::env(REPORTS_DIR)/4_clock_tree_before_repair.rpt

repair_timing_helper
detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    utl::error FLW 902 "check_placement found $violations violations after timing repair"
}
estimate_parasitics -placement
clock_tree_report $::env(REPORTS_DIR)/4_clock_tree.rpt
