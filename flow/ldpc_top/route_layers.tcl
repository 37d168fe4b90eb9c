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
# The nets below the H-tree are marked as signal nets for the route and as clock nets again once
# it stands (clock_routed.tcl). The router finds clock nets through the timer all the same
# (GRT-0019 counted 613 with 603 marked, run top-final6). It gives the clock layers to those that
# drive no register, so the tree builder's inner nets run on M6 and M7 and the leaf nets on the
# signal layers. A net that ends on a partition's clock pin counts as a leaf net, so the tap wires
# are laid with the H-tree's own routes below.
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

# PARTITION SIDE PINS
# The front end's side pins are M4 stubs inside its outline, in a gcell column that lies wholly
# inside it, where M7 is open. The global router overflowed on the M4 edges into that column, ran
# the surplus bits along it on M7 and dropped them onto their pins. The detailed router can join
# such an M7 wire to the pin's M4 only outside the outline, through an M6 jog across the front
# end's straps and the M6 blockage (34 shorts on placed partition views). M7 is therefore blocked
# over each side edge's pin span, as deep as the pin and one 0.57 um gcell, so that every pin is
# reached on its own layer from the channel.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set side_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set side_depth [expr {round(1.2 * $dbu)}]
set side_margin [expr {round(1.0 * $dbu)}]
set side_blocks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set spans [dict create]
    foreach iterm [$inst getITerms] {
        set mpins [[$iterm getMTerm] getMPins]
        if {[llength $mpins] == 0 || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            set side west
        } elseif {[$pin xMax] == [$box xMax]} {
            set side east
        } else {
            continue
        }
        if {[dict exists $spans $side]} {
            lassign [dict get $spans $side] low high
            dict set spans $side [list [expr {min($low, [$pin yMin])}] [expr {max($high, [$pin yMax])}]]
        } else {
            dict set spans $side [list [$pin yMin] [$pin yMax]]
        }
    }
    dict for {side span} $spans {
        lassign $span low high
        if {$side eq "west"} {
            set x0 [$box xMin]
            set x1 [expr {[$box xMin] + $side_depth}]
        } else {
            set x0 [expr {[$box xMax] - $side_depth}]
            set x1 [$box xMax]
        }
        odb::dbObstruction_create $block $side_layer $x0 [expr {$low - $side_margin}] $x1 [expr {$high + $side_margin}]
        incr side_blocks
    }
}
puts "route_layers: [$side_layer getName] blocked over $side_blocks partition side pin spans"

source [file join [file dirname [info script]] .. lib route_incremental.tcl]

# H-TREE ROUTES
# Every global route, the stage's incremental ones included, ends by laying the H-tree's own routes
# again (clock_common.tcl), so that the repairs are timed and the guides written with them.
source [file join [file dirname [info script]] clock_common.tcl]
if {[info commands global_route_without_htree] eq ""} {
    rename global_route global_route_without_htree
    proc global_route {args} {
        global_route_without_htree {*}$args
        if {"-start_incremental" ni $args} {
            set nets [clock_route_htree [ord::get_db_block] [file join $::env(OBJECTS_DIR) clock_htree.segments]]
            puts "route_layers: [llength $nets] H-tree nets laid on their own routes"
        }
    }
}
