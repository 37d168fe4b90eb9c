# SLEW MARGIN
# This repair is the last before the detailed route. Sign-off read 110 pins over 320 ps at SS after
# the route stage of run engine-final12, which had repaired slew on global-route parasitics without
# a margin. The front end's stage (its global_route_stage.tcl) takes the same margin for the same
# reason. It is set in this hook rather than in config.mk, which the flow passes to every stage,
# because the placement's repair would spend buffers on it too.
set ::env(SLEW_MARGIN) 30

source [file join [file dirname [info script]] global_route.tcl]

source [file join [file dirname [info script]] .. lib route_incremental.tcl]
