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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < 14 * $dbu} {
        error "tapcell: row [$row getName] is shorter than 14 um"
    }
}
