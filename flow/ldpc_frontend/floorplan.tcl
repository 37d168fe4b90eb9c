source [file join [file dirname [info script]] .. lib macros.tcl]
source [file join [file dirname [info script]] .. lib pins.tcl]

# The M5 strap pairs of the block's grid (pdn.tcl), which the M5 edge pins must keep clear of.
# The grid cuts a strap short of the edge where a pin lies within 0.096 um of it, and such a
# strap then feeds neither of the two outer rails. The pins keep 0.12 um.
set ::pin_straps {M5 {1.8 0.12 0.072 5.4 0.12}}

# OUTLINE
# The front end sits at the centre of the band: codewords come in from the west, sectors and
# status leave to the east, and the engines lie north and south.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
lassign [macro_size fakeram_256x128] ram_width ram_height
set channel 5.0
set ram_y [expr {$height - $ram_height}]

# STAGING BUFFERS
# Both face east, the outer one across a pin channel, the inner one straight onto the logic.
set staging [macros_of_pattern fakeram_256x128 *u_staging*]
place_macro_fixed [lindex $staging 0] 0.0 $ram_y MY
place_macro_fixed [lindex $staging 1] [expr {$ram_width + $channel}] $ram_y MY
block_placement $ram_width $ram_y [expr {$ram_width + $channel}] [expr {$ram_y + $ram_height}]

# SECTOR BUFFER
set sector [macros_of_pattern fakeram_256x128 *u_sector*]
place_macro_fixed [lindex $sector 0] [expr {$width - $ram_width}] $ram_y R0
check_macros

# CODEWORD INPUT
# The RAMs stand flush with the north edge and block M4 there, so the side pins go in the strip
# below them. The top's wires to pins in the lowest 8.3 um ran along the foot of the band, turned
# inside the band channel below it and came back up the block's edge on M6 and M7, where they
# shorted with its supply pins. The columns therefore start one band channel (9.72 um) up.
set corner_margin 9.72
set codeword_pins [concat [port_bits cw_in_valid] [port_bits cw_in_ready] [port_bits cw_in_first] \
    [port_bits cw_in_tag] [port_bits cw_in_data]]
place_edge_pins $codeword_pins west $corner_margin [expr {$ram_y - 1.5}] M4

# SECTOR AND STATUS OUTPUTS
set output_pins [concat [port_bits sec_out_valid] [port_bits sec_out_ready] [port_bits sec_out_first] \
    [port_bits sec_out_last] [port_bits sec_out_tag] [port_bits sec_out_data] \
    [port_bits sts_out_valid] [port_bits sts_out_ready] [port_bits sts_out_tag] [port_bits sts_out_pass] \
    [port_bits sts_out_iters]]
place_edge_pins $output_pins east $corner_margin [expr {$ram_y - 1.5}] M4

# LOAD BUS AND DISPATCHER
# The load bus goes north and the unload bus south, each with its commands. Both buses serve all
# four engines, so neither edge is nearer to them. Split this way, each 128-bit bus has a long
# edge to itself, the load side stays next to the staging buffers' read pins, and the unload side
# next to the skid FIFO in the south-east.
set logic_west [expr {2 * $ram_width + $channel + 3.0}]
set logic_east [expr {$width - $ram_width - 3.0}]
set north_pins [concat [port_bits ld_valid] [port_bits ld_slot] [port_bits ld_first] [port_bits ld_syn] \
    [port_bits ld_data] [port_bits cmd_ld_valid] [port_bits cmd_ld_engine] [port_bits cmd_ld_slot] \
    [port_bits ev_ld_start] [port_bits ev_ld_tag]]
place_edge_pins $north_pins north $logic_west $logic_east M5

# UNLOAD BUS, CLOCK, RESET AND TEST
set middle [expr {($logic_west + $logic_east) / 2}]
place_edge_pins core_clk south $middle $middle M5
set south_pins [concat [port_bits ul_valid] [port_bits ul_data] [port_bits ul_credit] \
    [port_bits cmd_ul_valid] [port_bits cmd_ul_engine] [port_bits cmd_ul_tag] [port_bits cmd_ul_pass] \
    [port_bits cmd_ul_iters] [port_bits ev_ul_credit]]
place_edge_pins $south_pins south [expr {$middle + 2.0}] $logic_east M5
set control_pins [concat [port_bits core_rst_n] [port_bits scan_en] [port_bits scan_mode] \
    [port_bits scan_in] [port_bits scan_out]]
place_edge_pins $control_pins south [expr {$middle - 8.0}] [expr {$middle - 2.0}] M5
check_pins_placed
