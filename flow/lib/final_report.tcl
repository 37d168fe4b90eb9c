source [file join [file dirname [info script]] clock_arrival.tcl]

# PARASITICS BY CORNER
# The stock report reads the SPEF once, which left the fast corner's hold a few ps off sign-off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report_file $::env(REPORTS_DIR)/6_final_corners.rpt
set out [open $report_file w]
proc note {channel line} {
    puts $channel $line
    puts $line
}

# TIMING BY CORNER
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        note $out [format "%s %s wns_ps %.1f tns_ps %.1f" $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [lindex [split [$inst getName] /] end]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        dict incr flavors $flavor
    }
}
note $out [format "cells %d cell_area_um2 %.0f hold_buffers %d hold_area_pct %.2f" $cells $cell_area \
    $hold_buffers [expr {100.0 * $hold_area / $cell_area}]]
dict for {flavor count} $flavors {
    note $out [format "vt_%s_cells %d pct %.1f" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $out

# CLOCKS AND PATHS
clock_tree_report $::env(REPORTS_DIR)/6_clock_tree.rpt
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        sta::redirect_file_append_begin $report_file
        puts "\n$corner [expr {$side eq "max" ? "SETUP" : "HOLD"}] PATHS"
        sta::redirect_file_end
        report_checks -path_delay $side -scenes $corner -format full_clock_expanded \
            -fields {fanout cap slew} -digits 1 -group_path_count 3 -endpoint_path_count 1 >> $report_file
    }
}
