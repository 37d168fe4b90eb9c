# I/O STATIONS
# The station cells are drawn from their spread between the side pins and the front end into the
# band's ends, keeping their order, so that they stay next to their pins and their flops can hang
# on one early branch of the clock tree. A placement region did the same in the global placer,
# which then diverged (GPL-0307).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]
set frontend [$block findInst u_frontend]
if {$frontend eq "NULL"} {
    error "top_global_place: no u_frontend"
}
set depth [expr {round($::env(STATION_DEPTH) * $dbu)}]
set west_end [[$frontend getBBox] xMin]
set east_start [[$frontend getBBox] xMax]

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[string match u_cw_station/* $name]} {
        set x [expr {min($x, $west_end) * $depth / $west_end}]
    } elseif {[string match u_sec_station/* $name] || [string match u_sts_station/* $name]} {
        set x [expr {$width - min($width - $x, $width - $east_start) * $depth / ($width - $east_start)}]
    } else {
        continue
    }
    $inst setLocation $x $y
    incr moved
}
if {$moved == 0} {
    error "top_global_place: no station cell found"
}
puts "top_global_place: $moved station cells drawn into the band's ends"

# SCAN CHAINS
source [file join [file dirname [info script]] scan_clock_stitch.tcl]
