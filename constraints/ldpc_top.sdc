set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "ldpc_top.sdc: unknown mode '$mode'"
}

# CLOCKS
if {$mode eq "func"} {
    set core_period 943
} else {
    set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
if {$mode eq "shift"} {
    # Test mode is high through shift and capture. The scan enable is left free with its port
    # budget below, so that its paths to every scan enable and clock gate of the top and to the
    # partitions' scan_en pins are timed for setup and hold.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Both test controls are low in functional mode. Left free, the scan enable would have to
    # reach every top flop and, through the partitions' own budgets, every partition flop within
    # one period after its 425 ps input delay, which no placement can meet.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# A partition's view has one arc from the clock to each output, at its earliest arrival, so the
# early derate above serves hold. The latest arrival is up to 7.5% longer, so the views' data arcs
# are timed late by 1.15 (flow/lib/view_arcs.py fails a view that needs more). Flat, the
# partitions are their own cells and take the derates above.
set partition_views [get_lib_cells -quiet {*/ldpc_engine */ldpc_frontend}]
if {[llength $partition_views]} {
    set_timing_derate -late -data -cell_delay 1.15 $partition_views
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# CODEWORD INPUT
if {$mode eq "func"} {
    set late 425
} else {
    set late 5000
}
set codeword_input [get_ports {cw_in_valid cw_in_first cw_in_data[*] cw_in_tag[*]}]
set_input_delay {*}$core_outside -max $late $codeword_input
set_input_delay {*}$core_outside -min 0 $codeword_input
set_output_delay {*}$core_outside -max $late [get_ports cw_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cw_in_ready]

# SECTOR OUTPUT
if {$mode eq "func"} {
    set late 380
}
set_input_delay {*}$core_outside -max $late [get_ports sec_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports sec_out_ready]
set sector_output [get_ports {sec_out_valid sec_out_first sec_out_last sec_out_data[*] sec_out_tag[*]}]
set_output_delay {*}$core_outside -max $late $sector_output
set_output_delay {*}$core_outside -min 0 $sector_output

# STATUS OUTPUT
if {$mode eq "func"} {
    set late 330
}
set_input_delay {*}$core_outside -max $late [get_ports sts_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports sts_out_ready]
set status_output [get_ports {sts_out_valid sts_out_tag[*] sts_out_pass sts_out_iters[*]}]
set_output_delay {*}$core_outside -max $late $status_output
set_output_delay {*}$core_outside -min 0 $status_output

# REGISTER RING
set ring_input [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_input
set_input_delay {*}$ring_outside -min 0 $ring_input
set ring_output [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 5000 $ring_output
set_output_delay {*}$ring_outside -min 0 $ring_output

# RESETS AND TEST
# Chain 11 holds the ring flops, so its pins are timed on ring_clk.
if {$mode eq "func"} {
    set late 425
}
set core_controls [get_ports {core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core_outside -max $late $core_controls
set_input_delay {*}$core_outside -min 0 $core_controls
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_outside -max $late $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
# The RTL leaves every scan input open, and the scan stitch joins each one to the SI pin of its
# chain's first flop and to nothing else. With scan_en held at 0 each scan flop takes D, so in
# functional mode a scan input carries no data to any register. Its setup check is dropped there.
# The chains of scan_in[0] to scan_in[9] run about 250 um from the south edge to the partitions, and
# their hold check stays.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
}
# In shift the scan enable also reaches the ring flops of chain 11, so it carries the same budget
# on ring_clk.
if {$mode eq "shift"} {
    set_input_delay {*}$ring_outside -max $late -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
    # Each flop is timed against the scan enable's budget on its own clock. The pairs across the
    # clocks time the same pin against the other clock, so they keep only a bound of one shift
    # period in place of the crossings' 943 ps below, and no hold check, as every crossing.
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk] 10000
    set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk] 10000
}
set ring_controls [get_ports {ring_rst_n scan_in[11]}]
set_input_delay {*}$ring_outside -max $late $ring_controls
set_input_delay {*}$ring_outside -min 0 $ring_controls
set_output_delay {*}$ring_outside -max $late [get_ports {scan_out[11]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[11]}]

# RESET SYNCHRONIZERS
# The reset pins are asynchronous, and each is sampled by a two-stage synchronizer in its own
# clock. Bound each pin to one period of its clock, and drop hold, which no asynchronous pin has.
# The bound keeps the clock latencies, because the input delay already counts the latency of its
# reference register. With -ignore_clock_latency only the capture side lost it, which left
# core_rst_n 91 ps for its wire to the synchronizer (run top-final4).
set_max_delay -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -from [get_ports ring_rst_n] 10000
set_false_path -hold -from [get_ports ring_rst_n]

# RING AND CORE CROSSINGS
# Settings and counter snapshots cross on a toggle handshake with two-stage synchronizers, and the
# data is held from the toggle until the far side has taken it. Bound every path between the clocks
# to one core period, so the data settles well before the synchronized toggle samples it, and drop
# hold between the unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 943
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 943
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
