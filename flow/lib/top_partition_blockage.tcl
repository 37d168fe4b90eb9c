# PARTITION TOP LAYER
# The global router takes a macro's obstruction on one layer as blocking the layer above as well,
# which leaves the top no M7 over the partitions. Their top layer is therefore blocked here as a
# routing blockage of the top, which the router keeps to its own layer, so that the top can read
# abstracts without that obstruction.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set blocked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set top_level 0
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
                }
            }
        }
    }
    if {$top_level == 0} {
        error "top_partition_blockage: [$master getName] has no pin on a routing layer"
    }
    set layer [$tech findRoutingLayer $top_level]
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr blocked
}
if {$blocked == 0} {
    error "top_partition_blockage: no partition found"
}
puts "top_partition_blockage: [$layer getName] blocked over $blocked partitions"
