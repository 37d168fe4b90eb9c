# Constraints of one mode at one corner as plain SDC, for a reader without the project's scripts.
# The port budgets count from the register nearest the mean clock arrival, which differs between
# corners, so each corner's file is read on the final database with that corner's libraries and
# parasitics and written with the reference register that it chose.
source $::env(VIEW_PROJECT)/scripts/check_common.tcl

set role $::env(SIGNOFF_ROLE)
if {$role ni {slow fast}} {
    error "view_sdc: unknown role '$role'"
}
set corner [dict get {slow SS fast FF} $role]

# LIBERTY
# The sequential views are read without the clock-gate arcs' when condition, as sign-off reads
# them. With the kit's views, shift mode holds scan_en at 1 and OpenSTA then clocks no gated
# register, which moves the mean arrival and with it the reference register.
read_cell_libraries $corner $::env(OBJECTS_DIR)/liberty ""
foreach view [setting VIEW_LIBRARIES ""] {
    read_liberty $view
}
read_db $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The constraints see the corner and its role as sign-off sets them, so they take the minimum
# delays of this corner.
set ::env(SIGNOFF_CORNER) $corner
cd $::env(VIEW_PROJECT)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC_OUT).part

# CHECKS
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
puts $channel "# Mode $::env(SIGNOFF_MODE) of $::env(VIEW_SDC) at the $role corner ($corner, SIGNOFF_ROLE=$role), written on the final"
puts $channel "# database by flow/lib/view_sdc.tcl. Its port budgets count from the register nearest the mean clock"
puts $channel "# arrival at $corner, so it times that corner only. The reasons for its exceptions are given in $::env(VIEW_SDC)."
puts -nonewline $channel $text
close $channel
file delete $::env(VIEW_SDC_OUT).part
