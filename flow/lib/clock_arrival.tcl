# CLOCK ARRIVALS
# The rising arrival at a pin in ps, at the slowest corner loaded.
proc clock_arrival {pin} {
    sta::worst_slack_cmd max
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "clock_arrival: no clock reaches [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc clock_mean_arrival {pins} {
    if {![llength $pins]} {
        error "clock_mean_arrival: no register"
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# The clock pins of a clock's registers. The timer counts a RAM among them, and the port budgets
# leave macros out of the mean, so they are left out here too.
proc clock_registers {clocks} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clocks] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The mean arrival at every register of the clocks that reach the given registers.
proc clock_domain_mean {registers} {
    if {![llength $registers]} {
        error "clock_domain_mean: no register"
    }
    return [clock_mean_arrival [clock_registers [get_property [lindex $registers 0] clocks]]]
}

# The nets of a clock tree from one net down through its buffers, and the register clock pins
# that they reach. An inverter or a clock gate ends the walk, because below it the edge or the
# enable differs.
proc clock_subtree {net_name} {
    set block [ord::get_db_block]
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
        error "clock_subtree: no net $net_name"
    }
    set queue [list $root]
    set nets {}
    set registers {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin is_register_clock]} {
                lappend registers $pin
            }
        }
    }
    return [list $nets $registers]
}

# The cell pin that drives a net, with its position in database units; empty for a net driven by
# a port.
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            return [list $pin $x $y]
        }
    }
    if {![llength [$net getBTerms]]} {
        error "clock_net_driver: [$net getName] has no driver"
    }
    return {}
}

# CLOCK REPORT
# Latency of every clock's registers at the slowest corner, their spread about the mean (the
# port budgets count from that mean), and each macro clock pin's lead on the registers.
proc clock_tree_report {file_name} {
    set out [open $file_name w]
    foreach clock [all_clocks] {
        set pins [clock_registers $clock]
        if {![llength $pins]} {
            continue
        }
        set arrivals {}
        foreach pin $pins {
            lappend arrivals [clock_arrival $pin]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $out [format "clock %s registers %d latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f" \
            [get_name $clock] [llength $pins] $low $mean $high]
        puts $out [format "clock %s spread_about_mean_ps %.1f %.1f" [get_name $clock] \
            [expr {$low - $mean}] [expr {$high - $mean}]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
            set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
            puts $out [format "macro_clock %s arrival_ps %.1f net %s" [get_full_name $pin] \
                [clock_arrival $pin] [$net getName]]
        }
    }
    close $out
    sta::redirect_file_append_begin $file_name
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    sta::redirect_file_end
}
