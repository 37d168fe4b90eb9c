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

# NEAREST ROW
# The row whose middle lies nearest to y among those that cross x.
proc clock_nearest_row {block x y} {
    set nearest ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $row
            set best $distance
        }
    }
    if {$nearest eq ""} {
        set dbu [$block getDbUnitsPerMicron]
        error "clock tree: no row crosses x [expr {$x / double($dbu)}] um"
    }
    return $nearest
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
# one is then given whichever of the cells brings the probe closest, or taken out again if the
# probe was closer without it, since one step is about as large as the spread allowed between taps.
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
        set before $arrival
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
    if {abs($before - $target) < $best} {
        clock_remove_ahead $block $head
        incr count -1
        set best_cell none
    } else {
        $head swapMaster [[ord::get_db] findMaster $best_cell]
        $head setDoNotTouch 1
    }
    clock_update
    set arrival [{*}$probe]
    puts [format "clock_balance: %d buffers ahead of %s, last %s, %.1f ps against %.1f ps" $count \
        [$root getName] $best_cell $arrival $target]
    return $arrival
}

# A buffer from clock_insert_ahead taken out again, its load back on the net that drove it.
proc clock_remove_ahead {block buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set inner [$iterm getNet]
        }
    }
    foreach iterm [$inner getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $kept
        }
    }
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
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
    foreach root [clock_top_roots $block] {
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

# The roots of the top's own trees, in name order.
proc clock_top_roots {block} {
    set roots {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_(io|core_[a-z]+)_root$} [$inst getName]]} {
            lappend roots [$inst getName]
        }
    }
    if {"clock_io_root" ni $roots || [llength $roots] < 2} {
        error "clock tree: no port flop root or no core root among '$roots'"
    }
    return [lsort $roots]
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

# ROOT WIRES
# The tree builder puts a tree's first buffer at the middle of its sinks, and the root stays at the
# mouth. In trial top-8d the east root reached that buffer over one 140 um wire (3.8 kohm), which
# read 63 ps and 211 ps of slew at the global route against 52 ps for the whole stage at the tree.
# Repeaters go in along the wire, along the channel first, at most the given distance apart.
proc clock_repeat_root_wire {block root cell distance prefix} {
    set net [clock_root_net $block $root]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        puts "clock_balance: $root drives [llength $loads] loads and gets no repeater"
        return 0
    }
    set load [lindex $loads 0]
    lassign [[$block findInst $root] getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(0, int(ceil($length / ($distance * double([$block getDbUnitsPerMicron])))) - 1)}]
    set input $net
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1.0)}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
        }
        set output [odb::dbNet_create $block ${prefix}_${index}_net]
        clock_buffer $block $cell ${prefix}_$index $x $y $input $output
        set input $output
    }
    if {$count > 0} {
        set inst [$load getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $load disconnect
        $load connect $input
        $inst setDoNotTouch $kept
    }
    puts [format "clock_balance: %d repeaters on the %.1f um wire from %s" $count \
        [expr {$length / double([$block getDbUnitsPerMicron])}] $root]
    return $count
}

# FAR SINKS
# A flop that the tree builder hung on a leaf net far from the net's driver gets a buffer beside it,
# fed from the driver's input net, so that it keeps its level of the tree. In run top-final7 one bus
# station flop, 121 um from its leaf buffer, had 90.3 ps of clock slew at TT against 60 ps. The long
# wire then hangs on the driver's own driver, and a delay cell there was too weak for it (60 ps and
# 106 ps of slew in trial top-8a), so such a cell takes the tree's buffer. Fed from the driver's
# output, the new buffer came 25 to 30 ps after its group (trial top-8b). Behind a clock gate the
# flop keeps its driver.
# Far flops on one feeding net that lie within the cluster span of each other share one buffer, and
# a buffer for a few flops is the small cell. In run top-final9 every far flop had a BUFx12f of its
# own, 66 of them side by side in the band channel's station rows, each drawing up to 31 uW at the
# end of a slow feeding wire, and the rows dropped 2.05% on VSS against 1.5%.
proc clock_split_far_sinks {block root_net cell small_cell small_loads distance span prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($distance * $dbu)}]
    set groups [dict create]
    set far 0
    foreach sink [clock_sinks $root_net] {
        set inst [$block findInst [file dirname $sink]]
        set iterm [$inst findITerm [file tail $sink]]
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
            continue
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            puts "clock_balance: $sink lies far from [$driver getName], which is no buffer, and keeps its driver"
            continue
        }
        set input_net [[$driver findITerm A] getNet]
        set feeder [[$input_net getFirstOutput] getInst]
        if {[[$feeder getMaster] getName] eq $::env(HTREE_DELAY_BUFFER)} {
            $feeder setDoNotTouch 0
            $feeder swapMaster [[ord::get_db] findMaster $cell]
            $feeder setDoNotTouch 1
        }
        dict lappend groups [$input_net getName] [list $x $y $iterm]
        incr far
    }

    # Clusters are taken in order of x, each growing while its bounding box stays within the span.
    set reach [expr {round($span * $dbu)}]
    set count 0
    dict for {net_name members} $groups {
        set input_net [$block findNet $net_name]
        set clusters {}
        set cluster {}
        foreach member [lsort -integer -index 0 $members] {
            set trial [concat $cluster [list $member]]
            set xs [lmap item $trial {lindex $item 0}]
            set ys [lmap item $trial {lindex $item 1}]
            set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {[llength $cluster] && $size > $reach} {
                lappend clusters $cluster
                set trial [list $member]
            }
            set cluster $trial
        }
        lappend clusters $cluster

        foreach cluster $clusters {
            set xs [lmap item $cluster {lindex $item 0}]
            set ys [lmap item $cluster {lindex $item 1}]
            set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $cluster])}]
            set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $cluster])}]
            set buffer_cell [expr {[llength $cluster] <= $small_loads ? $small_cell : $cell}]
            set leaf_net [odb::dbNet_create $block ${prefix}_[incr count]_net]
            clock_buffer $block $buffer_cell ${prefix}_$count $x $y $input_net $leaf_net
            foreach item $cluster {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $leaf_net
            }
        }
    }
    puts "clock_balance: $far sinks below [$root_net getName] more than $distance um from their driver given $count buffers"
    return $count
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

# DESIGNED ROUTES
# The H-tree's nets are given routes of their own after every global route, so that they run on
# M6 and M7 whatever the congestion passes do. In run top-final6 those passes moved the east arm
# from M6 onto M2 to M4, with the clock layers set. Each run is checked against the blockages on
# its layer. A pin is entered at the place that the router gives it.
proc clock_route_layer {tech direction} {
    foreach name [list $::env(MIN_CLK_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] {
        if {[[$tech findLayer $name] getDirection] eq $direction} {
            return $name
        }
    }
    error "clock routes: no $direction layer between $::env(MIN_CLK_ROUTING_LAYER) and $::env(MAX_ROUTING_LAYER)"
}

proc clock_route_pins {file} {
    grt::write_pin_locations $file
    set pins [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[llength $line] == 3} {
            dict set pins [string map {\\ ""} [lindex $line 0]] [lrange $line 1 2]
        }
    }
    close $in
    return $pins
}

proc clock_route_point {pins iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set name [string map {\\ ""} $name]
    if {![dict exists $pins $name]} {
        error "clock routes: the router gives no place for $name"
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    return [list {*}[dict get $pins $name] $layer]
}

# A change of layer between two waypoints is a via stack, a change of x or y a run on one layer.
proc clock_route_segments {tech waypoints} {
    set segments {}
    lassign [lindex $waypoints 0] x y layer
    foreach point [lrange $waypoints 1 end] {
        lassign $point next_x next_y next_layer
        if {$next_layer ne $layer} {
            if {$next_x != $x || $next_y != $y} {
                error "clock routes: a via from $layer to $next_layer also moves"
            }
            set level [[$tech findLayer $layer] getRoutingLevel]
            set last [[$tech findLayer $next_layer] getRoutingLevel]
            set step [expr {$last > $level ? 1 : -1}]
            while {$level != $last} {
                set next_level [expr {$level + $step}]
                lappend segments [list $x $y [[$tech findRoutingLayer $level] getName] \
                    $x $y [[$tech findRoutingLayer $next_level] getName]]
                set level $next_level
            }
        } elseif {$next_x != $x || $next_y != $y} {
            if {$next_x != $x && $next_y != $y} {
                error "clock routes: a run from $x $y to $next_x $next_y on $layer is not straight"
            }
            lappend segments [list $x $y $layer $next_x $next_y $layer]
        }
        lassign $point x y layer
    }
    return $segments
}

# The gcell row centre nearest to value, on the far side of an outline from it.
proc clock_route_outside {block value low high step} {
    set lines [[$block getGCellGrid] getGridY]
    set centres [lmap lower [lrange $lines 0 end-1] upper [lrange $lines 1 end] {expr {($lower + $upper) / 2}}]
    set index [lsearch -exact -integer $centres $value]
    if {$index < 0} {
        error "clock routes: $value is no gcell row centre"
    }
    while {[lindex $centres $index] >= $low && [lindex $centres $index] <= $high} {
        incr index $step
    }
    return [lindex $centres $index]
}

proc clock_route_check {block tech segments net_name} {
    set grid [$block getGCellGrid]
    set half [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / 2}]
    foreach segment $segments {
        lassign $segment x0 y0 layer x1 y1
        if {$x0 == $x1 && $y0 == $y1} {
            continue
        }
        set run_xmin [expr {min($x0, $x1) - $half}]
        set run_xmax [expr {max($x0, $x1) + $half}]
        set run_ymin [expr {min($y0, $y1) - $half}]
        set run_ymax [expr {max($y0, $y1) + $half}]
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$box xMin] < $run_xmax && [$box xMax] > $run_xmin && [$box yMin] < $run_ymax && [$box yMax] > $run_ymin} {
                error "clock routes: $net_name runs on $layer through the blockage at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}

proc clock_route_htree {block file} {
    set tech [ord::get_db_tech]
    set across [clock_route_layer $tech HORIZONTAL]
    set upright [clock_route_layer $tech VERTICAL]
    set pins [clock_route_pins $file.pins]
    set designs [dict create]

    # Trunk: up the centre channel, then along the mouth's rows to each load.
    set net [[[$block findInst clock_htree_trunk] findITerm Y] getNet]
    lassign [clock_route_point $pins [$net getFirstOutput]] x0 y0 l0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [clock_route_point $pins $iterm]
        }
    }
    set terms [dict create [$net getName] [concat [list "$x0 $y0 $l0"] $loads]]
    set path [list "$x0 $y0 $l0" "$x0 $y0 $upright"]
    foreach y [lsort -integer -unique [lmap load $loads {lindex $load 1}]] {
        lappend path "$x0 $y $upright"
    }
    set paths [list $path]
    foreach load $loads {
        lassign $load x1 y1 l1
        lappend paths [list "$x0 $y1 $upright" "$x0 $y1 $across" "$x1 $y1 $across" "$x1 $y1 $l1"]
    }
    dict set designs [$net getName] $paths

    # Arms and nodes: along the band channel, then up or down to the next buffer.
    foreach name {west_arm east_arm west_node east_node} {
        set net [$block findNet clock_htree_$name]
        lassign [clock_route_point $pins [$net getFirstOutput]] x0 y0 l0
        set paths {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [clock_route_point $pins $iterm] x1 y1 l1
                lappend paths [list "$x0 $y0 $l0" "$x0 $y0 $across" "$x1 $y0 $across" "$x1 $y0 $upright" \
                    "$x1 $y1 $upright" "$x1 $y1 $l1"]
                dict lappend terms [$net getName] "$x0 $y0 $l0" "$x1 $y1 $l1"
            }
        }
        dict set designs [$net getName] $paths
    }

    # Taps: up or down to the channel beside each partition, and onto its pin there.
    foreach net [$block getNets] {
        if {![regexp {^clock_(htree|branch)_.+_tap$} [$net getName]]} {
            continue
        }
        lassign [clock_route_point $pins [$net getFirstOutput]] x0 y0 l0
        set paths {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [clock_route_point $pins $iterm] x1 y1 l1
            set outline [[$iterm getInst] getBBox]
            set y2 [clock_route_outside $block $y1 [$outline yMin] [$outline yMax] [expr {$y1 > $y0 ? -1 : 1}]]
            lappend paths [list "$x0 $y0 $l0" "$x0 $y0 $across" "$x1 $y0 $across" "$x1 $y0 $upright" \
                "$x1 $y2 $upright" "$x1 $y2 $l1" "$x1 $y1 $l1"]
            dict lappend terms [$net getName] "$x0 $y0 $l0" "$x1 $y1 $l1"
        }
        dict set designs [$net getName] $paths
    }

    set grid [$block getGCellGrid]
    set half [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / 2}]
    set routed [dict create]
    dict for {name paths} $designs {
        set segments {}
        foreach path $paths {
            foreach segment [clock_route_segments $tech $path] {
                if {$segment ni $segments} {
                    lappend segments $segment
                }
            }
        }
        clock_route_check $block $tech $segments $name
        dict set routed $name $segments
    }

    # Reading segments replaces every route, so the router's own are written out and read back
    # with the H-tree's in their place.
    write_global_route_segments $file.router
    set in [open $file.router]
    set out [open $file w]
    set skip 0
    set written {}
    while {[gets $in line] >= 0} {
        if {$skip} {
            set skip [expr {$line ne ")"}]
            continue
        }
        if {[dict exists $routed $line]} {
            gets $in
            set skip 1
            continue
        }
        puts $out $line
    }
    close $in
    dict for {name segments} $routed {
        puts $out $name
        puts $out "("
        foreach segment $segments {
            puts $out [join $segment " "]
        }
        puts $out ")"
    }
    close $out
    read_global_route_segments $file

    # The router keeps its own guides in the database, so they are written again from the routes.
    dict for {name segments} $routed {
        set net [$block findNet $name]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach segment $segments {
            lassign $segment x0 y0 l0 x1 y1 l1
            set box [odb::new_Rect [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
            set lower [$tech findLayer $l0]
            set upper [$tech findLayer $l1]
            if {[$upper getRoutingLevel] < [$lower getRoutingLevel]} {
                lassign [list $upper $lower] lower upper
            }
            set guide [odb::dbGuide_create $net $lower $upper $box 0]
            foreach term [dict get $terms $name] {
                lassign $term x y layer
                if {$layer eq [$lower getName] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    $guide setIsConnectedToTerm 1
                }
            }
        }
    }
    return [dict keys $designs]
}
