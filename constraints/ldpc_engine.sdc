set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "ldpc_engine.sdc: unknown mode '$mode'"
}

# CORE CLOCK
if {$mode eq "func"} {
    create_clock -name core_clk -period 943 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
if {$mode eq "shift"} {
    # Shift holds the scan enable high, so every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# PORT ENVIRONMENT
# The specification's driver stands on every input, the clock included. OpenSTA then ignores a
# set_input_transition on the clock port, so the clock-pin edge budget is held by the top's tap
# report and the views, not here (specification, "Clock-pin edge budget").
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file views exist at the typical corner only, so they take 10%.
set macro_views [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_views
set_timing_derate -late -cell_delay 1.10 $macro_views

# PORT BUDGETS
# Every port meets a top station flop across the channel. The budget counts from the mean
# register arrival of this partition and leaves the top its station flop, its wire and its skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$mode eq "func"} {
    set late 200
} else {
    set late 6000
}

# Minimum delays follow the clock insertion, so SS has its own. The flow times both corners in
# one session and takes the FF figures, where this partition's own paths are shortest.
set slow [expr {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"}]

# Every input keeps a minimum of 0. The station flop's clock-to-output exceeds the insertion
# difference, so the derived minimum is positive, and the partition's limits allow at most 0.
# An output must hold its data past the mean arrival for as long as its station flop may clock
# after it, with the OCV window and the station flop's hold time added.
# The output minima are derived from flat timing of the final databases (specification,
# "Partition port budgets"): each group takes its lowest pin less 5 ps, rounded down to 5 ps, and
# a group moves when its figure lies above that. make port-budgets holds them to the release.

# LOAD BUS
set load_bus [get_ports {ld_valid ld_slot[*] ld_first ld_data[*] ld_syn[*]}]
set_input_delay {*}$outside -max $late $load_bus
set_input_delay {*}$outside -min 0 $load_bus

# COMMANDS
set commands [get_ports {cmd_thresh[*] cmd_limit[*] cmd_ul_valid cmd_ul_slot[*]}]
set_input_delay {*}$outside -max $late $commands
set_input_delay {*}$outside -min 0 $commands

# UNLOAD BUS
set_input_delay {*}$outside -max $late [get_ports ul_credit]
set_input_delay {*}$outside -min 0 [get_ports ul_credit]
set unload_bus [get_ports {ul_valid ul_data[*]}]
set_output_delay {*}$outside -max $late $unload_bus
set_output_delay {*}$outside -min [expr {$slow ? -85 : -55}] $unload_bus

# EVENTS
set events [get_ports {ev_done_valid ev_done_slot[*] ev_done_pass ev_done_iters[*]}]
set_output_delay {*}$outside -max $late $events
set_output_delay {*}$outside -min [expr {$slow ? -130 : -75}] $events

# RESET AND TEST
set controls [get_ports {core_rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $late $controls
set_input_delay {*}$outside -min 0 $controls
set_output_delay {*}$outside -max $late [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
