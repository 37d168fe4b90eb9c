# ECO ROUTE STAGE
# Every net that the repair leaves alone is held as special wiring while the changed ones are
# routed. The stage writes 6_1_fill.odb and .sdc for the final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {SDC_FILE RCX_RULES FILL_CELLS ECO_SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN
    ECO_HOLD_SWAP_MARGIN ECO_DETAILED_ROUTE_END_ITERATION ECO_SLEW_BUFFER} {
    if {![env_var_exists_and_non_empty $name]} {
        utl::error FLW 940 "eco_route: $name is not set"
    }
}
if {[llength [env_var_or_empty CORNERS]] < 2} {
    utl::error FLW 941 "eco_route: CORNERS must name the slow and the fast corner"
}

# DESIGN
# The routed SDC is not read. Its port delays refer to a register picked at the clock tree stage,
# and an input delay with a reference pin must not be replaced in OpenSTA, so the block's own SDC
# is read once, on the extracted parasitics, as sign-off reads it.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_route.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
if {![design_is_routed -verbose]} {
    utl::error FLW 942 "eco_route: 5_route.odb has unrouted nets"
}
set block [ord::get_db_block]

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
proc note {line} {
    puts $::report $line
    puts $line
}

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
proc read_extraction {stage} {
    set spef_file $::env(OBJECTS_DIR)/5_4_eco_$stage.spef
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    log_cmd write_spef $spef_file
    file delete $::env(DESIGN_NAME).totCap
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $spef_file
    }
}

proc worst_slack {side} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc report_slack {stage} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            note [format "%s %s %s wns_ps %.1f tns_ps %.1f" $stage $corner $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    note [format "%s violating_endpoints setup %d hold %d" $stage \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    note [format "%s slew_violations %d" $stage [sta::max_slew_violation_count]]
}

# Extraction rewrites every wire of the database as one chain from its driver and drops the
# router's minimum-area patches (RECT in the DEF). Written back so on engine-final7, the block had
# 14,617 M2 minimum-area faults at sign-off. Each wire is therefore copied before the extraction
# and put back once the timer holds the SPEF.
set originals [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set originals $net [list $copy [$wire count]]
}

# The SPEF is read once more after the SDC, because a load that is set after a SPEF is timed
# wrongly until the SPEF is read again.
read_extraction before
set ::clock_tree_built 1
log_cmd read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_before.spef
}

# ROUTED WIRES BACK
dict for {net original} $originals {
    lassign $original copy count
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
    if {[$wire count] != $count} {
        utl::error FLW 952 "eco_route: the wire of [$net getName] came back changed after extraction"
    }
}
note "eco restored_wires [dict size $originals]"
report_slack before

# SNAPSHOT
# Each cell's master, place and pin connections, so that the changed nets can be found after repair.
proc instance_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

# Masters of one footprint, such as the threshold flavours of a cell, have the same pin shapes.
set footprints [dict create]
proc footprint {master_name} {
    global footprints
    if {![dict exists $footprints $master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        set shapes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set footprints $master_name [list [$master getWidth] [$master getHeight] [lsort $shapes]]
    }
    return [dict get $footprints $master_name]
}

# Fillers go before the snapshot, so that new and larger cells find room next to their old place.
log_cmd remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
}

# SLEW
# Each driver of a net over its slew limit takes the SLVT flavour of its cell, which has the same
# footprint, so that the net keeps its route and its extracted parasitics. repair_design timed its
# new nets without any wire (EST-0027) and put weak buffers on long nets. Routed, they drove up to
# 592 ps and cost 39 ps of setup (run engine-eco1). The swaps come before the global router
# follows netlist changes, since it takes the wires off every net of a swapped cell (run
# engine-eco2).
proc slew_drivers {slew_file} {
    report_check_types -max_slew -violators > $slew_file
    set drivers [dict create]
    set stream [open $slew_file]
    foreach line [split [read $stream] "\n"] {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict set drivers [get_cells -of_objects $driver] 1
        }
    }
    close $stream
    return $drivers
}
set slew_drivers [slew_drivers $::env(REPORTS_DIR)/5_4_eco_slew.rpt]

set slew_swaps 0
foreach cell [dict keys $slew_drivers] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} fast_name]} {
        continue
    }
    set fast_master [[ord::get_db] findMaster $fast_name]
    if {$fast_master ne "NULL"} {
        $inst swapMaster $fast_master
        incr slew_swaps
    }
}
note "eco slew_drivers [dict size $slew_drivers] swapped_to_slvt $slew_swaps"

# THRESHOLD SWAPS
# Setup and hold misses are first taken by threshold flavours of the same footprint, cell by cell
# along the failing paths from the endpoint back, so that no net changes. The swaps come before
# the global router follows netlist changes, which takes the wires off every net of a swapped
# cell. In run engine-final14 the hold repair's 7 buffers (hold -2.8 ps at FF) were routed against
# held wires and left 6 router markers after six passes, still 6 to 10 after twenty, and 12
# routing faults and 2 shorts at sign-off. With the hold swaps alone (engine-final15), the setup
# repair's one threshold swap under the global router sent its 2 nets to the route, which left
# 4 markers. A swap is kept only while the other side stays above its margin, or above its worst
# slack where that is lower. Only what this leaves goes to the repairs below.
# Hold swaps aim at ECO_HOLD_SWAP_MARGIN, which costs no cell and no route, and keep setup above
# the same margin or above its worst slack. Flat timing read hold inside two engines 0.3 ps worse
# than the engine alone (run flat-top10, engine +0.2 ps), since the top's clock reaches each
# engine's pin with a spread of its own.
proc flavour {master_name side} {
    if {$side eq "min"} {
        set steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
    } else {
        set steps {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
    }
    foreach {from to} $steps {
        if {[regsub "${from}\$" $master_name $to other]} {
            set master [[ord::get_db] findMaster $other]
            if {$master ne "NULL" && [footprint $other] eq [footprint $master_name]} {
                return $master
            }
        }
    }
    return ""
}

# A path's pins run back through its launch clock's tree. A slower tree buffer mends one hold path
# but moves every register behind it: engine-final16's hold swaps slowed 56 of them and took the
# insertion from 231.4 to 281.7 ps. The clock step's nets carry the CLOCK type.
proc drives_clock {inst} {
    set iterm [$inst getFirstOutput]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return 0
    }
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc swap_thresholds {side target margin} {
    set other [expr {$side eq "min" ? "max" : "min"}]
    set floor [expr {min([worst_slack $other], $margin)}]
    set swaps 0
    for {set round 1} {$round <= 10 && [worst_slack $side] < $target} {incr round} {
        # The paths are read out before any swap, since a swap makes the timer drop them.
        set paths {}
        foreach path [find_timing_paths -path_delay $side -group_path_count 100 \
            -slack_max $target] {
            set cells {}
            foreach pin [lreverse [lrange [[$path path] pins] 0 end-1]] {
                if {[get_property $pin direction] eq "output"} {
                    lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                }
            }
            lappend paths $cells
        }
        set swapped 0
        foreach cells $paths {
            foreach inst $cells {
                set old [$inst getMaster]
                set master [flavour [$old getName] $side]
                if {$master eq "" || [$inst isDoNotTouch] || [drives_clock $inst]} {
                    continue
                }
                $inst swapMaster $master
                if {[worst_slack $other] < $floor} {
                    $inst swapMaster $old
                    continue
                }
                incr swapped
                break
            }
        }
        incr swaps $swapped
        if {$swapped == 0} {
            break
        }
    }
    return $swaps
}

set setup_swaps [swap_thresholds max 0 $::env(ECO_HOLD_SWAP_MARGIN)]
set hold_swaps [swap_thresholds min $::env(ECO_HOLD_SWAP_MARGIN) \
    [expr {max($::env(ECO_SETUP_SLACK_MARGIN), $::env(ECO_HOLD_SWAP_MARGIN))}]]
note [format "eco setup_swaps %d hold_swaps %d setup_after_swaps_ps %.1f hold_after_swaps_ps %.1f" \
    $setup_swaps $hold_swaps [worst_slack max] [worst_slack min]]

# REPAIR
# The global router takes the routing stage's layers and adjustments, and must follow every
# netlist change from here on. Resized without it, the router's callbacks crashed.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
log_cmd global_route -start_incremental

# SLEW BUFFERS
# A net that stays over its slew limit with an SLVT driver is held back by its wire. On
# engine-final21 an INVx3 drove 154 um of route to two buffers (355 ps at SS), and an INVx8 would
# still have given 318 ps. Such a net gets a buffer halfway between its driver and the mean of its
# loads, and both halves are routed again below.
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
foreach cell [dict keys [slew_drivers $::env(REPORTS_DIR)/5_4_eco_slew_after_swaps.rpt]] {
    set driver [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
    set sta_net [get_nets -of_objects $driver]
    set net [sta::sta_to_db_net $sta_net]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver_xy [list $x $y]
            continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count || ![info exists driver_xy]} {
        continue
    }
    set middle_x [expr {([lindex $driver_xy 0] + $sum_x / double($count)) / 2.0 / $dbu}]
    set middle_y [expr {([lindex $driver_xy 1] + $sum_y / double($count)) / 2.0 / $dbu}]
    unset driver_xy
    log_cmd insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $sta_net \
        -buffer_name eco_slew_buffer -net_name eco_slew_net -location [list $middle_x $middle_y]
    incr slew_buffers
}
note "eco slew_buffers $slew_buffers"

# PARTITION INPUT HOLD
# A level with hardened partitions leaves each partition input at least the hold slack that the
# input had in its partition alone at FF (input_hold.tcl), plus a margin, so that the partition's
# minimum input delay holds. Where a station flop clocks early and stands close to its pin, hold
# at the pin is met and the budget is not: u_engine3/ld_valid had +30.6 ps flat against +34.0 ps
# in the engine alone, a derived minimum of -3.4 ps against the engine's 0 (run budgets14). Such
# a pin gets delay buffers at its driver. Measured at the clock tree stage instead, on placement
# parasitics, the step buffered 20 pins of which routed timing needed one, and the route that
# followed changed enough to miss setup on scan_out[2] (run top-inhold1).
proc partition_pin_hold {pin} {
    set worst ""
    foreach path [find_timing_paths -to $pin -path_delay min -scenes fast -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && abs($slack) < 1e20
            && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set input_buffers 0
if {[env_var_exists_and_non_empty PARTITION_INPUT_HOLD_TABLES]} {
    set alone [dict create]
    foreach table $::env(PARTITION_INPUT_HOLD_TABLES) {
        set module [regsub {_input_hold\.tsv$} [file tail $table] ""]
        set stream [open $table]
        gets $stream header
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] port slack
            if {![string is double -strict $slack]} {
                utl::error FLW 954 "eco_route: unparsed line in $table: $line"
            }
            dict set alone $module $port $slack
        }
        close $stream
    }

    set checked 0
    foreach inst [$block getInsts] {
        set module [[$inst getMaster] getName]
        if {![dict exists $alone $module]} {
            continue
        }
        dict for {port slack} [dict get $alone $module] {
            set pin [get_pins [$inst getName]/$port]
            set before_slack [partition_pin_hold $pin]
            if {$before_slack eq ""} {
                continue
            }
            incr checked
            set target [expr {$slack + $::env(PARTITION_INPUT_HOLD_MARGIN)}]
            set driver [[[$inst findITerm $port] getNet] getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} {
                utl::error FLW 955 "eco_route: [$inst getName]/$port has no driving cell"
            }
            lassign [$driver getAvgXY] found x y
            set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            set count 0
            while {[partition_pin_hold $pin] < $target} {
                if {$count == 8} {
                    utl::error FLW 956 [format "eco_route: %s/%s still %.1f ps after %d buffers, %.1f ps needed" \
                        [$inst getName] $port [partition_pin_hold $pin] $count $target]
                }
                # Each new buffer takes the pin alone, so the chain grows towards the pin.
                log_cmd insert_buffer -buffer_cell $::env(PARTITION_INPUT_HOLD_BUFFER) -load_pins [list $pin] \
                    -buffer_name partition_input_delay -net_name partition_input_net -location $location
                incr count
            }
            if {$count} {
                note [format "eco partition_input %s/%s hold_ps %.1f alone_ps %.1f buffers %d after_ps %.1f" \
                    [$inst getName] $port $before_slack $slack $count [partition_pin_hold $pin]]
                incr input_buffers $count
            }
        }
    }
    if {$checked == 0} {
        utl::error FLW 957 "eco_route: no partition input pin has a timed hold path"
    }
    note "eco partition_input_pins $checked buffers $input_buffers"
}

# Setup is repaired by sizing and threshold swaps only. Rebuffering builds its tree from the
# net's global route, which on the engine reached 1 of 18 pins and stopped the repair (RSZ-0074).
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -skip_buffering \
    -skip_gate_cloning -verbose
log_cmd repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -verbose

report_slack repaired

# CHANGED CELLS
set added {}
set resized {}
set swapped 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [instance_state $inst]
    if {![dict exists $before $name]} {
        lappend added $inst
        foreach {pin net} [lindex $state 3] {
            dict set changed_nets $net 1
        }
        continue
    }
    set old [dict get $before $name]
    if {$old eq $state} {
        continue
    }
    set old_master [lindex $old 0]
    set master [lindex $state 0]
    set reshaped 0
    if {$old_master ne $master} {
        if {[footprint $old_master] eq [footprint $master]} {
            incr swapped
        } else {
            lappend resized $inst
            set reshaped 1
        }
    }

    # A cell of a new footprint gets every pin routed again. A threshold swap keeps its pin shapes,
    # so its nets keep their wires. Rerouted with the cell on engine-eco2, the swapped drivers' long
    # nets left 33 slew pins over the limit where the swap had left 15.
    set old_pins [lindex $old 3]
    set pins [lindex $state 3]
    foreach {pin net} [concat $old_pins $pins] {
        if {$reshaped || ![dict exists $old_pins $pin] || ![dict exists $pins $pin]
            || [dict get $old_pins $pin] ne [dict get $pins $pin]} {
            dict set changed_nets $net 1
        }
    }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        foreach {pin net} [lindex $state 3] {
            dict set changed_nets $net 1
        }
    }
}
note [format "eco added_cells %d resized_cells %d swapped_cells %d removed_cells %d" \
    [llength $added] [llength $resized] $swapped $removed]

# A block that needs no repair leaves the stage as it came. Threshold swaps change no net, but
# they must reach the database: on run frontend-final8 the stage swapped two cells for setup and
# slew and, leaving as it came, dropped both.
if {![dict size $changed_nets] && !$swapped && !$slew_swaps} {
    close $report
    file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
    exit
}

# LEGALIZATION
# Every cell that kept its footprint is locked, so that only new and resized cells move.
set movable [dict create]
foreach inst [concat $added $resized] {
    dict set movable $inst 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    utl::error FLW 943 "eco_route: check_placement found $violations violations after legalization"
}

set moved 0
foreach inst [concat $added $resized] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
    foreach {pin net} [lindex [instance_state $inst] 3] {
        dict set changed_nets $net 1
    }
}
note "eco moved_cells $moved"

# REROUTE
proc net_terms {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set rerouted {}
dict for {name flag} $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $net
}

# The routed database already has overflow beside the macros, which would stop the incremental
# route (GRT-0116), so the route takes what congestion is left and the detailed route judges it.
log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The global router takes the wires off every net of a cell that changed master under it, a
# threshold swap of the setup repair too, so those nets are routed again as well.
set rerouted_names [dict create]
foreach net $rerouted {
    dict set rerouted_names [$net getName] 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [net_terms $net] < 2
        || [dict exists $rerouted_names [$net getName]]} {
        continue
    }
    lappend rerouted $net
    dict set rerouted_names [$net getName] 1
}
note "eco rerouted_nets [llength $rerouted]"

# Area of the rerouted nets: their new guides, in squares of one micron.
set dbu [$block getDbUnitsPerMicron]
set area [dict create]
foreach net $rerouted {
    if {[net_terms $net] < 2} {
        continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
        utl::error FLW 944 "eco_route: the global route left [$net getName] without guides"
    }
    foreach guide $guides {
        set box [$guide getBox]
        for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu} {incr x} {
            for {set y [expr {[$box yMin] / $dbu}]} {$y <= [$box yMax] / $dbu} {incr y} {
                dict set area $x,$y 1
            }
        }
    }
}
note "eco rerouted_area_um2 [dict size $area]"

# Router markers stored in the database: all of them, and those inside the rerouted area.
proc router_markers {name} {
    set category [$::block findMarkerCategory $name]
    set boxes {}
    if {$category eq "NULL"} {
        return $boxes
    }
    set categories [list $category]
    while {[llength $categories]} {
        set categories [lassign $categories category]
        lappend categories {*}[$category getMarkerCategories]
        foreach marker [$category getMarkers] {
            set box [$marker getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc markers_in_area {boxes} {
    set count 0
    foreach box $boxes {
        lassign [lmap value $box {expr {$value / $::dbu}}] x0 y0 x1 y1
        set inside 0
        for {set x $x0} {$x <= $x1 && !$inside} {incr x} {
            for {set y $y0} {$y <= $y1 && !$inside} {incr y} {
                set inside [dict exists $::area $x,$y]
            }
        }
        incr count $inside
    }
    return $count
}

set markers [router_markers DRC]
note "before router_markers [llength $markers] in_rerouted_area [markers_in_area $markers]"

# HELD NETS
# The router routes every net that has a guide again in its first pass, over the old wires. Run
# so on the engine, that pass ended with 2.0 million markers and broken nets. Every net that is
# not rerouted is therefore held: its wire is copied as special wiring and the net is marked
# special, so that the router takes its shapes as fixed and leaves the net alone. The router
# still deletes the wires of special nets when it writes its result, so each held wire is also
# kept as a copy outside any net and put back afterwards. The router stops on a guide that it
# cannot join to a net's pins (DRT-0218), so a held net's guides are kept aside until then too.
set held [dict create]

# The path iterator below leaves out the router's patches, and the new wires then broke corner
# spacing against them (88 of 95 such markers on engine-eco1 lay within 60 nm of a patch). Tcl has
# no access to a wire's rectangles, so the patches are read back from a DEF of the block.
set def_file $::env(OBJECTS_DIR)/5_4_eco_held.def
log_cmd write_def $def_file
set patches [dict create]
set patch_count 0
set rect_count 0
set stream [open $def_file]
while {[gets $stream line] >= 0 && ![string match "NETS *" $line]} {}
while {[gets $stream line] >= 0 && ![string match "END NETS*" $line]} {
    if {[regexp {^\s*- (\S+)} $line -> def_name]} {
        set net_name [string map {\\ {}} $def_name]
    }
    incr rect_count [regexp -all {RECT} $line]
    foreach {match layer x y x0 y0 x1 y1} [regexp -all -inline \
        {(M\d+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
        dict lappend patches $net_name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] \
            [expr {$x + $x1}] [expr {$y + $y1}]]
        incr patch_count
    }
}
close $stream
file delete $def_file
if {$patch_count != $rect_count} {
    utl::error FLW 953 "eco_route: read $patch_count of the $rect_count patches in $def_file"
}
note "eco patches [dict size $patches] nets $patch_count rectangles"

set tech [[ord::get_db] getTech]
proc hold_net {net} {
    set wire [$net getWire]
    set special_wire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $::patches $name]} {
        foreach patch [dict get $::patches $name] {
            lassign $patch layer x0 y0 x1 y1
            odb::dbSBox_create $special_wire [$::tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        }
    }
    $net setSpecial

    set copy [odb::dbWire_create $::block]
    $copy append $wire
    set guides [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }]
    dict set ::held $net [list $copy [$wire count] $guides]
    $net clearGuides
}

# The net gets its guides and its wire back and loses its special wiring.
proc release_net {net} {
    lassign [dict get $::held $net] copy count guides
    dict unset ::held $net
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    foreach guide $guides {
        odb::dbGuide_create $net {*}$guide
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    if {[$wire count] != $count} {
        utl::error FLW 951 "eco_route: the wire of the held net [$net getName] came back changed"
    }
    odb::dbWire_destroy $copy
}

# With no net to route, as after threshold swaps alone, the route is left out.
if {[llength $rerouted]} {
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted_names [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    hold_net $net
}
}
note "eco held_nets [dict size $held]"

# The router writes the pins' access points anew at its end, and crashed in
# dbITerm::setAccessPoint on those that the database still held, so they go before each route.
proc clear_access_points {} {
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            foreach access_point [$iterm getPrefAccessPoints] {
                odb::dbAccessPoint_destroy $access_point
            }
        }
    }
}

# DETAILED ROUTE
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args ECO_DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# A new cell can leave a held net's pin without an access point (DRT-1231), and the stage then
# stops. A second round that released such nets and routed them again from guides drawn over their
# pins stopped on those guides (DRT-0218) in a trial on the front end, so there is one round.
if {[llength $rerouted]} {
    clear_access_points
    file delete $drc_file
    log_cmd detailed_route -output_drc $drc_file -verbose 1 {*}$route_args
    if {![file exists $drc_file]} {
        utl::error FLW 948 "eco_route: the detailed route wrote no $drc_file"
    }
}

foreach net [dict keys $held] {
    release_net $net
}
if {![design_is_routed -verbose]} {
    utl::error FLW 946 "eco_route: unrouted nets after the detailed route"
}
foreach net $rerouted {
    if {[net_terms $net] >= 2 && [$net getWire] eq "NULL"} {
        utl::error FLW 947 "eco_route: [$net getName] has no wire after the detailed route"
    }
}

# The router's last markers name only rerouted nets, so the whole block is checked again.
set die [$block getDieArea]
log_cmd drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    -output_file $::env(REPORTS_DIR)/5_4_eco_check.rpt -marker_name "ECO check"
set markers [router_markers "ECO check"]
note "after router_markers [llength $markers] in_rerouted_area [markers_in_area $markers]"

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    utl::error FLW 949 "eco_route: check_placement found $violations violations after filling"
}
global_connect

# The database is written ahead of the extraction below, which would rewrite its wires, and takes
# its final name only after the timing, so that make runs the stage again after any failure.
set partial_file $::env(RESULTS_DIR)/5_4_eco.odb
log_cmd write_db $partial_file

read_extraction after
report_slack after
foreach {check side} {setup max hold min} {
    if {[worst_slack $side] < 0} {
        utl::warn FLW 950 [format "eco_route: %s still misses by %.1f ps" $check [worst_slack $side]]
    }
}
close $report
file delete $::env(OBJECTS_DIR)/5_4_eco_before.spef $::env(OBJECTS_DIR)/5_4_eco_after.spef

file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file rename -force $partial_file $::env(RESULTS_DIR)/6_1_fill.odb
