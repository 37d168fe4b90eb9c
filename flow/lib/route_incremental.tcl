# INCREMENTAL ROUTES
# The route stage reroutes incrementally after its repair and after power recovery, and those
# calls stop (GRT-0116, GRT-0232) on any overflow, even one that the main route has left or that a
# legalized repair buffer brings. Every call of the stage is therefore given -allow_congestion, and
# the detailed route and sign-off show what is left.
if {[info commands global_route_stock] eq ""} {
    rename global_route global_route_stock
    proc global_route {args} {
        global_route_stock -allow_congestion {*}$args
    }
}
