source [file join [file dirname [info script]] check_common.tcl]

proc ps {value} {
    format %.1f $value
}

# A slack or arrival that is not a finite number means that nothing was timed there.
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc active_edge {pin} {
    set active ""
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "Reg Clk to Q"} {
                set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
    }
    if {$active eq ""} {
        error "cannot tell the active clock edge of [get_full_name $pin]"
    }
    return $active
}

proc worst_path_slack {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {[timed $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

if {[catch {

# SETTINGS
set mode [setting SIGNOFF_MODE func]
set corner [setting FLAT_CORNER SS]
if {$mode ni {func shift}} {
    error "unknown mode '$mode'"
}
if {$corner ni {SS FF}} {
    error "unknown corner '$corner'"
}
set session [setting FLAT_SESSION flat]
if {$session ni {flat views}} {
    error "unknown session '$session'"
}
set signoff_out [setting FLAT_SIGNOFF_OUT $project/build/signoff]
set folders [dict create \
    ldpc_engine [setting FLAT_ENGINE $signoff_out/full_ldpc_engine] \
    ldpc_frontend [setting FLAT_FRONTEND $signoff_out/full_ldpc_frontend] \
    ldpc_top [setting FLAT_TOP $signoff_out/full_ldpc_top]]
set partitions {u_engine0 ldpc_engine u_engine1 ldpc_engine u_engine2 ldpc_engine u_engine3 ldpc_engine u_frontend ldpc_frontend}
set reports [setting FLAT_REPORTS $project/build/flat_timing/${mode}_$corner]
file mkdir $reports
set run "$mode $corner"

# Sign-off folders hold layout/final.v and parasitics/CORNER.spef. With FLAT_VIEWS the netlists
# and SPEF are read from the hand-off views instead (LEVEL.v, LEVEL_slow.spef, LEVEL_fast.spef).
set views [setting FLAT_VIEWS ""]
set view_corner [dict get {SS slow FF fast} $corner]
proc netlist_file {level} {
    if {$::views ne ""} {
        return $::views/$level/$level.v
    }
    return [dict get $::folders $level]/layout/final.v
}
proc spef_file {level} {
    if {$::views ne ""} {
        return $::views/$level/${level}_$::view_corner.spef
    }
    return [dict get $::folders $level]/parasitics/$::corner.spef
}

# The top's own sign-off times the partitions through the Liberty views that the top was built
# with. The views session repeats that timing and writes the slack at each partition pin, which
# the flat session then sets beside its own.
proc partition_view_file {module} {
    if {$::views ne ""} {
        return $::views/$module/${module}_$::view_corner.lib
    }
    return [setting FLAT_PARTITION_VIEWS $::project/build/ldpc_top/partitions]/${module}_$::view_corner.lib
}
set views_table $reports/boundary_views.tsv

# LIBERTY
# OpenSTA passes no clock edge through an ICG whose test input is held at 1, as it is in shift
# mode, so every gated register would go unclocked. The sequential views are therefore read
# from copies whose clock-gate arcs have no when condition.
set library [read_cell_libraries $corner $reports/liberty ""]
# The two clocks are asynchronous, and every search between them would say so again.
suppress_msg 1010

# NETLISTS
if {$session eq "views"} {
    foreach module {ldpc_engine ldpc_frontend} {
        set view [partition_view_file $module]
        if {![file exists $view]} {
            error "no timing view of $module at $view"
        }
        read_liberty $view
    }
    set levels ldpc_top
} else {
    set levels {ldpc_engine ldpc_frontend ldpc_top}
}
foreach level $levels {
    set netlist [netlist_file $level]
    if {![file exists $netlist]} {
        error "no netlist of $level at $netlist"
    }
    read_verilog $netlist
}
link_design ldpc_top
foreach {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $module || [get_property $cell is_hierarchical] != ($session eq "flat")} {
        error "$instance is not resolved to the [expr {$session eq "flat" ? "netlist" : "timing view"}] of $module"
    }
}

# PARASITICS
# Without FLAT_WITHOUT_PARASITICS=1 a missing SPEF stops the run at once. With it, the run goes
# on for the figures, and the missing files still fail it.
set missing {}
set annotated [expr {$session eq "flat" ? [concat {"" ldpc_top} $partitions] : {"" ldpc_top}}]
foreach {instance level} $annotated {
    set spef [spef_file $level]
    if {![file exists $spef]} {
        lappend missing $spef
        continue
    }
    if {$instance eq ""} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}
if {[llength $missing] && ![setting FLAT_WITHOUT_PARASITICS 0]} {
    error "no SPEF at [join [lsort -unique $missing] {, }]"
}
set expected [expr {[llength $annotated] / 2}]
judge [expr {![llength $missing]}] "parasitics $session $run" \
    "[expr {$expected - [llength $missing]}] of $expected SPEF files read" "every level's SPEF"

# Drivers whose outputs load nothing (the tree's dummy loads) have no parasitics and are left out.
if {![llength $missing]} {
    report_parasitic_annotation -report_unannotated > $reports/annotation.txt
    set unannotated {}
    set channel [open $reports/annotation.txt]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
            continue
        }
        set driver ""
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            set driver [get_pins -quiet $name]
            if {$driver eq ""} {
                set driver [get_ports -quiet $name]
            }
        }
        if {$driver eq ""} {
            close $channel
            error "unparsed line in $reports/annotation.txt: $line"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend unannotated $name
        }
    }
    close $channel
    judge [expr {![llength $unannotated]}] "annotation $session $run" \
        [string trim "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 3]"] "none"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $project/constraints/ldpc_top.sdc
set_propagated_clock [all_clocks]

# The partitions' constraints derate the typical-only macro views by 10%. The top's constraints
# contain no macro, so the same derate is set here.
set macro_views [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_views
set_timing_derate -late -cell_delay 1.10 $macro_views

# PARTITION PIN SLACK
# The worst setup and hold slack of the paths through each partition pin but the clock. The paths
# through all pins of a partition are found at once, several to each endpoint, and each is charged
# to the pin that it crosses. A view's pin lies on the path itself. A pin of the flat netlist is
# hierarchical and lies on no path, so the path is charged to it at the leaf pin where it crosses:
# a load inside the partition for an input, a load outside it for an output. A pin that no path
# was charged to is searched alone.
proc crossing_slacks {pins crossings side} {
    set worst [dict create]
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 100000 \
        -endpoint_path_count 8 -unique_paths_to_endpoint]
    foreach end $ends {
        set slack [get_property $end slack]
        if {![timed $slack]} {
            continue
        }
        foreach point [get_property $end points] {
            set leaf [get_full_name [get_property $point pin]]
            if {![dict exists $crossings $leaf]} {
                continue
            }
            set pin [dict get $crossings $leaf]
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $worst $name]} {
            incr ::searched_alone
            set slack [worst_path_slack -path_delay $side -through $pin]
            if {$slack ne ""} {
                dict set worst $name $slack
            }
        }
    }
    return $worst
}

proc crossing_loads {pin instance} {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            error "no net inside $instance behind $name"
        }
        set loads [get_pins -quiet -of_objects $net]
        foreach load $loads {
            if {[get_property $load direction] ne "input"} {
                error "[get_full_name $load] drives the net of input $name"
            }
        }
        return $loads
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return {}
    }
    set loads {}
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] eq $name} {
            continue
        }
        if {[get_property $other direction] ne "input"} {
            error "[get_full_name $other] drives the net of output $name"
        }
        # An output can reach another partition's input directly.
        if {[get_property $other is_hierarchical]} {
            lappend loads {*}[crossing_loads $other [get_full_name [get_cells -of_objects $other]]]
        } else {
            lappend loads $other
        }
    }
    return $loads
}

# A pin that the top leaves unconnected is left out, which drops the views' supply pins.
proc boundary_pins {instance} {
    set pins {}
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] in {input output} && [get_full_name $pin] ne "$instance/core_clk"
            && [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
            lappend pins $pin
        }
    }
    return $pins
}

set pin_slacks [dict create]
set searched_alone 0
foreach {instance module} $partitions {
    set pins [boundary_pins $instance]
    set crossings [dict create]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {$session eq "views"} {
            dict set crossings $name $name
            continue
        }
        foreach leaf [crossing_loads $pin $instance] {
            dict set crossings [get_full_name $leaf] $name
        }
    }
    set setup [crossing_slacks $pins $crossings max]
    set hold [crossing_slacks $pins $crossings min]
    foreach pin $pins {
        set name [get_full_name $pin]
        set entry [list [get_property $pin direction]]
        foreach slacks [list $setup $hold] {
            lappend entry [expr {[dict exists $slacks $name] ? [ps [dict get $slacks $name]] : "-"}]
        }
        dict set pin_slacks $name $entry
    }
}
puts "INFO boundary pins $session $run: [dict size $pin_slacks] pins, $searched_alone pin checks searched alone"

# SCAN ENABLE
# Shift times the scan enable with its port budget. Every scan flop's and clock gate's SE pin, and
# through the views each partition's scan_en pin, must be the end of a timed path from it.
if {$mode eq "shift"} {
    set enable_pins [get_pins -quiet -hierarchical */SE]
    if {$session eq "views"} {
        foreach {instance module} $partitions {
            lappend enable_pins {*}[get_pins $instance/scan_en]
        }
    }
    if {![llength $enable_pins]} {
        error "no scan-enable pin found"
    }
    set enables [dict create]
    foreach pin $enable_pins {
        dict set enables [get_full_name $pin] 1
    }
    foreach {check side} {setup max hold min} {
        set ends [dict create]
        foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -sort_by_slack \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set slack [get_property $path slack]
            if {[timed $slack]} {
                dict set ends [get_full_name [get_property $path endpoint]] $slack
            }
        }
        set missed {}
        set worst ""
        dict for {name one} $enables {
            if {![dict exists $ends $name]} {
                lappend missed $name
                continue
            }
            set slack [dict get $ends $name]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $name]
            }
        }
        judge [expr {![llength $missed]}] "scan enable $check reach $session $run" \
            [string trim "[expr {[dict size $enables] - [llength $missed]}] of [dict size $enables] scan-enable pins timed from scan_en [lrange $missed 0 2]"] "every one"
        if {$worst eq ""} {
            continue
        }
        set figure "worst slack [ps [lindex $worst 0]] ps at [lindex $worst 1]"
        if {$check eq "setup" && $corner eq "FF"} {
            puts "INFO scan enable $check $session $run: $figure (setup is judged at SS)"
        } else {
            judge [expr {[lindex $worst 0] >= 0}] "scan enable $check $session $run" $figure "0 ps"
        }
    }
    report_checks -from [get_ports scan_en] -path_delay min -fields {slew cap fanout} -digits 1 > $reports/scan_enable_$session.txt
}

if {$session eq "views"} {
    foreach {check side} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        if {![timed $wns]} {
            error "no $check check was timed with the partition views"
        }
        puts "INFO $check with partition views $run: WNS [ps $wns] ps"
    }
    set channel [open $views_table.part w]
    puts $channel "# [netlist_file ldpc_top] [file mtime [netlist_file ldpc_top]] [spef_file ldpc_top] [file mtime [spef_file ldpc_top]]"
    dict for {name entry} $pin_slacks {
        puts $channel [join [list $name {*}$entry] \t]
    }
    close $channel
    file rename -force $views_table.part $views_table
    puts "INFO views session $run: slack at [dict size $pin_slacks] partition pins in $views_table"
    finish
}

# CLOCKED REGISTERS
# A register behind a clock gate that passes no edge still lists its clock, but has no arrival
# at its active edge.
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
    if {[get_property $pin clocks] eq "" || ![timed [get_property $pin arrival_max_[active_edge $pin]]]} {
        lappend unclocked [get_full_name $pin]
    }
}
judge [expr {[llength $clock_pins] > 0 && ![llength $unclocked]}] "clocked registers $run" \
    [string trim "[llength $unclocked] of [llength $clock_pins] register clock pins reached by no clock [lrange $unclocked 0 2]"] "none"

# SETUP AND HOLD
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
    if {![timed $wns]} {
        judge 0 "$check $run" "no $check check was timed" "WNS at least 0 ps"
    } elseif {$check eq "setup" && $corner eq "FF"} {
        puts "INFO $check $run: WNS [ps $wns] ps, TNS [ps $tns] ps (setup is judged at SS)"
    } else {
        judge [expr {$wns >= 0}] "$check $run" "WNS [ps $wns] ps, TNS [ps $tns] ps" "WNS at least 0 ps"
    }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold.txt

# CORE CLOCK ARRIVAL
# Arrivals are the late ones, with the 5% derate on cells and wires. Macro clock pins are left
# out, because the limits name flops.
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_memory]} {
        continue
    }
    set arrival [get_property $pin arrival_max_[active_edge $pin]]
    if {![timed $arrival]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
if {![llength $arrivals]} {
    error "core_clk reaches no flop"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
judge [expr {$latest <= 600}] "root to flop $run" "[ps $latest] ps at $latest_pin" "600 ps"
judge [expr {$latest - $earliest <= 100}] "core clock skew $run" \
    "[ps [expr {$latest - $earliest}]] ps, [ps $earliest] ps at $earliest_pin to [ps $latest] ps over [llength $arrivals] flops" "100 ps"

# The tap report quotes these ranges, so they go to a file with the top's inputs named.
set channel [open $reports/arrivals.tsv.part w]
puts $channel "# $mode $corner [file normalize [spef_file ldpc_top]] [file mtime [spef_file ldpc_top]]"
puts $channel [join [list all [llength $arrivals] [format %.3f $earliest] $earliest_pin [format %.3f $latest] $latest_pin] \t]
foreach {instance module} [concat {"" ldpc_top} $partitions] {
    set own {}
    foreach entry $arrivals {
        set name [lindex $entry 1]
        if {$instance eq "" ? ![regexp {^u_(engine[0-3]|frontend)/} $name] : [string match $instance/* $name]} {
            lappend own $entry
        }
    }
    set label [expr {$instance eq "" ? "top flops" : $instance}]
    if {![llength $own]} {
        error "no core_clk flop in $label"
    }
    lassign [lindex $own 0] first first_pin
    lassign [lindex $own end] last last_pin
    puts "INFO arrival $label $run: [ps $first] to [ps $last] ps over [llength $own] flops"
    puts $channel [join [list [expr {$instance eq "" ? "ldpc_top" : $instance}] [llength $own] [format %.3f $first] $first_pin [format %.3f $last] $last_pin] \t]
}
close $channel
file rename -force $reports/arrivals.tsv.part $reports/arrivals.tsv

# HOLD ACROSS PARTITION BOUNDARIES
# Every partition pin but the clock. A path counts when it passes through any of them.
file delete $reports/boundary_hold.txt
foreach {instance module} $partitions {
    set pins {}
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] in {input output} && [get_full_name $pin] ne "$instance/core_clk"} {
            lappend pins $pin
        }
    }
    set worst [worst_path_slack -path_delay min -through $pins]
    if {$worst eq ""} {
        judge 0 "boundary hold $instance $run" "no timed path through its [llength $pins] pins" "0 ps"
        continue
    }
    judge [expr {$worst >= 0}] "boundary hold $instance $run" "worst slack [ps $worst] ps through [llength $pins] pins" "0 ps"
    report_checks -path_delay min -through $pins -fields {slew cap} -digits 1 >> $reports/boundary_hold.txt

    # The pin slacks must find the same worst path as the search through all pins.
    set pin_worst ""
    foreach pin $pins {
        set hold [lindex [dict get $pin_slacks [get_full_name $pin]] 2]
        if {$hold ne "-" && ($pin_worst eq "" || $hold < $pin_worst)} {
            set pin_worst $hold
        }
    }
    if {$pin_worst eq "" || abs($pin_worst - [ps $worst]) > 0.15} {
        error "the pin slacks of $instance give a worst hold of '$pin_worst' ps, the path search [ps $worst] ps"
    }
}

# BOUNDARY PINS AGAINST THE VIEWS
# The slack at each partition pin as the top's own timing read it through the views, beside the
# flat slack. A difference above zero means that the views read the pin better than it is.
if {![file exists $views_table]} {
    error "no slack table of the views session at $views_table"
}
set view_slacks [dict create]
set channel [open $views_table]
gets $channel header
set source "# [netlist_file ldpc_top] [file mtime [netlist_file ldpc_top]] [spef_file ldpc_top] [file mtime [spef_file ldpc_top]]"
if {$header ne $source} {
    close $channel
    error "$views_table was written from other files of the top ($header)"
}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        close $channel
        error "unparsed line in $views_table: $line"
    }
    dict set view_slacks [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
if {[lsort [dict keys $view_slacks]] ne [lsort [dict keys $pin_slacks]]} {
    error "$views_table and the flat netlist name different partition pins"
}

set channel [open $reports/boundary.txt w]
puts $channel "# $run: slack in ps of the paths through each partition pin, as the top's own timing read them through the partition views and flat"
puts $channel [format "%-34s %-6s %9s %9s %7s %9s %9s %7s" pin dir "hold view" "flat" diff "setup view" "flat" diff]
# Most pins have hundreds of ps to spare, so the views' error is also given where it can matter.
set near 50
set largest [dict create]
foreach check {setup hold} {
    foreach kind {better worse near} {
        dict set largest $check $kind {}
    }
}
set one_sided {}
foreach {instance module} $partitions {
    set rows {}
    set worst_row ""
    foreach pin [boundary_pins $instance] {
        set name [get_full_name $pin]
        lassign [dict get $pin_slacks $name] direction flat_setup flat_hold
        lassign [dict get $view_slacks $name] view_direction view_setup view_hold
        set row [list $name $direction $view_hold $flat_hold "" $view_setup $flat_setup ""]
        foreach {check view flat column} [list hold $view_hold $flat_hold 4 setup $view_setup $flat_setup 7] {
            if {($view eq "-") != ($flat eq "-")} {
                lappend one_sided "$name $check"
                continue
            }
            if {$view eq "-"} {
                continue
            }
            set difference [expr {$view - $flat}]
            lset row $column [ps $difference]
            set kinds [expr {$difference >= 0 ? "better" : "worse"}]
            if {$difference >= 0 && $flat < $near} {
                lappend kinds near
            }
            foreach kind $kinds {
                set best [dict get $largest $check $kind]
                if {$best eq "" || abs($difference) > abs([lindex $best 0])} {
                    dict set largest $check $kind [list $difference $name $view $flat]
                }
            }
        }
        lappend rows $row
        if {$flat_hold ne "-" && ($worst_row eq "" || $flat_hold < [lindex $worst_row 3])} {
            set worst_row $row
        }
    }
    foreach row [lsort -command {apply {{a b} {
        set x [expr {[lindex $a 3] eq "-" ? 1e9 : [lindex $a 3]}]
        set y [expr {[lindex $b 3] eq "-" ? 1e9 : [lindex $b 3]}]
        expr {$x < $y ? -1 : $x > $y}
    }}} $rows] {
        puts $channel [format "%-34s %-6s %9s %9s %7s %9s %9s %7s" {*}$row]
    }
    if {$worst_row ne ""} {
        lassign $worst_row name direction view_hold flat_hold
        puts "INFO boundary $instance $run: worst flat hold $flat_hold ps at $name, $view_hold ps through the views"
    }
}
close $channel
foreach check {hold setup} {
    if {[dict get $largest $check better] eq "" && [dict get $largest $check worse] eq ""} {
        error "no partition pin has a timed $check path in both sessions"
    }
    foreach {kind text} [list better "views better than flat" worse "views worse than flat" \
        near "views better than flat, flat slack under $near ps"] {
        set best [dict get $largest $check $kind]
        if {$best eq ""} {
            puts "INFO boundary $check $run, $text: no pin"
            continue
        }
        lassign $best difference name view flat
        puts "INFO boundary $check $run, $text: largest [ps [expr {abs($difference)}]] ps at $name (views $view ps, flat $flat ps)"
    }
}
if {[llength $one_sided]} {
    puts "INFO boundary $run: [llength $one_sided] pin checks timed in one session only: [lrange $one_sided 0 3]"
}

} message]} {
    judge 0 "flat timing" "cannot run ($message)" "a complete run"
}
finish
