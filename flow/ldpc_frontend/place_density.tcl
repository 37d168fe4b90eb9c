source [file join [file dirname [info script]] .. lib macros.tcl]

# PARTIAL BLOCKAGES
# The global placer leaves the rotators' region west of the middle at 45 to 50% of its rows in
# every trial, and the rest of the block then sits at 60 to 62%, over the specification's local
# limit: the load and unload flops along the north and south edges and the skid FIFO and the
# accumulators' east ends beside the sector buffer. Partial blockages take a share of the rows
# around the rotators for the global placer only, so that it moves cells into them. The detailed
# placer would treat them as full blockages, so they are removed before it runs
# (flow/lib/place_density_release.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set staging_east [expr {double([[[lindex [macros_of_pattern fakeram_256x128 *u_staging*] end] getBBox] xMax]) / $dbu}]
set sector_west [expr {double([[[lindex [macros_of_pattern fakeram_256x128 *u_sector*] 0] getBBox] xMin]) / $dbu}]

# The rotators' region, from 36 to 62 um high and from the staging buffers to 100 um east, stays
# open, and every other part of the rows loses a tenth of its capacity.
set rotator_east 100.0
set rotator_low 36.0
set rotator_high 62.0
partial_blockage $staging_east 0.0 $rotator_east $rotator_low 90
partial_blockage $staging_east $rotator_high $rotator_east $height 90
partial_blockage $rotator_east 0.0 $sector_west $height 90
