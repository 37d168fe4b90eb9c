# Hold slack of each input of a routed partition on its own, with its constraints as sign-off
# reads them: the specification's driver and the minimum of each port budget. The level above
# must leave every input at least this slack (the ECO stage, eco_route.tcl).
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(HOLD_DESIGN)
source $::env(SET_RC_TCL)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# A load that is set after a SPEF is timed wrongly until the SPEF is read again.
read_spef $::env(HOLD_SPEF)

set table [open $::env(HOLD_TABLE).tmp w]
puts $table "port\thold_slack_ps"
set count 0
foreach port [all_inputs -no_clocks] {
    set slack ""
    foreach property {slack_min_rise slack_min_fall} {
        set value [get_property $port $property]
        if {[string is double -strict $value] && abs($value) < 1e20 && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        continue
    }
    puts $table [format "%s\t%.1f" [get_full_name $port] $slack]
    incr count
}
close $table
if {$count == 0} {
    error "input_hold: no input of $::env(DESIGN_NAME) has a timed hold path"
}
file rename -force $::env(HOLD_TABLE).tmp $::env(HOLD_TABLE)
puts "input_hold: $count inputs of $::env(DESIGN_NAME) written to $::env(HOLD_TABLE)"
