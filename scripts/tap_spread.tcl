source [file join [file dirname [info script]] check_common.tcl]

proc ps {value} {
    format %.1f $value
}

proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Routed length of a net on each layer, in um.
proc layer_lengths {net dbu} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "[$net getName] has no routed wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
                set layer [[$decoder getLayer] getName]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0.0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
            }
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set last ""
        }
    }
    if {![dict size $lengths]} {
        error "[$net getName] has a wire without a segment"
    }
    return $lengths
}

# The taps are the partitions' clock pins, which only the top's own view has as pins. The
# partitions are therefore read as their timing models, as the top's sign-off reads them, and the
# top from its final database with the sign-off parasitics.
set corner [setting TAP_CORNER SS]
set run "func $corner"
if {[catch {

# SETTINGS
if {$corner ni {SS TT FF}} {
    error "unknown corner '$corner'"
}
set view_corner [dict get {SS slow TT typical FF fast} $corner]
set edge_budget [setting TAP_EDGE_BUDGET ""]
if {![string is double -strict $edge_budget]} {
    error "no clock-pin edge budget for $corner (TAP_EDGE_BUDGET '$edge_budget')"
}
set edge_floor [setting TAP_EDGE_FLOOR ""]
if {![string is double -strict $edge_floor] || $edge_floor >= $edge_budget} {
    error "no clock-pin edge floor below the budget for $corner (TAP_EDGE_FLOOR '$edge_floor')"
}
set database [setting TAP_DATABASE $project/build/ldpc_top/results/asap7/ldpc_top/base/6_final.odb]
set spef [setting TAP_SPEF $project/build/signoff/full_ldpc_top/parasitics/$corner.spef]
set abstracts [setting TAP_ABSTRACTS $project/build/ldpc_top/partitions]
set flat [setting TAP_FLAT $project/build/flat_timing/func_$corner/arrivals.tsv]
set taps {u_engine0 ldpc_engine u_engine1 ldpc_engine u_engine2 ldpc_engine u_engine3 ldpc_engine u_frontend ldpc_frontend}

# LIBERTY
set library [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach threshold {LVT RVT SLVT} {
    read_liberty $library/asap7sc7p5t_AO_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_INVBUF_${threshold}_${corner}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib
}
foreach module {ldpc_engine ldpc_frontend} {
    set view $abstracts/${module}_$view_corner.lib
    if {![file exists $view]} {
        error "no timing model of $module at $view"
    }
    read_liberty $view
}

# TOP
foreach file [list $database $spef] {
    if {![file exists $file]} {
        error "no [file tail $file] of ldpc_top at $file"
    }
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne "ldpc_top"} {
    error "$database holds [$block getName]"
}
set dbu [$block getDbUnitsPerMicron]
foreach {instance module} $taps {
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $module || ![[$inst getMaster] isBlock]} {
        error "$instance is not an instance of the $module abstract"
    }
}
read_spef $spef

# A SPEF of another layout leaves most nets without parasitics. Drivers whose outputs load
# nothing (the tree's dummy loads) have none anyway and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        error "unparsed line in the parasitics annotation report: $line"
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        error "unknown driver $name in the parasitics annotation report"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers without parasitics in $spef, such as [lrange $unannotated 0 2]"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $project/constraints/ldpc_top.sdc
set_propagated_clock [all_clocks]

# TAP ARRIVALS
# Late arrivals, with the 5% derate on cells and wires, and the early ones beside them. An
# unclocked pin reads 0 ps, so the clock is checked first.
set arrivals [dict create]
foreach {instance module} $taps {
    set pin [get_pins $instance/core_clk]
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {"core_clk" ni $clocks || ![timed $late] || ![timed $early]} {
        error "core_clk does not reach $instance/core_clk"
    }
    dict set arrivals $instance $late
    puts "INFO tap $instance $run: [ps $late] ps late, [ps $early] ps early"
}
# CLOCK-PIN EDGES
# The slower of the rising and falling edge at each partition pin, against the partitions' budget,
# and the faster one against the floor that the partitions' early paths were closed at.
foreach {instance module} $taps {
    set edge [get_property [get_pins $instance/core_clk] slew_max]
    set sharp [get_property [get_pins $instance/core_clk] slew_min]
    if {![timed $edge] || $edge <= 0 || ![timed $sharp] || $sharp <= 0} {
        error "no clock edge at $instance/core_clk"
    }
    judge [expr {$edge <= $edge_budget}] "clock edge $instance $run" "[ps $edge] ps" "$edge_budget ps"
    judge [expr {$sharp >= $edge_floor}] "clock edge floor $instance $run" "[ps $sharp] ps" "at least $edge_floor ps"
}

set values [dict values $arrivals]
set first [tcl::mathfunc::min {*}$values]
set last [tcl::mathfunc::max {*}$values]
set spread [expr {$last - $first}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
if {$corner eq "SS"} {
    judge [expr {$spread <= 20}] "tap arrival spread $run" "[ps $spread] ps, [ps $first] to [ps $last] ps" "20 ps"
    # A spread within 20 ps still lets one tap stand up to 16 ps from the others' mean, so each tap
    # is held within 10 ps of the five taps' mean as well.
    foreach {instance module} $taps {
        set offset [expr {[dict get $arrivals $instance] - $mean}]
        judge [expr {abs($offset) <= 10}] "tap offset $instance $run" "[ps $offset] ps from the mean of [ps $mean] ps" "10 ps"
    }
} else {
    puts "INFO tap arrival spread $run: [ps $spread] ps, [ps $first] to [ps $last] ps, mean [ps $mean] ps (the spread is judged at SS)"
}

# H-TREE ARMS
# Each tap's net is followed back through its drivers to the clock pin. A net that feeds several
# taps is listed once, root first, with the taps below it and its routed length by layer.
set feeds [dict create]
set order {}
foreach {instance module} $taps {
    set net [[[$block findInst $instance] findITerm core_clk] getNet]
    set chain {}
    while {1} {
        if {$net eq "NULL"} {
            error "the clock path to $instance/core_clk ends at an unconnected pin"
        }
        set chain [linsert $chain 0 $net]
        if {[llength $chain] > 40} {
            error "the clock path to $instance/core_clk has no clock pin within 40 nets"
        }
        if {[$block findBTerm core_clk] ne "NULL" && [[$block findBTerm core_clk] getNet] eq $net} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no cell drives [$net getName] on the clock path to $instance"
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            error "[$driver getName] on the clock path to $instance has [llength $inputs] inputs"
        }
        set net [lindex $inputs 0]
    }
    foreach net $chain {
        if {![dict exists $feeds [$net getName]]} {
            lappend order $net
        }
        dict lappend feeds [$net getName] $instance
    }
}
foreach net [lsort -command {apply {{a b} {
    upvar 1 feeds feeds
    expr {[llength [dict get $feeds [$b getName]]] - [llength [dict get $feeds [$a getName]]]}
}}} $order] {
    set lengths [layer_lengths $net $dbu]
    set text [lmap layer [lsort [dict keys $lengths]] { format "%s %.1f um" $layer [dict get $lengths $layer] }]
    puts "INFO arm [$net getName] to [join [dict get $feeds [$net getName]] {, }]: [join $text {, }]"
}

# TOP FLOPS
set own {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![timed $arrival]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    lappend own $arrival
}
if {![llength $own]} {
    error "core_clk reaches no flop of the top"
}
puts "INFO top flops $run: [ps [tcl::mathfunc::min {*}$own]] to [ps [tcl::mathfunc::max {*}$own]] ps over [llength $own] flops"

# PORT FLOPS
# The flops behind the streaming ports, whose mean arrival the port budgets count from. The chip
# must bring its clock to them, so this is the insertion that it has to allow for at the pin.
set streaming [get_ports {cw_in_* sec_out_* sts_out_*}]
set registers [dict create]
foreach cell [all_registers -cells -clock core_clk] {
    dict set registers [get_full_name $cell] 1
}
set port_flops {}
foreach cell [concat [get_fanout -from [get_ports $streaming -filter "direction == input"] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports $streaming -filter "direction == output"] -startpoints_only -only_cells -flat]] {
    if {[dict exists $registers [get_full_name $cell]]} {
        dict set port_flops [get_full_name $cell] $cell
    }
}
set port_arrivals {}
dict for {name cell} $port_flops {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[timed $arrival]} {
            lappend port_arrivals $arrival
        }
    }
}
if {[llength $port_arrivals] != [dict size $port_flops] || ![llength $port_arrivals]} {
    error "[llength $port_arrivals] clock arrivals at [dict size $port_flops] port flops"
}
puts "INFO port flops $run: mean [ps [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]] ps,\
 [ps [tcl::mathfunc::min {*}$port_arrivals]] to [ps [tcl::mathfunc::max {*}$port_arrivals]] ps over [llength $port_arrivals] flops"

# The budgets' reference register, which the constraints chose nearest the mean arrival.
set references [array names ::clock_arrival::chosen core_clk,*]
if {[llength $references] != 1} {
    error "the constraints chose [llength $references] reference registers for core_clk"
}
set reference [lindex [split [lindex $references 0] ,] 1]
set pin [get_pins $reference]
puts "INFO budget reference $run: $reference at [ps [get_property $pin arrival_max_rise]] ps late,\
 [ps [get_property $pin arrival_min_rise]] ps early"

# ROOT TO FLOP AND SKEW ACROSS THE HIERARCHY
# The partitions' flops are inside their views, so these figures come from the flat run on the
# same parasitics of the top, which must be newer than them. Flat timing runs at SS and FF only.
if {$corner eq "TT"} {
    puts "INFO root to flop and skew across the hierarchy $run: not read, since flat timing runs at SS and FF only"
    finish
}
if {![file exists $flat]} {
    error "no flat arrivals at $flat (make flat-timing-func-$corner first)"
}
set channel [open $flat]
gets $channel header
set ranges [dict create]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        close $channel
        error "unparsed line in $flat: $line"
    }
    dict set ranges [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
if {![regexp {^# (\S+) (\S+) (\S+) (\d+)$} $header -> flat_mode flat_corner flat_spef flat_time]} {
    error "unparsed header in $flat: $header"
}
if {$flat_mode ne "func" || $flat_corner ne $corner} {
    error "$flat holds the arrivals of $flat_mode $flat_corner"
}
if {$flat_spef ne [file normalize $spef] || [file mtime $spef] != $flat_time} {
    error "$flat was timed on $flat_spef, not on $spef as it is now"
}
foreach level [list all ldpc_top {*}[dict keys $arrivals]] {
    if {![dict exists $ranges $level]} {
        error "$flat has no arrivals of $level"
    }
}
lassign [dict get $ranges all] count earliest earliest_pin latest latest_pin
puts "INFO root to flop $run (flat): [ps $latest] ps at $latest_pin (limit 600 ps)"
puts "INFO skew across the hierarchy $run (flat): [ps [expr {$latest - $earliest}]] ps, [ps $earliest] ps at $earliest_pin to [ps $latest] ps over $count flops (limit 100 ps)"
lassign [dict get $ranges ldpc_top] count low low_pin high
puts "INFO flops of ldpc_top $run (flat): [ps $low] to [ps $high] ps over $count flops"
foreach {instance module} $taps {
    lassign [dict get $ranges $instance] count low low_pin high
    set tap [dict get $arrivals $instance]
    puts "INFO flops of $instance $run (flat): [ps $low] to [ps $high] ps, [ps [expr {$low - $tap}]] to [ps [expr {$high - $tap}]] ps behind the tap"
}

} message]} {
    judge 0 "tap arrival $run" "cannot run ($message)" "a complete run"
}
finish
