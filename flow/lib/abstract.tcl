# Views of a partition for the level above, one corner a session. A session with several corners
# gives every view the slow clock-to-output, which hides hold at the top.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DESIGN)
source $::env(SET_RC_TCL)

# The constraints come without set_driving_cell, which write_timing_model would add to every arc.
# Their output load is taken off too, because the model adds the level above's load to an
# arrival that already drives the 10 fF (13 ps more clock-to-output at FF).
if {[info exists ::env(ABSTRACT_SPEF)]} {
    # ROUTED PARTITION
    # The arcs carry the built tree's insertion, so the top sees each port against the clock pin.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ABSTRACT_SPEF)
    read_spef $::env(ABSTRACT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_SDC)
    set_propagated_clock [all_clocks]

    # The timer keeps the loads that it had when the SDC asked for arrivals, so the SPEF is read
    # again after the change.
    set_load 0 [all_outputs]
    read_spef $::env(ABSTRACT_SPEF)
} else {
    # PLACED PARTITION
    # The clock is still ideal, so the arcs count from the clock pin with no insertion.
    read_sdc $::env(ABSTRACT_SDC)
    set_load 0 [all_outputs]
    estimate_parasitics -placement
    set_clock_latency -source 0 [all_clocks]
}
write_timing_model -library_name $::env(ABSTRACT_NAME) $::env(ABSTRACT_LIB)

if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
