source [file join [file dirname [info script]] scan.tcl]

set chains {}
foreach pair $::env(SCAN_CHAINS) {
    lappend chains [split $pair :]
}
scan_stitch_chains $chains
