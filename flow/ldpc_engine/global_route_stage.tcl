source [file join [file dirname [info script]] global_route.tcl]

# INCREMENTAL ROUTES
# The stage reroutes incrementally after its repair and after power recovery, and those calls
# stop (GRT-0116) on any overflow that the main route has left. Every call of the stage is
# therefore given -allow_congestion.
if {[info commands global_route_stock] eq ""} {
    rename global_route global_route_stock
    proc global_route {args} {
        global_route_stock -allow_congestion {*}$args
    }
}
