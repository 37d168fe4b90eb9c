# PIN PLACEMENT
# Pins go on the routing tracks of their layer, in the order given, spread evenly from start to
# end along one edge (um from the south-west corner). South and north pins use a vertical layer,
# west and east pins a horizontal one.
proc place_edge_pins {ports edge start end layer_name {depth 0.5}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "place_edge_pins: no layer $layer_name"
    }
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]

    set count [llength $ports]
    if {$count == 0} {
        error "place_edge_pins: no ports for the $edge edge"
    }
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
    set grid [$block findTrackGrid $layer]
    if {$edge in {south north}} {
        set offset [expr {double([lindex [$grid getGridPatternX 0] 0]) / $dbu}]
        set pitch [expr {double([lindex [$grid getGridPatternX 0] 2]) / $dbu}]
    } else {
        set offset [expr {double([lindex [$grid getGridPatternY 0] 0]) / $dbu}]
        set pitch [expr {double([lindex [$grid getGridPatternY 0] 2]) / $dbu}]
    }
    if {$count > 1 && $step < 2 * $pitch} {
        error "place_edge_pins: $count pins in [expr {$end - $start}] um on $layer_name are closer than two tracks"
    }

    set wire [expr {double([$layer getWidth]) / $dbu}]
    set tracks {}
    for {set i 0} {$i < $count} {incr i} {
        lappend tracks [expr {$offset + round(($start + $i * $step - $offset) / $pitch) * $pitch}]
    }
    if {[dict exists $::pin_straps $layer_name]} {
        set tracks [pin_tracks_clear_of_straps $layer_name $tracks $offset $pitch $wire]
    }

    set used {}
    for {set i 0} {$i < $count} {incr i} {
        set along [lindex $tracks $i]
        if {[dict exists $used $along]} {
            error "place_edge_pins: two pins on one track at $along um"
        }
        dict set used $along 1
        switch $edge {
            south { set location [list $along [expr {$depth / 2}]] }
            north { set location [list $along [expr {$height - $depth / 2}]] }
            west  { set location [list [expr {$depth / 2}] $along] }
            east  { set location [list [expr {$width - $depth / 2}] $along] }
            default { error "place_edge_pins: unknown edge $edge" }
        }
        set size [expr {$edge in {south north} ? [list $wire $depth] : [list $depth $wire]}]
        place_pin -pin_name [lindex $ports $i] -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

# SUPPLY STRAPS
# A pin on the layer of the grid's straps must keep clear of them, because the strap ends just
# above or below the pin and breaks the end-of-line rules there. Six front-end pins under M5
# straps were left shorted by the detailed route. An entry gives a layer's strap pair as in the
# block's grid: the first strap's centre, the width, the spacing and the pitch, and optionally the
# clearance between a pin and a strap, which is the spacing when left out.
set ::pin_straps {}

proc pin_under_strap {layer_name along wire} {
    lassign [dict get $::pin_straps $layer_name] offset width spacing pitch clearance
    if {$clearance eq ""} {
        set clearance $spacing
    }
    set low [expr {$offset - $width / 2 - $clearance}]
    set high [expr {$offset + 1.5 * $width + $spacing + $clearance}]
    set position [expr {fmod($along - $low, $pitch)}]
    if {$position < 0} {
        set position [expr {$position + $pitch}]
    }
    return [expr {$position < $high - $low + $wire / 2 || $position > $pitch - $wire / 2}]
}

# The pins are spread again, in order, over the free tracks between the first and the last.
proc pin_tracks_clear_of_straps {layer_name tracks offset pitch wire} {
    set first [lindex $tracks 0]
    set last [lindex $tracks end]
    set free {}
    for {set k 0} {$k <= round(($last - $first) / $pitch)} {incr k} {
        set track [expr {$first + $k * $pitch}]
        if {![pin_under_strap $layer_name $track $wire]} {
            lappend free $track
        }
    }
    set count [llength $tracks]
    if {$count == 1} {
        set track $first
        for {set shift 1} {[pin_under_strap $layer_name $track $wire]} {incr shift} {
            set track [expr {$first + ($shift % 2 ? 1 : -1) * (($shift + 1) / 2) * $pitch}]
        }
        return [list $track]
    }
    if {[llength $free] < 2 * $count - 1} {
        error "place_edge_pins: $count pins need [expr {2 * $count - 1}] tracks clear of the $layer_name straps, [llength $free] are free"
    }
    set spread {}
    for {set i 0} {$i < $count} {incr i} {
        lappend spread [lindex $free [expr {round($i * ([llength $free] - 1.0) / ($count - 1))}]]
    }
    return $spread
}

# The bit names of a port or a bus, in bit order.
proc port_bits {pattern} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        set name [$port getName]
        if {[string match $pattern $name] || [string match "${pattern}\\\[*\\\]" $name]} {
            if {[regexp {\[(\d+)\]$} $name -> bit]} {
                lappend names [list $name $bit]
            } else {
                lappend names [list $name 0]
            }
        }
    }
    if {![llength $names]} {
        error "port_bits: no port matches $pattern"
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -index 0 $names]] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

# Two buses of one width, bit by bit, so that matching bits sit side by side.
proc interleave {first second} {
    if {[llength $first] != [llength $second]} {
        error "interleave: [llength $first] and [llength $second] bits"
    }
    set names {}
    foreach a $first b $second {
        lappend names $a $b
    }
    return $names
}

# Every port must be placed exactly once.
proc check_pins_placed {} {
    set missing {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$port getBPins]] == 0} {
            lappend missing [$port getName]
        }
    }
    if {[llength $missing]} {
        error "check_pins_placed: [llength $missing] ports have no pin: [lrange $missing 0 9]"
    }
}
