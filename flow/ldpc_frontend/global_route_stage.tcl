# GLOBAL ROUTE LAYERS
# The platform reserves 0.25 of every layer. With it the route after the tree used 54% of M2, 56%
# of M3, 42% of M4, 23% of M5 and 12% of M6, and the detailed route's markers were nearly all on
# M2, where the cells' pins are reached. M2 and M3 keep more of their tracks free for pin access,
# so that the router moves the longer wiring up to M4 to M6.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15

# SLEW MARGIN
# This repair is the last before the detailed route. It met the slew limit on global-route
# parasitics in run frontend-final3, and sign-off then read 48 pins over 320 ps, at 1.05 to 1.40
# times their global-route slew, on long scan hops between clock-gate branches and on two buffers
# of 29 and 114 loads. The margin is set in this hook rather than in config.mk, which the flow
# passes to every stage, because the placement's repair would spend buffers on it too.
set ::env(SLEW_MARGIN) 30

# CONSTANT NETS
# repair_design passes over every net whose driver carries a logic constant, so those nets are
# repaired here as well, on global-route parasitics and with the same margin. The placement's
# repair of them reads only placement parasitics: in run frontend-final8 the inverter
# u_staging/u_second_matrix/_1226_, driving 86 loads of the tied second matrix table, read 191 ps
# there, 305 ps at this stage and 338 ps routed, where it left 39 pins over the 320 ps limit.
if {[info commands repair_design_stock] eq ""} {
    rename repair_design_helper repair_design_stock
    proc repair_design_helper {} {
        repair_design_stock

        set instances_before [llength [[ord::get_db_block] getInsts]]
        sta::find_logic_constants
        set constant_nets 0
        foreach pin [get_pins -hierarchical * -filter direction==output] {
            if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                rsz::repair_net_cmd $net 0 $::env(SLEW_MARGIN) 0
                incr constant_nets
            }
        }
        set buffers [expr {[llength [[ord::get_db_block] getInsts]] - $instances_before}]
        utl::info FLW 931 "Constant nets: $constant_nets checked, $buffers buffers inserted."
    }
}

# HOLD MARGIN
# With the clock tree's 5 ps this repair left hold 1.5 ps short at FF on extracted parasitics (run
# frontend-final7), and the ECO stage's 69 hold buffers then broke the route in four shorts and
# twenty corner spacings against the wires that it holds. The margin here covers the 6.5 ps by
# which extraction read hold worse than the global route, and the 4 to 6 ps by which flat timing
# reads hold inside a block worse than the block alone, so that the ECO stage finds nothing to
# repair.
set ::env(HOLD_SLACK_MARGIN) 12
