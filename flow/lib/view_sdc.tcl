# Constraints of one mode as plain SDC, for a reader without the project's scripts. The port
# budgets count from the mean register arrival, so they are read on the final database with its
# extracted parasitics and written with the reference register that they chose.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF)

# The constraints name their files from the project's root.
cd $::env(VIEW_PROJECT)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC_OUT).part

set channel [open $::env(VIEW_SDC_OUT).part]
set text [read $channel]
close $channel
if {![regexp -line {^create_clock } $text]} {
    error "view_sdc: $::env(VIEW_SDC_OUT).part has no clock"
}
# The partitions hold scan_en at 1 in shift, and the top holds scan_mode.
if {$::env(SIGNOFF_MODE) eq "shift" && ![regexp -line {^set_case_analysis 1 \[get_ports \{scan_(en|mode)\}\]} $text]} {
    error "view_sdc: $::env(VIEW_SDC_OUT).part holds neither scan_en nor scan_mode at 1"
}
set channel [open $::env(VIEW_SDC_OUT) w]
puts $channel "# Mode $::env(SIGNOFF_MODE) of $::env(VIEW_SDC), written on the final database by flow/lib/view_sdc.tcl."
puts $channel "# The reasons for its exceptions are given in that file."
puts -nonewline $channel $text
close $channel
file delete $::env(VIEW_SDC_OUT).part
