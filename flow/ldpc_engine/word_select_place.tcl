source [file join [file dirname [info script]] word_select.tcl]

# WORD SELECTION PLACEMENT
# Each slot's word selection gates are set down ahead of global placement, spread evenly over the
# top rows of the strip under that slot's own RAM pair, and held there while the rest is placed.
# Left free, the placer drew all four slots' selections into the rotator slot, so about 1,300 raw
# RAM words and their buffers crossed the register file columns on M6, and the selected words
# then came down through the slot's south edge. A fence does the same in principle, but global
# placement computed a negative free area for it and diverged (GPL-0305).
set band_rows 12

# Free sites in a band, one gate wide, in x order and then y order.
proc band_places {x_min y_min x_max y_max width} {
    set block [ord::get_db_block]
    set fixed_boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            lappend fixed_boxes [$inst getBBox]
        }
    }
    set places {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_min || [$box yMax] > $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
            continue
        }
        set site [[$row getSite] getWidth]
        set blocked {}
        foreach fixed $fixed_boxes {
            if {[$fixed yMin] < [$box yMax] && [$fixed yMax] > [$box yMin] &&
                [$fixed xMax] > $x_min && [$fixed xMin] < $x_max} {
                lappend blocked [list [$fixed xMin] [$fixed xMax]]
            }
        }
        set x [expr {[$box xMin] + int(ceil(double(max(0, $x_min - [$box xMin])) / $site)) * $site}]
        set row_end [expr {min([$box xMax], $x_max)}]
        while {$x + $width <= $row_end} {
            set free 1
            foreach span $blocked {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend places [list $x [$box yMin] [$row getOrient]]
                incr x $width
            } else {
                incr x $site
            }
        }
    }
    return [lsort -integer -index 0 [lsort -integer -index 1 $places]]
}

# Every gate takes an evenly spaced place in the band, so that the band is filled to the same
# density. The band's places are returned.
proc hold_gates {gates band name} {
    set width 0
    foreach gate $gates {
        set width [expr {max($width, [[$gate getMaster] getWidth])}]
    }
    set places [band_places {*}$band $width]
    set count [llength $gates]
    if {[llength $places] < $count} {
        error "word_select_place: $name has [llength $places] places for $count gates"
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $places [expr {int($i * [llength $places] / $count)}]] x y orient
        set gate [lindex $gates $i]
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
    }
    puts "word_select_place: $name, $count gates on [llength $places] places"
    return $places
}

for {set slot 0} {$slot < 4} {incr slot} {
    set gates [word_select_gates $slot]
    set places [hold_gates $gates [word_select_band $slot $band_rows] "slot $slot"]

    # select registers
    # Each select register is held on the band place nearest the middle of its 64 gates. Two
    # registers never share a place, while a register may sit on a gate's place until legalization.
    # Left free, the placer kept them in the datapath with the rest of the turn ring, so the selects
    # of the outer slots crossed the block and back on the worst path.
    set registers [word_select_registers $gates]
    set selected 0
    dict for {register driven} $registers {
        incr selected [llength $driven]
    }
    if {$selected != [llength $gates]} {
        error "word_select_place: slot $slot has $selected select inputs traced to a register for [llength $gates] gates"
    }
    dict for {register driven} $registers {
        set x 0
        set y 0
        foreach gate $driven {
            lassign [$gate getLocation] gate_x gate_y
            incr x $gate_x
            incr y $gate_y
        }
        set x [expr {$x / [llength $driven]}]
        set y [expr {$y / [llength $driven]}]
        set distances [lmap place $places {
            expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}
        }]
        set nearest [lindex [lsort -integer -indices $distances] 0]
        lassign [lindex $places $nearest] x y orient
        set places [lreplace $places $nearest $nearest]
        $register setOrient $orient
        $register setLocation $x $y
        $register setPlacementStatus FIRM
    }
    puts "word_select_place: slot $slot, [dict size $registers] select registers"
}

# MERGE GATES
# The gates where the two RAM halves' chained words meet are held in the middle of the strip
# under the rotator slot, 40 rows below its top. Left free, some stood under one half's band, and
# the other half's word crossed 92 um on one small buffer, which the reroute after the hold repair
# made the worst path (-58 ps).
set merge_rows 16
set merge_skip 40
hold_gates [word_merge_gates] [word_merge_band $merge_rows $merge_skip] "merge"
