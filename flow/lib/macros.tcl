# MACRO QUERIES
# The instances of one master, in name order, so that generate loops keep their order.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        error "macros_of: no instance of $master_name"
    }
    set ordered {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

# The same, narrowed to instance names that match a glob pattern.
proc macros_of_pattern {master_name pattern} {
    set found {}
    foreach inst [macros_of $master_name] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "macros_of_pattern: no $master_name matches $pattern"
    }
    return $found
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# MACRO PLACEMENT
# The lower-left corner of the placed outline goes to x, y (um). The y position is rounded down
# to the M4 track pitch, so that pins on M4 stay on their tracks in R0 and MY.
proc place_macro_fixed {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round(0.048 * $dbu)}]
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {int(floor(round($y * $dbu) / double($pitch))) * $pitch}]
    if {$orient ni {R0 MY}} {
        error "place_macro_fixed: [$inst getName] in $orient would take its pins off the M4 tracks"
    }
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
}

# A hard placement blockage, in um.
proc block_placement {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# A partial blockage, in um, that holds the global placer to the given density (percent) there.
# The detailed placer would treat it as a full blockage, so place_density_release.tcl removes it
# before that runs.
proc partial_blockage {x1 y1 x2 y2 density} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $density
}

# MACRO CHECKS
# Every macro lies inside the core and overlaps no other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            error "check_macros: [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "check_macros: [$inst getName] lies outside the core"
        }
        foreach other $boxes {
            lassign $other name x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                error "check_macros: [$inst getName] overlaps $name"
            }
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "check_macros: [llength $boxes] macros placed"
}

# Rows across a box are cut back to its edges (um), so that the box holds no row at all.
proc cut_rows_across {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set left [expr {round($x1 * $dbu)}]
    set right [expr {round($x2 * $dbu)}]
    set bottom [expr {round($y1 * $dbu)}]
    set top [expr {round($y2 * $dbu)}]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set name [$row getName]
        set sites_left [expr {($left - $origin_x) / $step}]
        set start_right [expr {$origin_x + (($right - $origin_x + $step - 1) / $step) * $step}]
        set sites_right [expr {([$box xMax] - $start_right) / $step}]
        odb::dbRow_destroy $row
        if {$sites_left > 0} {
            odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $sites_left $step
        }
        if {$sites_right > 0} {
            odb::dbRow_create $block ${name}_b $site $start_right $origin_y $orient HORIZONTAL $sites_right $step
        }
        incr cut
    }
    return $cut
}
