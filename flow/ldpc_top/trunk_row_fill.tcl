# TRUNK ROW
# The blockages that kept the placer off the trunk row also keep the filler off it, which left the
# trunk buffer's n-well without a tap in run top-final1. The routes are final here, so the row is
# opened for the filler alone.
set block [ord::get_db_block]
set trunk_row ""
foreach row [$block getRows] {
    if {[$row getName] eq "ROW_trunk"} {
        set trunk_row $row
    }
}
if {$trunk_row eq ""} {
    error "trunk_row_fill: no row ROW_trunk"
}
set row_box [$trunk_row getBBox]
set opened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] >= [$row_box yMin] && [$box yMax] <= [$row_box yMax]
        && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
if {$opened == 0} {
    error "trunk_row_fill: no blockage on the trunk row"
}
puts "trunk_row_fill: $opened blockages removed from the trunk row"
