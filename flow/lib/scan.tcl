# FLOP SWAP
# ASAP7 has no scan flop with an asynchronous reset, and its SDFH cells carry QN only, so every
# flop must be a DFFHQN. The swap keeps each instance name, so register names survive into the
# netlist that the chains are flushed on.
proc scan_swap_flops {{exclude {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [scan_port_net scan_en]
    set swapped 0
    set kept 0

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![regexp {^DFF.*_ASAP7_75t_} $name]} {
            continue
        }
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size flavor]} {
            error "scan_swap_flops: [$inst getName] is a $name, which has no scan equivalent"
        }
        if {$exclude ne "" && [regexp $exclude [$inst getName]]} {
            incr kept
            continue
        }

        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} {
            error "scan_swap_flops: SDFHx${size}_ASAP7_75t_$flavor is not loaded"
        }

        set instance_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $instance_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }

    if {$swapped == 0} {
        error "scan_swap_flops: no flop found"
    }
    puts "scan_swap_flops: $swapped flops swapped to SDFH, $kept left out"
}

# The net on a scan port, created if the logic leaves the port unused.
proc scan_port_net {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "scan: no port $port_name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $port connect $net
    }
    return $net
}

# CHAIN STITCHING
# Flops are split into one group per chain by their x position, and each group is walked in
# bands of rows, alternating direction, from the south edge up. Chains stay within one clock.
proc scan_stitch_chains {chains {band 10.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "scan_stitch_chains: [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set count [llength $flops]
    set chain_count [llength $chains]
    if {$count < $chain_count} {
        error "scan_stitch_chains: $count scan flops for $chain_count chains"
    }

    set flops [lsort -real -index 1 $flops]
    set first 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set last [expr {($chain + 1) * $count / $chain_count - 1}]
        set group [lrange $flops $first $last]
        set first [expr {$last + 1}]

        set walk {}
        foreach flop $group {
            set row [expr {int([lindex $flop 2] / $band)}]
            set x [lindex $flop 1]
            lappend walk [list [lindex $flop 0] $row [expr {$row % 2 ? -$x : $x}]]
        }
        set walk [lsort -integer -index 1 [lsort -real -index 2 $walk]]

        lassign [lindex $chains $chain] scan_in scan_out
        set previous [scan_input_net $scan_in]
        foreach step $walk {
            set flop [lindex $step 0]
            [$flop findITerm SI] connect $previous
            set previous [scan_output_net $flop]
        }
        scan_drive_port $scan_out $previous
        puts "scan_stitch_chains: $scan_in to $scan_out through [llength $walk] flops"
    }
}

# The net that a chain starts from: the port's own net, or the output of its port buffer.
proc scan_input_net {port_name} {
    set net [scan_port_net $port_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[[$inst getMaster] getName] in [scan_buffer_masters]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc scan_output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL. Walk back from the port through any port buffer to
# the tie cell, and move that one load onto the chain's last flop.
proc scan_drive_port {port_name chain_net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set load $port
    set net [$port getNet]
    while {1} {
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} {
            error "scan_drive_port: $port_name has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in [scan_buffer_masters]} {
            set load [$inst findITerm A]
            set net [$load getNet]
            continue
        }
        if {![string match TIELO* $master]} {
            error "scan_drive_port: $port_name is driven by $master, not a tie cell"
        }
        break
    }

    $load disconnect
    if {$load eq $port} {
        set load [scan_port_buffer $port]
    }
    $load connect $chain_net
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# buffer_ports passes over an output that the RTL ties low, so a port that the tie drives directly
# gets the same buffer here, at its pin. Without it the chain's last flop drives the port and the
# top's wire (run engine-final8).
proc scan_port_buffer {port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "scan_port_buffer: BUFx2_ASAP7_75t_L is not loaded"
    }
    set name [string map {[ _ ] {}} [$port getName]]_buffer
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $port connect $net
    [$buffer findITerm Y] connect $net

    set pins [$port getBPins]
    if {[llength $pins] == 0} {
        error "scan_port_buffer: [$port getName] is not placed"
    }
    set box [[lindex $pins 0] getBBox]
    set die [$block getDieArea]
    set x [expr {min(max([$box xMin], [$die xMin]), [$die xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$die yMin]), [$die yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_buffer_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^BUFx[0-9]+[a-z0-9]*_ASAP7_75t_} [$master getName]]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}
