# Clock edge that a partition is closed on. The partition's constraints put the specification's
# driver on its clock port (specification, "Clock-pin edge budget"), and this report reads the edge
# that the driver then gives the port and the clock tree's first inputs, on the sign-off netlist and
# parasitics of each corner, beside the corner's ceiling. It is a report and judges nothing: the
# top's tap report holds the top's edge to the budget.
#
#   EDGE_LEVEL=ldpc_engine EDGE_CORNER=SS sta -no_splash -exit scripts/clock_port_edge.tcl
source [file join [file dirname [info script]] check_common.tcl]

set level [setting EDGE_LEVEL ""]
set corner [setting EDGE_CORNER SS]
set signoff_out [setting EDGE_SIGNOFF_OUT $project/build/signoff]
set folder [setting EDGE_REPORTS $project/build/clock_port_edge]
if {$level ni {ldpc_engine ldpc_frontend}} {
    error "unknown partition '$level'"
}
if {$corner ni {SS TT FF}} {
    error "unknown corner '$corner'"
}
set netlist $signoff_out/full_$level/layout/final.v
set spef $signoff_out/full_$level/parasitics/$corner.spef
foreach file [list $netlist $spef] {
    if {![file exists $file]} {
        error "$file: not found"
    }
}

read_cell_libraries $corner $folder/liberty_${level}_$corner ""
read_verilog $netlist
link_design $level
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_sdc $project/constraints/$level.sdc
set_propagated_clock [all_clocks]

set net [get_nets core_clk]
if {$net eq ""} {
    error "no net core_clk"
}
# The clock port drives the net, so an unannotated net lists the port.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
    if {[regexp {^\s+core_clk$} $line]} {
        error "core_clk has no parasitics in $spef"
    }
}
set port [get_ports core_clk]
puts [format "%s %s port core_clk: %.1f ps" $level $corner [get_property $port slew_max]]
set sinks 0
foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
        incr sinks
        puts [format "%s %s %s: %.1f ps" $level $corner [get_full_name $pin] [get_property $pin slew_max]]
    }
}
if {$sinks == 0} {
    error "core_clk drives no pin"
}
