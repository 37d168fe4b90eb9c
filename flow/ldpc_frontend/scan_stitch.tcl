source [file join [file dirname [info script]] .. lib scan.tcl]

# CHAINS BY CLOCK-GATE BRANCH
# The front end has a clock gate for each accumulator row and skid entry. Its chains were first
# stitched by location across those branches, whose arrivals after the tree differed by up to
# 40 ps, and 4,568 of the 5,625 hold buffers ended on scan inputs. Here the flops of one clock
# gate stay together: each gate's flops form one unit, the flops on the free clock are split by
# x between the chains, and the units go to the chains in order of x so that the chains keep
# equal lengths. A chain walks its free flops in bands of rows from the south edge up, and then
# each gated unit, itself walked the same way, in the order of the units' centres. The chain
# then changes branch once for each unit instead of at almost every flop.
proc scan_flop_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan_flop_branch: [$flop getName] has no clock"
    }
    set driver [scan_net_driver $net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return ""
}

# Flops as {inst x y} in the serpentine order of bands of rows.
proc scan_serpentine {flops band} {
    set walk {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int($y / $band)}]
        lappend walk [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    return [lmap step [lsort -integer -index 1 [lsort -real -index 2 $walk]] {lindex $step 0}]
}

proc scan_stitch_branch_chains {chains {band 10.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set branches [dict create]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "scan_stitch_branch_chains: [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        dict lappend branches [scan_flop_branch $inst] [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr count
    }
    set chain_count [llength $chains]
    if {$count < $chain_count} {
        error "scan_stitch_branch_chains: $count scan flops for $chain_count chains"
    }

    # Items to share out by x: each gated unit whole, each free flop alone.
    set items {}
    dict for {branch flops} $branches {
        if {$branch eq ""} {
            foreach flop $flops {
                lappend items [list [lindex $flop 1] free [list $flop]]
            }
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $flops {
            set sum_x [expr {$sum_x + [lindex $flop 1]}]
            set sum_y [expr {$sum_y + [lindex $flop 2]}]
        }
        set n [llength $flops]
        lappend items [list [expr {$sum_x / $n}] [list gated [expr {$sum_y / $n}]] $flops]
    }

    set chain 0
    set taken 0
    set shares [lrepeat $chain_count {}]
    foreach item [lsort -real -index 0 $items] {
        lset shares $chain [concat [lindex $shares $chain] [list $item]]
        incr taken [llength [lindex $item 2]]
        if {$chain < $chain_count - 1 && $taken >= ($chain + 1) * $count / $chain_count} {
            incr chain
        }
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set free {}
        set units {}
        foreach item [lindex $shares $chain] {
            lassign $item x kind flops
            if {$kind eq "free"} {
                lappend free {*}$flops
            } else {
                lappend units [list $flops $x [lindex $kind 1]]
            }
        }
        set walk [scan_serpentine $free $band]
        set unit_count 0
        foreach unit [scan_serpentine $units $band] {
            lappend walk {*}[scan_serpentine $unit $band]
            incr unit_count
        }
        if {![llength $walk]} {
            error "scan_stitch_branch_chains: chain $chain has no flops"
        }

        # A chain may not end on a synchronizer's first stage.
        set last [llength $walk]
        while {$last > 0 && [regexp {sync/stage1} [[lindex $walk [incr last -1]] getName]]} {}
        set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]

        lassign [lindex $chains $chain] scan_in scan_out
        set previous [scan_input_net $scan_in]
        foreach flop $walk {
            [$flop findITerm SI] connect $previous
            set previous [scan_output_net $flop]
        }
        scan_drive_port $scan_out $previous
        puts [format "scan_stitch_branch_chains: %s to %s through %d flops, %d free and %d clock-gate units" \
            $scan_in $scan_out [llength $walk] [expr {[llength $walk] - [llength [join [lmap unit $units {lindex $unit 0}]]]}] $unit_count]
    }
}

set chains {}
foreach pair $::env(SCAN_CHAINS) {
    lappend chains [split $pair :]
}
scan_stitch_branch_chains $chains
