source [file join [file dirname [info script]] .. lib macros.tcl]
source [file join [file dirname [info script]] .. lib pins.tcl]

# The strap pairs of the block's grid (partition_pdn.tcl), which edge pins on their layers must
# keep clear of. The grid cuts an M5 strap short of the edge where a pin lies within 0.096 um of
# it, and such a strap then feeds neither of the two outer rails, so the M5 pins keep 0.12 um. The
# M6 side pins keep 0.3 um, which clears the pair whether pdngen's offset names its edge or its
# centre.
set ::pin_straps {M5 {1.8 0.12 0.072 5.4 0.12} M6 {0.513 0.288 0.096 5.4 0.3}}

# OUTLINE
# The front end sits at the centre of the band: codewords come in from the west, sectors and
# status leave to the east, and the engines lie north and south. The three RAMs stand the full
# height of the block, so every row lies between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
lassign [macro_size fakeram_256x128] ram_width ram_height
set channel 3.0
set ram_y [expr {($height - $ram_height) / 2}]

# STAGING BUFFERS
# Both face east, the outer one across a pin channel, the inner one straight onto the logic. The
# channel is 3 um as in the engine, because its wiring turns up to M5 and crosses the inner RAM.
set staging [macros_of_pattern fakeram_256x128 *u_staging*]
place_macro_fixed [lindex $staging 0] 0.0 $ram_y MY
place_macro_fixed [lindex $staging 1] [expr {$ram_width + $channel}] $ram_y MY
block_placement $ram_width 0.0 [expr {$ram_width + $channel}] $height

# SECTOR BUFFER
set sector [macros_of_pattern fakeram_256x128 *u_sector*]
place_macro_fixed [lindex $sector 0] [expr {$width - $ram_width}] $ram_y R0
check_macros

# CODEWORD INPUT
# The side pins lie on M6 over the outer RAMs, which block only M1 to M4, and reach the logic
# over them. They keep one band channel (9.72 um) from both corners, because the top's wires to
# pins lower than that ran along the foot of the band, turned in the band channel and came back
# up the block's edge, where they shorted with its supply pins.
set corner_margin 9.72
set codeword_pins [concat [port_bits cw_in_valid] [port_bits cw_in_ready] [port_bits cw_in_first] \
    [port_bits cw_in_tag] [port_bits cw_in_data]]
place_edge_pins $codeword_pins west $corner_margin [expr {$height - $corner_margin}] M6

# SECTOR AND STATUS OUTPUTS
set output_pins [concat [port_bits sec_out_valid] [port_bits sec_out_ready] [port_bits sec_out_first] \
    [port_bits sec_out_last] [port_bits sec_out_tag] [port_bits sec_out_data] \
    [port_bits sts_out_valid] [port_bits sts_out_ready] [port_bits sts_out_tag] [port_bits sts_out_pass] \
    [port_bits sts_out_iters]]
place_edge_pins $output_pins east $corner_margin [expr {$height - $corner_margin}] M6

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
# The clock pin stands at the middle of the south edge, which is the top's centre channel, where
# its clock trunk comes up.
set middle [expr {$width / 2}]
place_edge_pins core_clk south $middle $middle M5
set south_pins [concat [port_bits ul_valid] [port_bits ul_data] [port_bits ul_credit] \
    [port_bits cmd_ul_valid] [port_bits cmd_ul_engine] [port_bits cmd_ul_tag] [port_bits cmd_ul_pass] \
    [port_bits cmd_ul_iters] [port_bits ev_ul_credit]]
place_edge_pins $south_pins south [expr {$middle + 2.0}] $logic_east M5
set control_pins [concat [port_bits core_rst_n] [port_bits scan_en] [port_bits scan_mode] \
    [port_bits scan_in] [port_bits scan_out]]
place_edge_pins $control_pins south [expr {$middle - 8.0}] [expr {$middle - 2.0}] M5
check_pins_placed
