# MACRO CLOCK PINS
# The tree builder would give the RAMs and register files a tree of their own, clocked well ahead
# of the registers. Their clock pins come off the clock here and go onto the register tree after
# it is built (clock_tree_post.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        set pin_name [lindex [split [get_full_name $pin] /] end]
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock_tree_pre: [get_full_name $pin] has no clock net"
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
puts "clock_tree_pre: [llength $::macro_clock_pins] macro clock pins taken off the clock"
