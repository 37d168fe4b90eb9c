source [file join [file dirname [info script]] check_common.tcl]

proc ps {value} {
    format %+.1f $value
}

proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# SETTINGS
set level [setting VIEW_CHECK_LEVEL ""]
set mode [setting SIGNOFF_MODE func]
set session [setting VIEW_CHECK_SESSION ""]
set corner [setting VIEW_CHECK_CORNER SS]
set views [setting VIEW_CHECK_VIEWS $project/build/views]
set signoff_out [setting VIEW_CHECK_SIGNOFF_OUT $project/build/signoff]
set partition_views [setting VIEW_CHECK_PARTITIONS $project/build/ldpc_top/partitions]
set reports [setting VIEW_CHECK_REPORTS $project/build/view_sdc_check/${level}_$mode]
set view_sdcs [dict create \
    SS [setting VIEW_CHECK_SLOW_SDC $views/$level/${level}_${mode}_slow.sdc] \
    FF [setting VIEW_CHECK_FAST_SDC $views/$level/${level}_${mode}_fast.sdc]]
set threads [setting VIEW_CHECK_THREADS 2]
set window 1.0 ;# ps around the mean arrival, see TOLERANCE
set run "$level $mode"

if {$session eq ""} {
    set title "view sdc $run"
} else {
    set title "view sdc $session $run $corner"
}
if {[catch {

if {$level ni {ldpc_engine ldpc_frontend ldpc_top}} {
    error "unknown level '$level'"
}
if {$mode ni {func shift}} {
    error "unknown mode '$mode'"
}
if {$corner ni {SS FF}} {
    error "unknown corner '$corner'"
}
if {$session ni {"" constraints view}} {
    error "unknown session '$session'"
}
file mkdir $reports

if {$session ne ""} {

# LIBERTY
# As in flat timing, the sequential views are read without the clock-gate arcs' when condition,
# so that shift mode, which holds the gates' test input at 1, still clocks the gated registers.
set library [read_cell_libraries $corner $reports/liberty_$session ""]
suppress_msg 1010

# The top is timed through the partitions' views of this corner, as its sign-off times it.
set partitions {}
if {$level eq "ldpc_top"} {
    set partitions {u_engine0 ldpc_engine u_engine1 ldpc_engine u_engine2 ldpc_engine u_engine3 ldpc_engine u_frontend ldpc_frontend}
    foreach module {ldpc_engine ldpc_frontend} {
        set view $partition_views/${module}_[dict get {SS slow FF fast} $corner].lib
        if {![file exists $view]} {
            error "no timing view of $module at $view"
        }
        read_liberty $view
    }
}

# NETLIST AND PARASITICS
set netlist $signoff_out/full_$level/layout/final.v
set spef $signoff_out/full_$level/parasitics/$corner.spef
foreach file [list $netlist $spef] {
    if {![file exists $file]} {
        error "no [file tail $file] of $level at $file"
    }
}
read_verilog $netlist
link_design $level
foreach {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $module || [get_property $cell is_hierarchical]} {
        error "$instance is not resolved to the timing view of $module"
    }
}
read_spef $spef

# CONSTRAINTS
# Both are read with the corner and its role set as sign-off sets them, which is how the view SDC
# of this corner was written.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::clock_tree_built 1
sta::redirect_file_begin $reports/${corner}_$session.read_sdc.log
set failure [catch {
    if {$session eq "constraints"} {
        cd $project
        read_sdc $project/constraints/$level.sdc
        set_propagated_clock [all_clocks]
    } else {
        set view_sdc [setting VIEW_CHECK_SDC ""]
        if {![file exists $view_sdc]} {
            error "no view SDC at '$view_sdc'"
        }
        read_sdc $view_sdc
    }
} message]
sta::redirect_file_end
if {$failure} {
    error "read_sdc stopped: $message"
}
set channel [open $reports/${corner}_$session.read_sdc.log]
set warnings [lsearch -all -inline -regexp [split [read $channel] \n] {^(Warning|Error)}]
close $channel

# FIGURES
set channel [open $reports/${corner}_$session.tsv.part w]
foreach check {setup hold} side {max min} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts $channel [join [list figure $check [expr {[timed $wns] ? $wns : "-"}] [expr {[timed $tns] ? $tns : "-"}]] \t]
}
foreach warning $warnings {
    puts $channel [join [list warning $warning] \t]
}

# The reference register of each clock, its arrival at this corner and the clock's mean arrival.
# Only the constraints session chooses one, so it also times the view SDC's registers.
if {$session eq "constraints"} {
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock pin
        puts $channel [join [list reference constraints $clock $pin] \t]
    }
    foreach {clock pin} [setting VIEW_CHECK_VIEW_REFERENCES ""] {
        puts $channel [join [list reference view $clock $pin] \t]
    }
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        set mean [mean_clock_arrival $name]
        puts $channel [join [list mean $name $mean] \t]

        # Registers that the choice could equally have taken
        set early {}
        set late {}
        foreach pin [all_registers -rise_clock $name -clock_pins] {
            set low [get_property $pin arrival_min_rise]
            set high [get_property $pin arrival_max_rise]
            if {[timed $low] && [timed $high] && abs(($low + $high) / 2 - $mean) <= $window} {
                lappend early $low
                lappend late $high
            }
        }
        if {![llength $early]} {
            error "no $name register within $window ps of the mean arrival"
        }
        puts $channel [join [list window $name [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]] \t]
    }
    foreach {clock pin} [concat [setting VIEW_CHECK_VIEW_REFERENCES ""] \
        [join [lmap key [array names ::clock_arrival::chosen] { split $key , }]]] {
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            error "no reference pin $pin in $level"
        }
        puts $channel [join [list arrival $pin [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]] \t]
    }
}

# Unconstrained endpoints as check_setup counts them, and the slack at every endpoint.
sta::redirect_file_begin $reports/${corner}_$session.unconstrained.txt
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set count 0
set file [open $reports/${corner}_$session.unconstrained.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        puts $channel [join [list unconstrained $name] \t]
    } elseif {[string trim $line] ne ""} {
        close $file
        error "unparsed line in $reports/${corner}_$session.unconstrained.txt: $line"
    }
}
close $file
puts $channel [join [list figure unconstrained $count] \t]

foreach pin [sta::endpoints] {
    set slacks {}
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        lappend slacks [expr {[timed $slack] ? $slack : "-"}]
    }
    puts $channel [join [list endpoint [get_full_name $pin] {*}$slacks] \t]
}
puts $channel end
close $channel
file rename -force $reports/${corner}_$session.tsv.part $reports/${corner}_$session.tsv
puts "INFO $title: [llength [sta::endpoints]] endpoints, [llength $warnings] SDC warnings"
exit 0
}

# SESSIONS
# Each SDC is read in a session of its own, because the budgets' input delays with a reference
# pin can be neither replaced nor unset.
proc read_figures {file} {
    if {![file exists $file]} {
        error "no figures at $file"
    }
    set figures [dict create setup {} hold {} unconstrained {} warnings {} references {} means {} windows {} arrivals {} \
        ends {} open {}]
    set complete 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            figure {
                dict set figures [lindex $fields 1] [lrange $fields 2 end]
            }
            warning {
                dict lappend figures warnings [lindex $fields 1]
            }
            reference {
                dict set figures references [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
            }
            mean {
                dict set figures means [lindex $fields 1] [lindex $fields 2]
            }
            window {
                dict set figures windows [lindex $fields 1] [lrange $fields 2 end]
            }
            arrival {
                dict set figures arrivals [lindex $fields 1] [lrange $fields 2 3]
            }
            unconstrained {
                dict set figures open [lindex $fields 1] 1
            }
            endpoint {
                dict set figures ends [lindex $fields 1] [lrange $fields 2 3]
            }
            end {
                set complete 1
            }
            default {
                close $channel
                error "unparsed line in $file: $line"
            }
        }
    }
    close $channel
    if {!$complete} {
        error "$file ends early"
    }
    foreach key {setup hold unconstrained} {
        if {[dict get $figures $key] eq ""} {
            error "$file has no $key figure"
        }
    }
    return $figures
}

# The reference register of each clock in a view SDC
proc view_references {file} {
    if {![file exists $file]} {
        error "no view SDC at $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set references [dict create]
    foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $pin 1
    }
    dict for {clock pins} $references {
        if {[dict size $pins] != 1} {
            error "$file counts the budgets of $clock from [dict size $pins] registers"
        }
        dict set references $clock [lindex [dict keys $pins] 0]
    }
    if {![dict size $references]} {
        error "$file has no budget with a reference register"
    }
    return $references
}

set ::env(SIGNOFF_MODE) $mode
set ::env(VIEW_CHECK_REPORTS) $reports
foreach corner {SS FF} {
    set view_sdc [dict get $view_sdcs $corner]
    if {[catch {set references [view_references $view_sdc]} message]} {
        judge 0 "view sdc $run $corner" $message "a view SDC with one reference register a clock"
        continue
    }
    puts "INFO view sdc $run $corner: $view_sdc"
    set ::env(VIEW_CHECK_VIEW_REFERENCES) $references
    set ::env(VIEW_CHECK_SDC) $view_sdc
    set figures [dict create]
    set ready 1
    foreach source {constraints view} {
        set log $reports/${corner}_$source.log
        file delete $reports/${corner}_$source.tsv
        set ::env(VIEW_CHECK_SESSION) $source
        set ::env(VIEW_CHECK_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -no_splash -threads $threads -exit [file normalize [info script]] >& $log}]} {
            set lines [split [string trim [exec tail -3 $log]] \n]
            judge 0 "session $source $run $corner" "stopped ([join $lines { }])" "a complete session"
            set ready 0
            continue
        }
        if {[catch {dict set figures $source [read_figures $reports/${corner}_$source.tsv]} message]} {
            judge 0 "session $source $run $corner" $message "a complete session"
            set ready 0
        }
    }
    if {!$ready} {
        continue
    }
    set constraints [dict get $figures constraints]
    set view [dict get $figures view]

    # TOLERANCE
    # Both SDCs carry the same delays, so a port path moves by the difference between the arrivals
    # of the two reference registers and any other path not at all. Each register is the one whose
    # mid arrival, halfway between early and late, lies nearest the clock's mean. The view session
    # timed the same database in openroad, where the mean leaves out the SRAMs' clock pins as
    # sign-off's does. Here in sta it counts them, which puts it a few tenths of a ps apart (0.3 ps
    # in the engine), so any register within 1 ps of it is as good a choice. Such registers still
    # differ in their early and late arrivals, and their spread is the tolerance (early arrivals for
    # hold, late for setup), with 0.05 ps added for rounding.
    set tolerance [dict create setup 0.05 hold 0.05]
    dict for {clock pin} [dict get $constraints references constraints] {
        if {![dict exists $constraints references view $clock]} {
            judge 0 "reference $run $corner $clock" "the view SDC has no budget on $clock" "a budget on every clock of the constraints"
            continue
        }
        if {![dict exists $constraints windows $clock]} {
            error "no registers near the mean arrival of $clock"
        }
        set view_pin [dict get $constraints references view $clock]
        lassign [dict get $constraints arrivals $pin] early late
        lassign [dict get $constraints arrivals $view_pin] view_early view_late
        set mean [dict get $constraints means $clock]
        foreach value [list $early $late $view_early $view_late $mean] {
            if {![timed $value]} {
                error "$clock reaches no reference register at $corner"
            }
        }
        lassign [dict get $constraints windows $clock] count early_low early_high late_low late_high
        dict set tolerance setup [expr {max([dict get $tolerance setup], $late_high - $late_low + 0.05)}]
        dict set tolerance hold [expr {max([dict get $tolerance hold], $early_high - $early_low + 0.05)}]
        puts "INFO reference $run $corner $clock: constraints $pin ([format %.1f $early] to [format %.1f $late] ps),\
 view $view_pin ([format %.1f $view_early] to [format %.1f $view_late] ps), mean [format %.1f $mean] ps,\
 $count registers within $window ps of it ([format %.1f $early_low] to [format %.1f $early_high] ps early,\
 [format %.1f $late_low] to [format %.1f $late_high] ps late)"
    }
    dict for {clock pin} [dict get $constraints references view] {
        if {![dict exists $constraints references constraints $clock]} {
            judge 0 "reference $run $corner $clock" "the constraints have no budget on $clock" "the clocks of the constraints"
        }
    }

    # SETUP AND HOLD
    # Setup is judged at SS, hold at both corners.
    foreach check {setup hold} index {0 1} {
        lassign [dict get $constraints $check] wns tns
        lassign [dict get $view $check] view_wns view_tns
        set limit [dict get $tolerance $check]
        if {$wns eq "-" || $view_wns eq "-"} {
            judge 0 "$check $run $corner" "WNS $wns ps with the constraints, $view_wns ps with the view SDC" "timed in both"
            continue
        }
        set moved 0
        set violating 0
        set largest 0.0
        set largest_end ""
        dict for {name slacks} [dict get $constraints ends] {
            if {![dict exists $view ends $name]} {
                continue
            }
            set slack [lindex $slacks $index]
            set view_slack [lindex [dict get $view ends $name] $index]
            if {$slack eq "-" || $view_slack eq "-"} {
                continue
            }
            if {min($slack, $view_slack) < 0} {
                incr violating
            }
            set difference [expr {$view_slack - $slack}]
            if {abs($difference) > $limit} {
                incr moved
            }
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set largest_end $name
            }
        }
        set difference [expr {$view_wns - $wns}]
        set tns_limit [expr {$limit * max($violating, 1)}]
        set ok [expr {abs($difference) <= $limit && abs($view_tns - $tns) <= $tns_limit && $moved == 0}]
        set figure "WNS [ps $wns] ps with the constraints, [ps $view_wns] ps with the view SDC, difference [ps $difference] ps;\
 TNS [ps $tns] and [ps $view_tns] ps; $moved endpoints differ by more than the limit, the most [ps $largest] ps[expr {$largest_end eq "" ? "" : " at $largest_end"}]"
        if {$check eq "setup" && $corner eq "FF"} {
            puts "INFO $check $run $corner: $figure (setup is judged at SS)"
        } else {
            judge $ok "$check $run $corner" $figure [format "%.2f ps" $limit]
        }
    }

    # CONSTRAINED ENDPOINTS
    set one_sided {}
    foreach {first second} [list $constraints $view $view $constraints] {
        dict for {name slacks} [dict get $first ends] {
            set other [expr {[dict exists $second ends $name] ? [dict get $second ends $name] : {- -}}]
            foreach slack $slacks other_slack $other check {setup hold} {
                if {($slack eq "-") != ($other_slack eq "-")} {
                    lappend one_sided "$name $check"
                }
            }
        }
    }
    set one_sided [lsort -unique $one_sided]
    foreach name [dict keys [dict get $constraints open]] {
        if {![dict exists $view open $name]} {
            lappend one_sided "$name unconstrained with the constraints only"
        }
    }
    foreach name [dict keys [dict get $view open]] {
        if {![dict exists $constraints open $name]} {
            lappend one_sided "$name unconstrained with the view SDC only"
        }
    }
    set count [dict get $constraints unconstrained]
    set view_count [dict get $view unconstrained]
    judge [expr {$count == $view_count && ![llength $one_sided]}] "constrained endpoints $run $corner" \
        [string trim "$count unconstrained with the constraints, $view_count with the view SDC,\
 [llength $one_sided] checks timed in one only [lrange $one_sided 0 2]"] "the same endpoints"

    foreach source {constraints view} {
        set warnings [dict get $figures $source warnings]
        if {[llength $warnings]} {
            puts "INFO read_sdc $source $run $corner: [llength $warnings] warnings, first: [lindex $warnings 0]"
        }
    }
}

} message]} {
    judge 0 $title "cannot run ($message)" "a complete run"
}
finish
