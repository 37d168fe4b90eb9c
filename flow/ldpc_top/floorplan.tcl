source [file join [file dirname [info script]] .. lib macros.tcl]
source [file join [file dirname [info script]] .. lib pins.tcl]

# The M5 strap pairs of the top's grid (pdn.tcl), which the M5 pins in the centre channel must
# keep clear of.
set ::pin_straps {M5 {1.5 0.12 0.072 5.4}}

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
lassign [macro_size ldpc_engine] engine_width engine_height
lassign [macro_size ldpc_frontend] frontend_width frontend_height
set band_y [expr {$engine_height + $::env(BAND_CHANNEL)}]
set band_top [expr {$band_y + $frontend_height}]

# ENGINES
# One abstract serves all four. The engine is drawn as the upper-left one, with its buses on the
# south edge and near the centre, so the mirrored copies bring every bus edge to the band.
set upper_y [expr {$height - $engine_height}]
set right_x [expr {$width - $engine_width}]
place_macro -macro_name u_engine0 -location [list 0 $upper_y] -orientation R0
place_macro -macro_name u_engine1 -location [list $right_x $upper_y] -orientation MY
place_macro -macro_name u_engine2 -location [list 0 0] -orientation MX
place_macro -macro_name u_engine3 -location [list $right_x 0] -orientation R180

# FRONT END
set frontend_x [expr {($width - $frontend_width) / 2}]
place_macro -macro_name u_frontend -location [list $frontend_x $band_y] -orientation R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
source [file join [file dirname [info script]] .. lib top_partition_blockage.tcl]

# PARTITION PIN SPANS
# The lowest and highest edge of a partition's pins whose names match, in um.
proc partition_pin_span {inst_name pattern} {
    set block [ord::get_db_block]
    set heights {}
    foreach iterm [[$block findInst $inst_name] getITerms] {
        if {[regexp $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend heights [$box yMin] [$box yMax]
        }
    }
    if {![llength $heights]} {
        error "partition_pin_span: no pin of $inst_name matches $pattern"
    }
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([tcl::mathfunc::min {*}$heights]) / $dbu}] \
        [expr {double([tcl::mathfunc::max {*}$heights]) / $dbu}]]
}

# FRONT-END SIDE PINS
# The front end's side pins lie on M6, its top layer, which the blockage above covers over the
# whole outline. Along each pin column the blockage is cut back by the pins' depth, so that the
# top's M6 wires reach the pins from the band and nothing else of the front end is exposed.
set frontend [$block findInst u_frontend]
set frontend_box [$frontend getBBox]
set pin_depth 0
foreach iterm [$frontend getITerms] {
    if {[regexp {^cw_in_} [[$iterm getMTerm] getName]]} {
        set pin_depth [expr {max($pin_depth, [[$iterm getBBox] dx])}]
    }
}
set side_layer ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$frontend_box xMin] && [$box xMax] == [$frontend_box xMax] &&
        [$box yMin] == [$frontend_box yMin] && [$box yMax] == [$frontend_box yMax]} {
        set side_layer [$box getTechLayer]
        odb::dbObstruction_destroy $obstruction
    }
}
if {$side_layer eq "" || $pin_depth == 0} {
    error "floorplan: no front-end blockage or no side pin to cut it back for"
}
lassign [list [$frontend_box xMin] [$frontend_box yMin] [$frontend_box xMax] [$frontend_box yMax]] x1 y1 x2 y2
odb::dbObstruction_create $block $side_layer [expr {$x1 + $pin_depth}] $y1 [expr {$x2 - $pin_depth}] $y2
foreach {pattern x_low x_high} [list {^cw_in_} $x1 [expr {$x1 + $pin_depth}] \
        {^(sec|sts)_out_} [expr {$x2 - $pin_depth}] $x2] {
    lassign [partition_pin_span u_frontend $pattern] low high
    set low [expr {round($low * $dbu)}]
    set high [expr {round($high * $dbu)}]
    odb::dbObstruction_create $block $side_layer $x_low $y1 $x_high $low
    odb::dbObstruction_create $block $side_layer $x_low $high $x_high $y2
}

# CODEWORD INPUT
# The top's side pins take the heights of the front end's own side pins, so that each station
# wire runs straight across the band and none turns at the band's foot or head.
set codeword_pins [concat [port_bits cw_in_valid] [port_bits cw_in_ready] [port_bits cw_in_first] \
    [port_bits cw_in_tag] [port_bits cw_in_data]]
lassign [partition_pin_span u_frontend {^cw_in_}] codeword_low codeword_high
place_edge_pins $codeword_pins west $codeword_low $codeword_high M4

# SECTOR AND STATUS OUTPUTS
set output_pins [concat [port_bits sec_out_valid] [port_bits sec_out_ready] [port_bits sec_out_first] \
    [port_bits sec_out_last] [port_bits sec_out_tag] [port_bits sec_out_data] \
    [port_bits sts_out_valid] [port_bits sts_out_ready] [port_bits sts_out_tag] [port_bits sts_out_pass] \
    [port_bits sts_out_iters]]
lassign [partition_pin_span u_frontend {^(sec|sts)_out_}] output_low output_high
place_edge_pins $output_pins east $output_low $output_high M4

# CLOCKS, RESETS, RING AND TEST
# The lower engines reach down to the south edge, so these pins fill the centre channel, with
# the core clock in its middle where the clock trunk starts. The channel is too narrow for all of
# them on one layer, so the ring words go on M7.
set channel_x [expr {($engine_width + $right_x) / 2}]
set channel_west [expr {$engine_width + 0.6}]
set channel_east [expr {$right_x - 0.6}]
set control_pins [concat [port_bits ring_clk] [port_bits ring_rst_n] [port_bits core_rst_n] \
    [port_bits scan_en] [port_bits scan_mode] [port_bits scan_in]]
place_edge_pins $control_pins south $channel_west [expr {$channel_x - 0.5}] M5
place_edge_pins core_clk south $channel_x $channel_x M5
place_edge_pins [port_bits scan_out] south [expr {$channel_x + 0.5}] $channel_east M5
set ring_pins [concat [port_bits ring_in_valid] [port_bits ring_in_data] [port_bits ring_out_valid] \
    [port_bits ring_out_data]]
place_edge_pins $ring_pins south $channel_west $channel_east M7
check_pins_placed
