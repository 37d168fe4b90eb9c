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

# UNBUFFERED INPUTS
# buffer_ports passes over inputs under case analysis, and the top's chains are stitched after it
# has run, so scan_mode reached its five partition pins straight from the pin (385 ps of slew in
# run top-final3) and the scan inputs went without a buffer in run top-final2. Every south input
# that still drives anything but a buffer gets one here, at the channel's mouth with the others.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set port_buffers 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || $name in $clock_ports || [$port getNet] eq "NULL"
        || [llength [$port getBPins]] == 0} {
        continue
    }
    if {[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] yMin] != $south_edge} {
        continue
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
    set stem [regsub -all {[^A-Za-z0-9]+} [string trimright $name \]] _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net \
        -buffer_name input_buffer_$stem -net_name input_$stem \
        -location [list [expr {double($mouth_x) / $dbu}] [expr {double($mouth_y) / $dbu}]]
    incr port_buffers
}
puts "top_place_repair: $port_buffers south inputs buffered"

# REPAIR
# The top is placed without timing-driven mode, so its nets are buffered again from the new
# buffer positions, and setup is repaired before legalization.
estimate_parasitics -placement
repair_design_helper

# The functional constraints hold the test controls at 0, and repair leaves a constant net as it
# is, which left scan_en unbuffered on 1,800 scan enables (43 ns of slew in shift). Their nets are
# repaired once more with the case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -repair_tns 100
