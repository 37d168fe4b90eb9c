# SCAN ENABLE HOLD
# Shift times scan_en from the mean register arrival with a minimum input delay of 0, but the
# functional constraints hold it at 0, so no repair sees its hold. The partitions' flops clock
# after the top's mean, so the enable is delayed once, after its input buffer, until every scan
# enable of the top and every partition scan_en pin meets hold with the flow's margin. The case
# analysis is lifted for the measurement only, and shift leaves the path about 5 ns for setup.
# The ring flops' scan enables are timed on ring_clk in shift only, and are left to sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(HOLD_SLACK_MARGIN)
set delay_cell BUFx2_ASAP7_75t_R

proc scan_enable_hold {} {
    set worst ""
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "" || abs($worst) > 1e20} {
        error "scan_enable_hold: no timed hold path from scan_en"
    }
    return $worst
}

# The chain starts at the port's input buffer, which takes the port's only load.
set port_net [[$block findBTerm scan_en] getNet]
set loads [$port_net getITerms]
if {[llength $loads] != 1} {
    error "scan_enable_hold: scan_en drives [llength $loads] pins, not its input buffer alone"
}
set input_buffer [[lindex $loads 0] getInst]
set trunk [[$input_buffer findITerm Y] getNet]
lassign [[$input_buffer findITerm Y] getAvgXY] found x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set before [scan_enable_hold]
set count 0
while {[scan_enable_hold] < $margin} {
    if {$count == 24} {
        error "scan_enable_hold: hold from scan_en still [format %.1f [scan_enable_hold]] ps after $count buffers"
    }
    # The new buffer drives the trunk and takes its old driver, so the chain grows at the trunk's end.
    insert_buffer -buffer_cell $delay_cell -net [$trunk getName] \
        -buffer_name scan_enable_delay -net_name scan_enable_net -location $location
    incr count
    estimate_parasitics -placement
}
puts [format "scan_enable_hold: %d %s after the input buffer, hold from scan_en %.1f ps before, %.1f ps after" \
    $count $delay_cell $before [scan_enable_hold]]
set_case_analysis 0 [get_ports scan_en]
