# EDGE ROWS
# The lowest row's ground rail would straddle the die's bottom edge, where pdngen leaves it
# unconnected to the straps, so that row is removed before the taps go in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_bottom [[$block getDieArea] yMin]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $die_bottom} {
        odb::dbRow_destroy $row
    }
}

# TAPS
# ASAP7 needs a tap within 30 um of every cell. Rows shorter than 14 um, such as those in macro pin
# channels, would get no tap, so they are cut away.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < 14 * $dbu} {
        error "tapcell: row [$row getName] is shorter than 14 um"
    }
}
