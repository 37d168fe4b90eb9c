# The detailed placement step does not read the flow's dont-use list, and the resizer below must.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set slew_violators [sta::max_slew_violation_count]
set area_before [rsz::design_area]

# TIE FANOUT
# The floorplan gives every tie load a tie of its own, but the timing-driven global placement
# removes the buffers behind those ties, and a front end tie was left driving 169 loads. The
# timer sees little slew on a tie net at placement, while sign-off found up to 482 ps on its
# routed wire, so such ties are split again. repair_tie_fanout moves every tie of a cell onto its
# loads. Moving the engine's few-load ties onto its RAM pins gave a worse trial global route
# (worst slew 1,474 against 805 ps), so a cell is split only where a tie drives more than 8 loads.
set crowded_ports {}
foreach tie [get_cells -quiet -hierarchical -filter "ref_name =~ TIE*" *] {
    set output [get_pins -of_objects $tie -filter direction==output]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter direction==input]
    if {[llength $loads] > 8} {
        dict set crowded_ports */[get_property $tie ref_name]/[get_property $output lib_pin_name] 1
    }
}
foreach port [dict keys $crowded_ports] {
    repair_tie_fanout $port
}
estimate_parasitics -placement

# CONSTANT NETS
# repair_design passes over every net whose driver carries a logic constant, here and after global
# routing, but sign-off holds these nets to the slew limit too. The front end has 2,353 constant
# cells, nearly all in the two matrix tables whose column is tied. Each constant net is repaired
# on its own, with a 40% margin, because such nets grew by up to 47% from placement to sign-off.
sta::find_logic_constants
set constant_nets 0
foreach pin [get_pins -hierarchical * -filter direction==output] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        rsz::repair_net_cmd $net 0 40 0
        incr constant_nets
    }
}

# SWITCHING NETS
# Detailed placement moved engine inverters by up to 60 um off the RAMs after the resizer had run,
# so the other nets are repaired once more.
estimate_parasitics -placement
repair_design_helper

# LEGALIZATION
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
estimate_parasitics -placement
set area_change [expr {([rsz::design_area] - $area_before) * 1e12}]
utl::info FLW 930 "Slew violations $slew_violators before and [sta::max_slew_violation_count] after\
    the repair, $constant_nets constant nets, [format %+.1f $area_change] um2."

source [file join [file dirname [info script]] place_checks.tcl]
