source [file join [file dirname [info script]] .. lib macros.tcl]

# PARTIAL BLOCKAGE AT THE EAST CORRIDOR'S MOUTH
# The east register file column's nets and the slot's wiring come down the 4 um corridor west of
# the column and fan out into the strip below its end. In run engine-final12 every router marker
# that the 40 passes left (8), the 5 LVS shorts and the one deck marker lay 5 to 9 um below that
# end, at x 107.9 to 113.9 um, y 15.6 to 19.7 um, among M2 to M4 wires to the cells there and the
# rail stacks of two M5 strap pairs. The rows there held 53 to 55% of cells at placement, as much
# as the rest of the strip. A partial blockage holds the global placer to 40% under the corridor's
# end and the column, from the strip's bus-pin registers up to the corridor, so that fewer cell
# pins compete for the tracks of the fan-out. It comes off before the detailed placement
# (flow/lib/place_density_release.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
lassign [macro_size fakeregfile_64x64] file_width file_height
set file_pitch [expr {ceil($file_height / 0.048) * 0.048}]

# The corridor ends 6 um below the column (floorplan.tcl), the column's west edge is the
# corridor's east edge, and the blockage reaches 2 um west of the corridor.
set column_x [expr {double([[[lindex [macros_of fakeregfile_64x64] 1] getBBox] xMin]) / $dbu}]
set corridor_end [expr {$height - 3 * $file_pitch - 6.0}]
partial_blockage [expr {$column_x - 6.0}] 8.0 [expr {$column_x + $file_width}] $corridor_end 40
