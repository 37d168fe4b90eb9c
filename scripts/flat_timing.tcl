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
set signoff_out [setting FLAT_SIGNOFF_OUT $project/build/signoff]
set folders [dict create \
    ldpc_engine [setting FLAT_ENGINE $signoff_out/full_ldpc_engine] \
    ldpc_frontend [setting FLAT_FRONTEND $signoff_out/full_ldpc_frontend] \
    ldpc_top [setting FLAT_TOP $signoff_out/full_ldpc_top]]
set partitions {u_engine0 ldpc_engine u_engine1 ldpc_engine u_engine2 ldpc_engine u_engine3 ldpc_engine u_frontend ldpc_frontend}
set reports [setting FLAT_REPORTS $project/build/flat_timing/${mode}_$corner]
file mkdir $reports
set run "$mode $corner"

# LIBERTY
# OpenSTA passes no clock edge through an ICG whose test input is held at 1, as it is in shift
# mode, so every gated register would go unclocked. The sequential views are therefore read
# from copies whose clock-gate arcs have no when condition.
set library [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
file mkdir $reports/liberty
suppress_msg 1212
foreach threshold {LVT RVT SLVT} {
    read_liberty $library/asap7sc7p5t_AO_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_INVBUF_${threshold}_${corner}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz

    set sequential asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib
    set channel [open $library/$sequential]
    set text [read $channel]
    close $channel
    set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$removed == 0} {
        error "$sequential has no clock-gate arc with the expected when condition"
    }
    set channel [open $reports/liberty/$sequential w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $reports/liberty/$sequential
}
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeregfile_64x64.lib

# NETLISTS
foreach level {ldpc_engine ldpc_frontend ldpc_top} {
    set netlist [dict get $folders $level]/layout/final.v
    if {![file exists $netlist]} {
        error "no netlist of $level at $netlist"
    }
    read_verilog $netlist
}
link_design ldpc_top
foreach {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
        error "$instance is not resolved to the netlist of $module"
    }
}

# PARASITICS
# Without FLAT_WITHOUT_PARASITICS=1 a missing SPEF stops the run at once. With it, the run goes
# on for the figures, and the missing files still fail it.
set missing {}
foreach {instance level} [concat {"" ldpc_top} $partitions] {
    set spef [dict get $folders $level]/parasitics/$corner.spef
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
judge [expr {![llength $missing]}] "parasitics $run" \
    "[expr {6 - [llength $missing]}] of 6 SPEF files read" "every level's SPEF"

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
    judge [expr {![llength $unannotated]}] "annotation $run" \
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

foreach {instance module} [concat {"" ldpc_top} $partitions] {
    set own {}
    foreach entry $arrivals {
        set name [lindex $entry 1]
        if {$instance eq "" ? ![regexp {^u_(engine[0-3]|frontend)/} $name] : [string match $instance/* $name]} {
            lappend own [lindex $entry 0]
        }
    }
    set label [expr {$instance eq "" ? "top flops" : $instance}]
    if {![llength $own]} {
        error "no core_clk flop in $label"
    }
    puts "INFO arrival $label $run: [ps [tcl::mathfunc::min {*}$own]] to [ps [tcl::mathfunc::max {*}$own]] ps over [llength $own] flops"
}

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
}

} message]} {
    judge 0 "flat timing" "cannot run ($message)" "a complete run"
}
finish
