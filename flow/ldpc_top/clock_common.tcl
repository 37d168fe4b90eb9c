# PIN POSITION
proc clock_pin_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ROW CHECK
proc clock_check_row {block x y what} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    error "clock tree: no row at [expr {$x / $dbu}] [expr {$y / $dbu}] um for $what"
}

# BUFFER
# A buffer from input_net to output_net at x y, which the next detailed placement legalizes. Repair
# keeps off it. The output net is marked as a clock net, or the parasitics estimate would time it
# with the signal wire RC.
proc clock_buffer {block cell name x y input_net output_net} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "clock tree: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $input_net
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $output_net
        }
    }
    $output_net setSigType CLOCK
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $inst
}

# CLOCK ARRIVAL
# The latest rising arrival at a pin in ps, with the derates and the propagated tree.
proc clock_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
        set time [sta::time_sta_ui [[$paths next] arrival]]
        if {$arrival eq "" || $time > $arrival} {
            set arrival $time
        }
    }
    $paths finish
    if {$arrival eq ""} {
        error "clock tree: no clock arrives at $pin_name"
    }
    return $arrival
}

# TIMING UPDATE
proc clock_update {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# SINKS BELOW A NET
# Flop clock pins reached from a net through buffers, inverters and clock gates.
proc clock_sinks {net} {
    set registers [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $registers $name] || [[$inst getMaster] isBlock]} {
                lappend sinks $name
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# ARRIVALS OF A GROUP
# Minimum, mean and maximum of the latest rising arrivals at the pins, in ps.
proc clock_spread {pins} {
    if {[llength $pins] == 0} {
        error "clock tree: no sink to measure"
    }
    set arrivals [lmap pin $pins {clock_arrival $pin}]
    return [list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals]]
}

proc clock_mean {pins} {
    return [lindex [clock_spread $pins] 1]
}

# DELAY AHEAD OF A BUFFER
# A new buffer between the buffer's input and the net that drove it, at the same place.
proc clock_insert_ahead {block inst cell name} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set net [$input getNet]
    set new_net [odb::dbNet_create $block ${name}_net]
    lassign [$inst getLocation] x y
    set buffer [clock_buffer $block $cell $name $x $y $net $new_net]
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $new_net
    $inst setDoNotTouch 1
    return $buffer
}

# DELAY MATCHING
# Buffers of the first cell go in ahead of the root until the probe reaches the target. The last
# one is then given whichever of the cells brings the probe closest, since one step is about as
# large as the spread allowed between taps.
proc clock_match {block root target probe cells prefix} {
    set arrival [{*}$probe]
    if {$arrival >= $target} {
        puts [format "clock_balance: %s already at %.1f ps against %.1f ps" [$root getName] $arrival $target]
        return $arrival
    }
    set head $root
    set count 0
    while {$arrival < $target} {
        if {[incr count] > 40} {
            error "clock_balance: [$root getName] still [expr {$target - $arrival}] ps early after 40 buffers"
        }
        set head [clock_insert_ahead $block $head [lindex $cells 0] ${prefix}_$count]
        clock_update
        set arrival [{*}$probe]
    }
    set best_cell [[$head getMaster] getName]
    set best [expr {abs($arrival - $target)}]
    $head setDoNotTouch 0
    foreach cell $cells {
        $head swapMaster [[ord::get_db] findMaster $cell]
        clock_update
        set error [expr {abs([{*}$probe] - $target)}]
        if {$error < $best} {
            set best $error
            set best_cell $cell
        }
    }
    $head swapMaster [[ord::get_db] findMaster $best_cell]
    $head setDoNotTouch 1
    clock_update
    set arrival [{*}$probe]
    puts [format "clock_balance: %d buffers ahead of %s, last %s, %.1f ps against %.1f ps" $count \
        [$root getName] $best_cell $arrival $target]
    return $arrival
}

# TAP REPORT
# The partitions' registers are counted at their tap plus the insertion that their views give.
proc clock_report {block file stage} {
    set taps {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [string match clock_*_tap [[$iterm getNet] getName]]} {
                lappend taps "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set out [open $file w]
    puts $out "# $stage, SS, latest rising arrival from the clock pin in ps"
    set arrivals {}
    foreach tap [lsort $taps] {
        set arrival [clock_arrival $tap]
        lappend arrivals $arrival
        puts $out [format "tap %-22s %7.1f" $tap $arrival]
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {$last - $first}]
    puts $out [format "tap_spread %.1f" $spread]

    puts $out "# group, sinks, earliest, mean and latest arrival in ps"
    set insertion $::env(CLOCK_PARTITION_INSERTION)
    set lows [list [expr {$first + $insertion}]]
    set highs [list [expr {$last + $insertion}]]
    puts $out [format "%-18s %5s %7.1f %7.1f %7.1f" partition_flops [llength $taps] [expr {$first + $insertion}] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $insertion}] [expr {$last + $insertion}]]
    foreach root {clock_io_root clock_core_root} {
        set sinks [clock_sinks [clock_root_net $block $root]]
        lassign [clock_spread $sinks] low mean high
        lappend lows $low
        lappend highs $high
        puts $out [format "%-18s %5d %7.1f %7.1f %7.1f" [string map {clock_ "" _root _flops} $root] [llength $sinks] \
            $low $mean $high]
    }
    puts $out [format "core_skew %.1f" [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
    puts $out [format "core_latency_max %.1f" [tcl::mathfunc::max {*}$highs]]

    foreach clock [all_clocks] {
        set net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
        set sinks [clock_sinks $net]
        set partitions 0
        foreach sink $sinks {
            if {[[[$block findInst [file dirname $sink]] getMaster] isBlock]} {
                incr partitions
            }
        }
        if {$partitions > 0 || [llength $sinks] == 0} {
            continue
        }
        lassign [clock_spread $sinks] low mean high
        puts $out [format "%-18s %5d %7.1f %7.1f %7.1f" [get_name $clock]_flops [llength $sinks] $low $mean $high]
        puts $out [format "[get_name $clock]_skew %.1f" [expr {$high - $low}]]
    }
    close $out
    puts "clock_report: [llength $taps] taps, spread [format %.1f $spread] ps, written to $file"
    return $spread
}

proc clock_root_net {block name} {
    return [[[$block findInst $name] findITerm [clock_output_name $block $name]] getNet]
}

proc clock_output_name {block inst_name} {
    foreach iterm [[$block findInst $inst_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "clock tree: $inst_name has no output"
}

# LEAF LEVELLING
# The tree builder leaves the gated branches and the repaired long wires late. Each net's flops get
# a driver of their own, where the net also feeds other clock cells, and every such driver is then
# delayed by buffers ahead of it, one a pass, until its latest flop is within the tolerance of the
# latest flop of the tree as built. Only delay is added, so the root is matched to its target
# afterwards.
proc clock_level_leaves {block root_net split_cell cell tolerance prefix} {
    set groups [dict create]
    foreach sink [clock_sinks $root_net] {
        set iterm [[$block findInst [file dirname $sink]] findITerm [file tail $sink]]
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    set count 0
    set heads [dict create]
    dict for {net_name iterms} $groups {
        set net [$block findNet $net_name]
        set driver [[$net getFirstOutput] getInst]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == [llength $iterms]} {
            set head $driver
        } else {
            set leaf_net [odb::dbNet_create $block ${prefix}_[incr count]_net]
            lassign [$driver getLocation] x y
            set head [clock_buffer $block $split_cell ${prefix}_$count $x $y $net $leaf_net]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $leaf_net
            }
        }
        dict set heads [$head getName] [lmap iterm $iterms {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
    }
    clock_update

    set latest [tcl::mathfunc::max {*}[lmap sinks [dict values $heads] {lindex [clock_spread $sinks] 2}]]
    for {set pass 1} {$pass <= 12} {incr pass} {
        set padded 0
        dict for {name sinks} $heads {
            if {[lindex [clock_spread $sinks] 2] < $latest - $tolerance} {
                set head [clock_insert_ahead $block [$block findInst $name] $cell ${prefix}_[incr count]]
                dict unset heads $name
                dict set heads [$head getName] $sinks
                incr padded
            }
        }
        if {$padded == 0} {
            break
        }
        clock_update
    }
    puts [format "clock_balance: %d buffers level %d flop groups below %s to %.1f ps" $count [dict size $heads] \
        [$root_net getName] $latest]
}
