# Views of a partition for the level above, one corner a session. A session with several corners
# gives every view the slow clock-to-output, which hides hold at the top.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DESIGN)
source $::env(SET_RC_TCL)

# The constraints come without set_driving_cell, which write_timing_model would add to every arc.
# Their output load is taken off too, because the model adds the level above's load to an
# arrival that already drives the 10 fF (13 ps more clock-to-output at FF).
if {[info exists ::env(ABSTRACT_SPEF)]} {
    # ROUTED PARTITION
    # The arcs carry the built tree's insertion, so the top sees each port against the clock pin.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ABSTRACT_SPEF)
    read_spef $::env(ABSTRACT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_SDC)
    set_propagated_clock [all_clocks]

    # The timer keeps the loads that it had when the SDC asked for arrivals, so the SPEF is read
    # again after the change.
    set_load 0 [all_outputs]
    read_spef $::env(ABSTRACT_SPEF)
} else {
    # PLACED PARTITION
    # The clock is still ideal, so the arcs count from the clock pin with no insertion.
    read_sdc $::env(ABSTRACT_SDC)
    set_load 0 [all_outputs]
    estimate_parasitics -placement
    set_clock_latency -source 0 [all_clocks]
}
write_timing_model -library_name $::env(ABSTRACT_NAME) $::env(ABSTRACT_LIB)

# BOUNDARY ARCS
# write_timing_model times with nominal delays and no slew at the inputs, and gives each output its
# latest path only. On frontend-final9 that read sec_out_ready's setup 67 ps short and ld_data's
# hold 10 ps long at FF. The input checks are therefore timed again with the derates at a range of
# input slews, and each output's earliest and latest arrivals without them, since the level above
# derates the view's delays itself. flow/lib/view_arcs.py writes them into the view.
set arcs [open $::env(ABSTRACT_ARCS) w]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# With more than one clock at the ports, as at the top, each port is timed against the clock of its
# own budget only. That is the clock of its timed paths, taken before the budgets are replaced
# below. An input delay with a reference pin can't be replaced by one of another clock (run
# views-top11 stopped on ring_in_data[0]), and a port of the other clock has no arc to time.
set port_clocks {}
foreach clock [all_clocks] {
    set source [get_property $clock sources]
    if {[llength $source] == 1 && [get_ports -quiet [get_full_name $source]] ne ""} {
        lappend port_clocks [get_name $clock]
    }
}
proc ports_of_clock {ports clock direction} {
    if {[llength $::port_clocks] < 2} {
        return $ports
    }
    set found {}
    foreach port $ports {
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
            }
            set names [lmap end $ends {
                set target [$end target_clk]
                if {$target eq "NULL" || $target eq ""} continue
                get_name $target
            }]
            if {[get_name $clock] in $names} {
                lappend found $port
                break
            }
        }
    }
    return $found
}
set clock_inputs [dict create]
set clock_outputs [dict create]
foreach clock [all_clocks] {
    dict set clock_inputs [get_name $clock] [ports_of_clock $inputs $clock input]
    dict set clock_outputs [get_name $clock] [ports_of_clock $outputs $clock output]
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach clock [all_clocks] {
    set source [get_property $clock sources]
    if {[llength $source] != 1 || [get_ports -quiet [get_full_name $source]] eq ""} {
        continue
    }
    set clock_port [get_full_name $source]
    set period [get_property $clock period]
    set inputs [dict get $clock_inputs [get_name $clock]]
    set outputs [dict get $clock_outputs [get_name $clock]]
    if {![llength $inputs]} {
        continue
    }
    set_input_delay 0 -clock $clock $inputs
    if {[llength $outputs]} {
        set_output_delay 0 -clock $clock $outputs
    }

    # Setup is timed with a sharp clock at the pin and hold with the level above's slowest, since
    # a slower clock edge reaches the registers later.
    set rows [dict create]
    foreach {clock_slew properties} [list 0 {slack_max_rise slack_max_fall} \
            $::env(ABSTRACT_CLOCK_SLEW) {slack_min_rise slack_min_fall}] {
        set_input_transition $clock_slew [get_ports $clock_port]
        foreach slew $::env(ABSTRACT_SLEWS) {
            set_input_transition $slew $inputs
            foreach port $inputs {
                foreach property $properties {
                    dict lappend rows [list [get_full_name $port] $slew] [get_property $port $property]
                }
            }
        }
    }
    dict for {key slacks} $rows {
        lassign $key port slew
        puts $arcs [join [list input $port $clock_port $period $slew {*}$slacks] \t]
    }
    set_input_transition 0 $inputs
    set_input_transition 0 [get_ports $clock_port]
}

# The outputs' arrivals are nominal, as the model's are.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set macro_views [get_lib_cells -quiet {*/fakeram_* */fakeregfile_*}]
if {[llength $macro_views]} {
    set_timing_derate -early -cell_delay 1.0 $macro_views
    set_timing_derate -late -cell_delay 1.0 $macro_views
}
foreach clock [all_clocks] {
    set source [get_property $clock sources]
    if {[llength $source] != 1 || [get_ports -quiet [get_full_name $source]] eq ""} {
        continue
    }
    set outputs [dict get $clock_outputs [get_name $clock]]
    if {![llength $outputs]} {
        continue
    }
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
        set row [list output [get_full_name $port] [get_full_name $source] [get_property $clock period] 0]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend row [get_property $port $property]
        }
        puts $arcs [join $row \t]
    }
}
close $arcs

if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
