# Views of a placed partition for the level above, one corner a session. A session with several
# corners gives every view the slow clock-to-output, which hides hold at the top.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DESIGN)

# The constraints come without set_driving_cell, which write_timing_model would add to every arc.
read_sdc $::env(ABSTRACT_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# The clock is still ideal, so the arcs count from the clock pin with no insertion.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_NAME) $::env(ABSTRACT_LIB)

if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
