source [file join [file dirname [info script]] scan.tcl]

# CLOCK OF A FLOP
# Walk back from the clock pin through clock gates and buffers to the port that drives it.
proc scan_clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            break
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_clock_port: [$flop getName] is clocked through $master"
        }
    }
    error "scan_clock_port: no clock port found for [$flop getName]"
}

# CHAINS BY CLOCK
# Each chain takes every scan flop of one clock, walked in bands of rows from the south edge up.
# A chain may not end on a synchronizer's first stage, so such a flop is moved off the end.
proc scan_stitch_clock_chains {chains {band 10.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "scan_stitch_clock_chains: [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        set row [expr {int($y / $dbu / $band)}]
        set x [expr {double($x) / $dbu}]
        dict lappend groups [scan_clock_port $inst] [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }

    foreach chain $chains {
        lassign $chain scan_in scan_out clock
        if {![dict exists $groups $clock]} {
            error "scan_stitch_clock_chains: no scan flop on $clock"
        }
        set walk [lsort -integer -index 1 [lsort -real -index 2 [dict get $groups $clock]]]
        dict unset groups $clock

        set last [llength $walk]
        while {[regexp {sync/stage1} [[lindex $walk [incr last -1] 0] getName]]} {}
        set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]

        set previous [scan_input_net $scan_in]
        foreach step $walk {
            set flop [lindex $step 0]
            [$flop findITerm SI] connect $previous
            set previous [scan_output_net $flop]
        }
        scan_drive_port $scan_out $previous
        puts "scan_stitch_clock_chains: $scan_in to $scan_out on $clock through [llength $walk] flops"
    }

    if {[dict size $groups]} {
        error "scan_stitch_clock_chains: no chain for the flops on [dict keys $groups]"
    }
}

set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lappend chains [split $entry :]
}
scan_stitch_clock_chains $chains
