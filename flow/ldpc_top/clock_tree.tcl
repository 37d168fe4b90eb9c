source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# H-TREE CLOCK
# The H-tree clock is the one whose pin reaches the partitions. Every other clock gets a stock tree.
set htree_clock ""
foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set htree_clock [get_name $clock]
            set clock_port $port
        }
    }
}
if {$htree_clock eq ""} {
    error "clock_tree: no clock reaches a partition"
}
set clock_net [$clock_port getNet]
set period [get_property [get_clocks $htree_clock] period]
lassign [clock_pin_centre [lindex [$clock_port getBPins] 0]] port_x port_y

# TAPS
# The partition type with four instances takes the H. Each other partition gets a branch of its own.
set taps [dict create]
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        dict lappend taps [$master getName] $iterm
    }
}
set corner_taps {}
set branch_taps {}
dict for {master iterms} $taps {
    if {[llength $iterms] == 4} {
        set corner_taps $iterms
    } else {
        lappend branch_taps {*}$iterms
    }
}
if {[llength $corner_taps] != 4} {
    error "clock_tree: no partition type with four instances on $htree_clock"
}

set tap_xs {}
set tap_ys {}
foreach iterm $corner_taps {
    lassign [clock_pin_centre $iterm] x y
    lappend tap_xs $x
    lappend tap_ys $y
}
set west_x [tcl::mathfunc::min {*}$tap_xs]
set east_x [tcl::mathfunc::max {*}$tap_xs]
set lower_y [tcl::mathfunc::min {*}$tap_ys]
set upper_y [tcl::mathfunc::max {*}$tap_ys]
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_y [expr {($lower_y + $upper_y) / 2}]

# The H is only symmetric if the pin sits on the taps' centre line.
if {abs($centre_x - $port_x) > 2 * $dbu} {
    error "clock_tree: $htree_clock pin at x [expr {$port_x / $dbu}] um is off the taps' centre line [expr {$centre_x / $dbu}] um"
}

# MOUTH
# The trunk runs up the centre channel on M7 to the band channel above the lower partitions, whose
# middle holds the mouth buffers. The channel ends at the lowest macro edge above the lower taps.
set channel_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] > $lower_y && [$box xMin] <= $port_x && [$box xMax] >= $port_x} {
        set channel_top [expr {min($channel_top, [$box yMin])}]
    }
}
set mouth_y [expr {($lower_y + $channel_top) / 2}]
clock_check_row $block $port_x $mouth_y "the trunk's mouth"
clock_check_row $block $west_x $centre_y "the west node"
clock_check_row $block $east_x $centre_y "the east node"

# TRUNK
# The pin's driver would carry the whole trunk, so a buffer on the row at the foot of the centre
# channel (laid by pdn.tcl) takes it over there, on the sites under the pin. The row's blockage
# is opened for the buffer only. Every load of the pin moves to the buffer's output.
set trunk_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $port_x && [$box xMax] >= $port_x && [$box yMax] < $mouth_y} {
        if {$trunk_row eq "" || [$box yMin] < [[$trunk_row getBBox] yMin]} {
            set trunk_row $row
        }
    }
}
if {$trunk_row eq ""} {
    error "clock_tree: no row below the mouth for the trunk buffer"
}
set row_box [$trunk_row getBBox]
set site_width [[$trunk_row getSite] getWidth]
set trunk_width [[[ord::get_db] findMaster $::env(HTREE_TRUNK_BUFFER)] getWidth]
set trunk_x [expr {[$row_box xMin] + $site_width * round(($port_x - $trunk_width / 2.0 - [$row_box xMin]) / $site_width)}]
set opened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $trunk_x && [$box xMax] >= $trunk_x + $trunk_width && [$box yMin] == [$row_box yMin]} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        odb::dbBlockage_destroy $blockage
        odb::dbBlockage_create $block $x1 $y1 $trunk_x $y2
        odb::dbBlockage_create $block [expr {$trunk_x + $trunk_width}] $y1 $x2 $y2
        incr opened
    }
}
if {$opened != 1} {
    error "clock_tree: no blockage on the trunk row to open for the buffer"
}
set trunk [odb::dbNet_create $block clock_htree_trunk_net]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
}
set trunk_buffer [clock_buffer $block $::env(HTREE_TRUNK_BUFFER) clock_htree_trunk $trunk_x [$row_box yMin] \
    $clock_net $trunk]
$trunk_buffer setOrient [$trunk_row getOrient]
$trunk_buffer setLocation $trunk_x [$row_box yMin]
$trunk_buffer setPlacementStatus FIRM
set clock_net $trunk

# H-TREE
# Two mouth buffers drive one arm each, along the band channel on M6 and up to the nodes on M7.
# Driven by one buffer, the arms were one net whose branch point the router put over the front
# end, where M6 is blocked. Each node sits halfway between its two engines, so the four node wires
# are equal.
set buffer $::env(HTREE_BUFFER)
set west_arm [odb::dbNet_create $block clock_htree_west_arm]
set east_arm [odb::dbNet_create $block clock_htree_east_arm]
set west_node [odb::dbNet_create $block clock_htree_west_node]
set east_node [odb::dbNet_create $block clock_htree_east_node]
clock_buffer $block $buffer clock_htree_west_mouth $port_x $mouth_y $clock_net $west_arm
clock_buffer $block $buffer clock_htree_east_mouth $port_x $mouth_y $clock_net $east_arm
clock_buffer $block $buffer clock_htree_west $west_x $centre_y $west_arm $west_node
clock_buffer $block $buffer clock_htree_east $east_x $centre_y $east_arm $east_node

# TAP BUFFERS
# Each engine pin gets a buffer of its own on the channel row nearest to it, so that only the
# channel crossing lies between the last buffer and the pin. Driven from the node over about 52 um
# of M7, the pins saw an 87 to 90 ps edge at SS (run top-final11), against the clock-pin edge
# budget of the partitions.
foreach iterm $corner_taps {
    lassign [clock_pin_centre $iterm] x y
    set name [[$iterm getInst] getName]
    set row [clock_nearest_row $block $x $y]
    set tap [odb::dbNet_create $block clock_htree_${name}_tap]
    clock_buffer $block $buffer clock_htree_$name $x [[$row getBBox] yMin] \
        [expr {$x < $centre_x ? $west_node : $east_node}] $tap
    $iterm disconnect
    $iterm connect $tap
}

# PARTITION BRANCHES
# Each other partition is fed from the trunk at the mouth. Its delay is matched to the H after the
# tree is built, by buffers added in front of this one.
foreach iterm $branch_taps {
    lassign [clock_pin_centre $iterm] x y
    set name [[$iterm getInst] getName]
    set tap [odb::dbNet_create $block clock_branch_${name}_tap]
    clock_buffer $block $buffer clock_branch_$name $x $mouth_y $clock_net $tap
    $iterm disconnect
    $iterm connect $tap
}

# PORT FLOPS
# The flops on the streaming ports' paths hang on a root of their own, so that their tree is
# levelled apart from the rest. The other sinks hang on a root for each side of the pin. With one
# root for them all, the tree builder put its first buffer 93 um east of the mouth, at the sinks'
# centroid, and the west half's clock ran there and back, which made that tree's first stages 65 ps
# slower at the global route than at the tree (trial top-8b).
set io_inputs {}
set io_outputs {}
foreach pattern $::env(CLOCK_IO_PORTS) {
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} {
            lappend io_inputs $port
        } else {
            lappend io_outputs $port
        }
    }
}
if {[llength $io_inputs] == 0 || [llength $io_outputs] == 0} {
    error "clock_tree: CLOCK_IO_PORTS gives no input or no output"
}
set io_flops [dict create]
foreach pin [concat [get_fanout -from $io_inputs -endpoints_only -flat] \
        [get_fanin -to $io_outputs -startpoints_only -flat]] {
    if {[string first / [get_full_name $pin]] >= 0} {
        dict set io_flops [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
}

set io_net [odb::dbNet_create $block clock_io]
set west_net [odb::dbNet_create $block clock_core_west]
set east_net [odb::dbNet_create $block clock_core_east]
set io_count 0
set core_count 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_* [$inst getName]]} {
        continue
    }
    $iterm disconnect
    if {[dict exists $io_flops [$inst getName]]} {
        $iterm connect $io_net
        incr io_count
    } else {
        lassign [$inst getLocation] x y
        $iterm connect [expr {$x < $port_x ? $west_net : $east_net}]
        incr core_count
    }
}
if {$io_count == 0} {
    error "clock_tree: no port flop found on $htree_clock"
}
clock_buffer $block $buffer clock_io_root $port_x $mouth_y $clock_net $io_net
clock_buffer $block $buffer clock_core_west_root $port_x $mouth_y $clock_net $west_net
clock_buffer $block $buffer clock_core_east_root $port_x $mouth_y $clock_net $east_net
puts "clock_tree: $io_count port flops and $core_count other sinks of $htree_clock"

# The new buffers are legalized and fixed before the tree is built, because the tree builder moves
# a root to the middle of its flops and its clock repair clones a root whose flops lie far apart.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# FAST PORT PATHS
# Every cell between these ports and their flops is taken in LVT, because the port's budget leaves
# no room for RVT once the flops sit at the port flops' insertion. Holding them with dont_touch
# stopped the hold repair (RSZ-3009) on a net that one of them shares.
set fast_cells 0
foreach port $::env(CLOCK_FAST_PORTS) {
    foreach cell [get_fanin -to [get_ports $port] -flat -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
            continue
        }
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L lvt_name]} {
            set master [[ord::get_db] findMaster $lvt_name]
            if {$master eq "NULL"} {
                error "clock_tree: no LVT cell $lvt_name for [$inst getName]"
            }
            $inst swapMaster $master
        }
        incr fast_cells
    }
}
if {$fast_cells == 0} {
    error "clock_tree: no cell found behind $::env(CLOCK_FAST_PORTS)"
}
puts "clock_tree: $fast_cells cells behind $::env(CLOCK_FAST_PORTS) in LVT"

# TREE BUILDER CLOCKS
# The tree builder rebuilds every net below a clock's source, the H-tree included. For the build
# the H-tree clock is replaced by one clock on each root, and the real one is restored afterwards.
delete_clock [get_clocks $htree_clock]
foreach root [clock_top_roots $block] {
    create_clock -name $root -period $period [get_pins -of_objects [get_cells $root] -filter "direction == output"]
}

# Clock wire RC as extracted (config.mk), in place of the platform's M6 and M7 values.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RESISTANCE) -capacitance $::env(CLOCK_WIRE_CAPACITANCE)
