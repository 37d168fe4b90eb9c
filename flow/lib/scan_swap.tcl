source [file join [file dirname [info script]] scan.tcl]

scan_swap_flops [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
