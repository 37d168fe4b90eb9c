# GLOBAL ROUTE LAYERS
# The top's cells stand at half density, and the layers above M3 carry only the top's own wires
# and the partitions' pins. With the platform's 0.25 everywhere the lower band channel overflowed
# on M2 and M4 next to the mouth, where the engines' unload buses cross to the bus station.
set_global_routing_layer_adjustment M2 $::env(LOWER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M3 $::env(LOWER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M4 $::env(UPPER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M5 $::env(UPPER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(UPPER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(UPPER_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK NETS
# The router gives every clock net the same layer range, and only the H-tree is meant for M6 and
# M7. The nets below it are routed as signal nets and marked as clock nets again once the route
# stands (clock_routed.tcl). With every clock net on M6 and M7 the band's M6 overflowed, and
# with all of them down to M4 the tap wires went to M5.
set block [ord::get_db_block]
set htree_nets [list [[[$block findInst clock_htree_trunk] findITerm A] getNet]]
foreach net [$block getNets] {
    if {[regexp {^clock_(htree|branch)_} [$net getName]]} {
        lappend htree_nets $net
    }
}
set ::clock_leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && $net ni $htree_nets} {
        $net setSigType SIGNAL
        lappend ::clock_leaf_nets [$net getName]
    }
}
puts "route_layers: [llength $::clock_leaf_nets] clock nets below the H-tree routed as signal nets"
