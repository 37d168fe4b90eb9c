source [file join [file dirname [info script]] .. lib macros.tcl]
source [file join [file dirname [info script]] .. lib pins.tcl]

# The platform grid's M5 strap pairs, which the M5 edge pins must keep clear of.
set ::pin_straps {M5 {0.3 0.12 0.072 5.4}}

# OUTLINE
# Drawn as the upper-left engine (R0): buses on the south edge facing the band, the inner end east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
lassign [macro_size fakeram_256x128] ram_width ram_height
lassign [macro_size fakeregfile_64x64] file_width file_height

# The RAM buses leave their pins on M4 and turn up to M5 over the RAMs, so a pin channel needs
# little more than the turn. At 3 um rather than 5 um the four channels give 8 um to the rotator
# slot, where run engine-final6 left 405 global-route overflows at the slot's south end.
set channel 3.0

# SLOT RAMS
# The RAM row is split, slots 0 and 1 at the west end and slots 2 and 3 at the east end, so that
# the register files and rotators sit in the middle of the strip and each half of the RAM traffic
# reaches them from its own side. With the whole row to the west, about 2,700 nets crossed from
# the RAM row to the register file column, over the column on M6 or through the strip, against
# about 2,300 tracks.
# Each pair faces its own pin channel, flush with the north edge, and the buses drop to the strip
# over the RAMs on M5.
set rams [macros_of fakeram_256x128]
set ram_y [expr {$height - $ram_height}]
set pair_width [expr {2 * $ram_width + $channel}]
set west_end [expr {2 * $pair_width}]
set east_start [expr {$width - 2 * $pair_width}]
for {set i 0} {$i < [llength $rams]} {incr i} {
    set pair [expr {$i / 2}]
    if {$pair < 2} {
        set pair_x [expr {$pair * $pair_width}]
    } else {
        set pair_x [expr {$east_start + ($pair - 2) * $pair_width}]
    }
    if {$i % 2 == 0} {
        place_macro_fixed [lindex $rams $i] $pair_x $ram_y MY
    } else {
        place_macro_fixed [lindex $rams $i] [expr {$pair_x + $ram_width + $channel}] $ram_y R0
        block_placement [expr {$pair_x + $ram_width}] $ram_y [expr {$pair_x + $ram_width + $channel}] $height
    }
}

# SYNDROME REGISTER FILES
# Groups 0 to 2 face each other across the rotator slot between the two RAM halves, three high,
# so that the slot opens downward into the strip over its full width. Group 3 would close the
# slot off if it stood below them, so its low half takes the west end of the strip and its high
# half the east end.
set files [macros_of fakeregfile_64x64]
set file_pitch [expr {ceil($file_height / 0.048) * 0.048}]
set low_x [expr {$west_end + 1.0}]
set high_x [expr {$east_start - 1.0 - $file_width}]
for {set group 0} {$group < 3} {incr group} {
    set file_y [expr {$height - ($group + 1) * $file_pitch}]
    place_macro_fixed [lindex $files [expr {2 * $group}]] $low_x $file_y MY
    place_macro_fixed [lindex $files [expr {2 * $group + 1}]] $high_x $file_y R0
}
place_macro_fixed [lindex $files 6] 0.0 0.0 MY
place_macro_fixed [lindex $files 7] [expr {$width - $file_width}] [expr {$height - 4 * $file_pitch}] R0
block_placement $west_end $ram_y $low_x $height
block_placement [expr {$high_x + $file_width}] $ram_y $east_start $height

# PIN CORRIDORS
# The slot's 25.6 um keep 17.6 um of rows in the middle. Each column's pin edge faces a 4 um
# corridor without rows, which carries the register-file nets and the slot's wiring down to the
# strip on tracks free of cell pins. With rows over the whole width the placement diverged, and
# the detailed route still left 1,143 markers at the slot's south end (run engine-channel3). The
# corridors go on 6 um into the strip, where the wiring fans out to the strip's cells. Ending at
# the columns, they left 574 of 817 markers in the 5 um just below the east one (engine-final7).
set corridor 4.0
set corridor_reach 6.0
set column_y [expr {$height - 3 * $file_pitch - $corridor_reach}]
cut_rows_across [expr {$low_x + $file_width}] $column_y [expr {$low_x + $file_width + $corridor}] $height
cut_rows_across [expr {$high_x - $corridor}] $column_y $high_x $height
check_macros

# BUS PINS
# Bus pins fill the inner half of the south edge, load and unload data bit by bit side by side.
set bus_pins [concat \
    [port_bits ev_done_valid] [port_bits ev_done_slot] [port_bits ev_done_pass] [port_bits ev_done_iters] \
    [port_bits cmd_ul_valid] [port_bits cmd_ul_slot] [port_bits cmd_limit] [port_bits cmd_thresh] \
    [port_bits ul_credit] [port_bits ul_valid] \
    [interleave [port_bits ld_data] [port_bits ul_data]] \
    [port_bits ld_syn] [port_bits ld_first] [port_bits ld_slot] [port_bits ld_valid]]
place_edge_pins [lreverse $bus_pins] south [expr {$width / 2 + 3.0}] [expr {$width - 3.0}] M5

# CLOCK, RESET AND TEST PINS
# The clock pin sits mid-edge, where the top's tap reaches it from the band.
place_edge_pins core_clk south [expr {$width / 2}] [expr {$width / 2}] M5
set control_pins [concat [port_bits scan_out] [port_bits scan_in] [port_bits scan_mode] \
    [port_bits scan_en] [port_bits core_rst_n]]
place_edge_pins $control_pins south [expr {$width / 2 - 8.0}] [expr {$width / 2 - 2.0}] M5
check_pins_placed
