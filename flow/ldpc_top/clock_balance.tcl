source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]

# REAL CLOCKS
# The constraints come back without the tree first, so that the taps and groups are measured
# before the port budgets are tied to the mean arrival.
delete_clock [get_clocks [clock_top_roots $block]]
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
clock_update

# TRIM CELLS
# Every buffer of the kit that the flow may use, fastest first.
set trim_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_[LR]$} $name]} {
            continue
        }
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable} {
            lappend trim_cells $name
        }
    }
}
set trim_cells [concat $::env(HTREE_DELAY_BUFFER) [lsort -unique $trim_cells]]

# PARTITION BRANCHES
# Each branch is matched to the mean of the H's four taps, less CLOCK_BRANCH_LEAD (config.mk).
set corner_taps {}
foreach net {clock_htree_west_node clock_htree_east_node} {
    lappend corner_taps {*}[clock_sinks [$block findNet $net]]
}
set htree_arrival [clock_mean $corner_taps]
foreach net [$block getNets] {
    if {[regexp {^clock_branch_(.+)_tap$} [$net getName] -> partition]} {
        set tap [clock_sinks $net]
        clock_match $block [$block findInst clock_branch_$partition] \
            [expr {$htree_arrival - $::env(CLOCK_BRANCH_LEAD)}] \
            [list clock_mean $tap] $trim_cells clock_branch_${partition}_delay
    }
}

# ROOT WIRES
foreach root [clock_top_roots $block] {
    clock_repeat_root_wire $block $root $::env(HTREE_BUFFER) $::env(CLOCK_REPEATER_DISTANCE) \
        [string map {_root _repeater} $root]
}
clock_update

# FAR SINKS
# The far flops are split off ahead of the leaf levelling, which then delays their new groups like
# any other. Split after it, with less load on the feeding wires, they came 15 to 20 ps before their
# groups (trial top-10a).
foreach root [clock_top_roots $block] {
    clock_split_far_sinks $block [clock_root_net $block $root] $::env(HTREE_BUFFER) $::env(CLOCK_FAR_BUFFER) \
        $::env(CLOCK_FAR_BUFFER_LOADS) $::env(CLOCK_SINK_DISTANCE) $::env(CLOCK_SINK_SPAN) [string map {_root _far} $root]
}
clock_update

# TOP TREES
# A tree whose flops spread over more than twice the tolerance is levelled at its leaves.
foreach root [clock_top_roots $block] {
    set net [clock_root_net $block $root]
    lassign [clock_spread [clock_sinks $net]] low mean high
    if {$high - $low > 2 * $::env(CLOCK_LEAF_TOLERANCE)} {
        clock_level_leaves $block $net $::env(HTREE_BUFFER) $::env(HTREE_DELAY_BUFFER) \
            $::env(CLOCK_LEAF_TOLERANCE) [string map {_root _level} $root]
    }
}

# TOP FLOPS
# The port flops' root is matched to the partitions' registers, at the H's taps plus the insertion
# that their views give, so that they face the partitions and the chip at the arrival that the
# flat design's port budgets count from. In run top-final7 it was matched to the other flops' mean,
# which put the port flops 74 ps after the mean of all flops at FF in flat timing (hold -20.1 ps
# at the codeword inputs). The other roots are matched to each other, and to the partitions'
# registers where their trees come earlier.
if {![string is double -strict $::env(CLOCK_PARTITION_INSERTION)]} {
    error "clock_balance: no clock insertion read from the partitions' views ('$::env(CLOCK_PARTITION_INSERTION)')"
}
set target [expr {$htree_arrival + $::env(CLOCK_PARTITION_INSERTION)}]
set core_target $target
foreach root [clock_top_roots $block] {
    set sinks($root) [clock_sinks [clock_root_net $block $root]]
    if {$root ne "clock_io_root"} {
        set core_target [expr {max($core_target, [clock_mean $sinks($root)])}]
    }
}
puts [format "clock_balance: partition registers at %.1f ps, other flops at %.1f ps" $target $core_target]
foreach root [clock_top_roots $block] {
    clock_match $block [$block findInst $root] [expr {$root eq "clock_io_root" ? $target : $core_target}] \
        [list clock_mean $sinks($root)] $trim_cells [string map {_root _delay} $root]
}

# The H-tree and the delay chains are final, so repair keeps off them.
foreach net [$block getNets] {
    if {[string match clock_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# PORT BUDGETS AND REPAIR
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
clock_update
repair_timing_helper
source [file join [file dirname [info script]] scan_enable_hold.tcl]
detailed_placement
check_placement -verbose
clock_update

# SUPPLIES
# The flow's global connections pass over dont-touch cells, which left the supplies of all 502
# buffers of the tree open in the first routed top, so they are tied here.
foreach inst [$block getInsts] {
    foreach {pin net_name} {VDD VDD VSS VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
            continue
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect [$block findNet $net_name]
        $inst setDoNotTouch $kept
    }
}

# TAP REPORT
clock_report $block [file join $::env(REPORTS_DIR) clock_taps.rpt] "clock tree, placement parasitics"
