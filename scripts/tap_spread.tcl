source [file join [file dirname [info script]] check_common.tcl]

proc ps {value} {
    format %.1f $value
}

# The taps are the partitions' clock pins, which only the top's own view has as pins. The
# partitions are therefore read as their timing models, and the top with its parasitics.
if {[catch {

# SETTINGS
set top [setting TAP_TOP $project/build/signoff/full_ldpc_top]
set abstracts [setting TAP_ABSTRACTS $project/build/ldpc_top/partitions]
set taps {u_engine0 ldpc_engine u_engine1 ldpc_engine u_engine2 ldpc_engine u_engine3 ldpc_engine u_frontend ldpc_frontend}

# LIBERTY
set library [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach threshold {LVT RVT SLVT} {
    read_liberty $library/asap7sc7p5t_AO_${threshold}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_INVBUF_${threshold}_SS_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${threshold}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${threshold}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib
}
foreach module {ldpc_engine ldpc_frontend} {
    if {![file exists $abstracts/${module}_slow.lib]} {
        error "no timing model of $module at $abstracts/${module}_slow.lib"
    }
    read_liberty $abstracts/${module}_slow.lib
}

# TOP
foreach file [list $top/layout/final.v $top/parasitics/SS.spef] {
    if {![file exists $file]} {
        error "no [file tail $file] of ldpc_top at $file"
    }
}
read_verilog $top/layout/final.v
link_design ldpc_top
foreach {instance module} $taps {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $module || [get_property $cell is_hierarchical]} {
        error "$instance is not an instance of the $module timing model"
    }
}
read_spef $top/parasitics/SS.spef

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $project/constraints/ldpc_top.sdc
set_propagated_clock [all_clocks]

# ARRIVALS
# Late arrivals, with the 5% derate on cells and wires. An unclocked pin reads 0 ps, so the clock
# is checked first.
set arrivals {}
foreach {instance module} $taps {
    set pin [get_pins $instance/core_clk]
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    set arrival [get_property $pin arrival_max_rise]
    if {"core_clk" ni $clocks || ![string is double -strict $arrival] || abs($arrival) >= 1e20} {
        error "core_clk does not reach $instance/core_clk"
    }
    puts "INFO tap $instance: [ps $arrival] ps"
    lappend arrivals $arrival
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
judge [expr {$spread <= 20}] "tap arrival spread SS" \
    "[ps $spread] ps, [ps [tcl::mathfunc::min {*}$arrivals]] to [ps [tcl::mathfunc::max {*}$arrivals]] ps" "20 ps"

} message]} {
    judge 0 "tap arrival spread SS" "cannot run ($message)" "20 ps"
}
finish
