source [file join [file dirname [info script]] global_route.tcl]

source [file join [file dirname [info script]] .. lib route_incremental.tcl]
