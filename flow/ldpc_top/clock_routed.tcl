source [file join [file dirname [info script]] clock_common.tcl]

# CLOCK NETS
set block [ord::get_db_block]
foreach name $::clock_leaf_nets {
    [$block findNet $name] setSigType CLOCK
}

# TAP REPORT
# The global-route stage has just estimated its parasitics from the routes.
sta::worst_slack_cmd max
clock_report $block [file join $::env(REPORTS_DIR) clock_taps_global_route.rpt] \
    "global route, global-route parasitics"
