# SOUTH PORT BUFFERS
# The lower engines leave only the centre channel to the south pins, and it is too narrow for
# rows. The port buffers of those pins go to the channel's mouth in the band, so that the rest of
# each net can take repeaters and only the channel itself is left unbuffered.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_edge [[$block getDieArea] yMin]
set lower_left [$block findInst u_engine2]
set lower_right [$block findInst u_engine3]
if {$lower_left eq "NULL" || $lower_right eq "NULL"} {
    error "top_place_repair: no lower engines"
}
set mouth_x [expr {([[$lower_left getBBox] xMax] + [[$lower_right getBBox] xMin]) / 2}]
set mouth_y [expr {[[$lower_left getBBox] yMax] + round(1.5 * $dbu)}]

set moved 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$port getBPins]] == 0} {
        continue
    }
    if {[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] yMin] != $south_edge} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setLocation $mouth_x $mouth_y
            incr moved
        }
    }
}
if {$moved == 0} {
    error "top_place_repair: no port buffer of a south pin found"
}
puts "top_place_repair: $moved south port buffers moved to the centre channel's mouth"

# SCAN INPUT BUFFERS
# The top's chains are stitched after global placement, once buffer_ports has run, so their scan
# inputs went without a port buffer in run top-final2. They get one here, at the channel's mouth
# with the other south port buffers.
set scan_buffers 0
foreach chain $::env(SCAN_CHAINS) {
    set port [$block findBTerm [lindex [split $chain :] 0]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "top_place_repair: no net on scan input [lindex [split $chain :] 0]"
    }
    set net [get_nets [[$port getNet] getName]]
    set buffered 1
    foreach pin [get_pins -quiet -of_objects $net -filter direction==input] {
        if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set buffered 0
        }
    }
    if {$buffered} {
        continue
    }
    set index [regsub -all {[^0-9]} [$port getName] ""]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net \
        -buffer_name scan_input_buffer_$index -net_name scan_input_$index \
        -location [list [expr {double($mouth_x) / $dbu}] [expr {double($mouth_y) / $dbu}]]
    incr scan_buffers
}
puts "top_place_repair: $scan_buffers scan inputs buffered"

# REPAIR
# The top is placed without timing-driven mode, so its nets are buffered again from the new
# buffer positions, and setup is repaired before legalization.
estimate_parasitics -placement
repair_design

# The functional constraints hold the test controls at 0, and repair leaves a constant net as it
# is, which left scan_en unbuffered on 1,800 scan enables (43 ns of slew in shift). Their nets are
# repaired once more with the case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -repair_tns 100
