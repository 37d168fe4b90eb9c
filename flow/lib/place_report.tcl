set design_file $::env(RESULTS_DIR)/3_place.odb
set report_file $::env(REPORT_FILE)

# DESIGN
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $design_file
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $report_file w]
proc note {line} {
    global out
    puts $out $line
    puts $line
}

# OUTLINE AND UTILIZATION
# Standard-cell area leaves out taps, fill and decap; the free area is the area of the rows,
# which is the core less macros, their halos and the cut pin channels.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set flops 0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(SDF|DFF)} $name]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        dict incr flavors $flavor
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
note [format "outline_um %.2f x %.2f aspect %.3f" [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}] [expr {double([$core dx]) / [$core dy]}]]
note [format "core_area_um2 %.0f macro_area_um2 %.0f row_area_um2 %.0f" $core_area $macro_area $row_area]
note [format "cells %d flops %d cell_area_um2 %.0f utilization_pct %.1f" $cells $flops $cell_area \
    [expr {100.0 * $cell_area / $row_area}]]
dict for {flavor count} $flavors {
    note [format "vt_%s_cells %d pct %.1f" $flavor $count [expr {100.0 * $count / $cells}]]
}

# MACROS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        note [format "macro %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}

# TIMING AT SS
note "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
note "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
note "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $out

proc stage_paths {title args} {
    global report_file
    set channel [open $report_file a]
    puts $channel "\n$title"
    close $channel
    report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 {*}$args >> $report_file
}

stage_paths "WORST PATHS" -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    -group_path_count 3 -endpoint_path_count 1 >> $report_file

# TURN-LOOP STAGES
# Only the engine has the register files and slot RAMs that the stages start or end at.
set files [get_cells -quiet -hierarchical * -filter "ref_name == fakeregfile_64x64"]
set rams [get_cells -quiet -hierarchical * -filter "ref_name == fakeram_256x128"]
if {[llength $files] > 0} {
    stage_paths "P1 REGISTER FILE READ AND ROTATION" -from [get_pins -of_objects $files -filter "name == rclk"]
    stage_paths "P1 SLOT RAM READ" -from [get_pins -of_objects $rams -filter "name == clk"]
    stage_paths "P3 ROTATION INTO THE REGISTER FILES" -to [get_pins -of_objects $files -filter "direction == input"]
    stage_paths "P3 SLOT RAM WRITE" -to [get_pins -of_objects $rams -filter "direction == input"]
}

# LAYOUT FOR THE PICTURE
write_def [file rootname $report_file].def

# CONGESTION
# A trial global route on the placed design, not saved.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 3 \
    -congestion_report_file [file rootname $report_file]_congestion.rpt -verbose
