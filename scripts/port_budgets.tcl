source [file join [file dirname [info script]] check_common.tcl]

proc ps {value} {
    format %+.1f $value
}

proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# The external delays as the timer holds them, one entry a port: {side {clock reference value} ...}.
proc port_delays {file} {
    write_sdc -digits 4 $file
    set delays [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![string match "set_*put_delay *" $line]} {
            continue
        }
        if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                $line -> direction value clock side reference port]} {
            close $channel
            error "unparsed line in $file: $line"
        }
        if {[dict exists $delays $port $side]} {
            close $channel
            error "$port has more than one $side delay in $file"
        }
        dict set delays $port $side [list $clock $reference $value]
    }
    close $channel
    return $delays
}

proc hold_slacks {ports} {
    set slacks [dict create]
    foreach port $ports {
        dict set slacks [get_full_name $port] [get_property $port slack_min]
    }
    return $slacks
}

if {[catch {

# SETTINGS
set mode [setting SIGNOFF_MODE func]
set corner [setting BUDGET_CORNER SS]
set partition [setting BUDGET_PARTITION ldpc_engine]
if {$mode ni {func shift}} {
    error "unknown mode '$mode'"
}
if {$corner ni {SS FF}} {
    error "unknown corner '$corner'"
}
set instances [dict get {ldpc_engine {u_engine0 u_engine1 u_engine2 u_engine3} ldpc_frontend u_frontend} $partition]
set run "$partition $mode $corner"

set build [setting BUDGET_BUILD $project/build]
set folder [setting BUDGET_SIGNOFF $build/signoff/full_$partition]
set netlist $folder/layout/final.v
set spef $folder/parasitics/$corner.spef
set boundary [setting BUDGET_BOUNDARY $build/flat_timing/${mode}_$corner/boundary.txt]
set constraints [setting BUDGET_SDC $project/constraints/$partition.sdc]
set reports [setting BUDGET_REPORTS $project/build/port_budgets/${mode}_$corner]
file mkdir $reports
foreach file [list $netlist $spef $boundary $constraints] {
    if {![file exists $file]} {
        error "no file at $file"
    }
}

# A flat run older than the partition's netlist or SPEF read another layout.
foreach file [list $netlist $spef] {
    if {[file mtime $boundary] < [file mtime $file]} {
        error "$boundary is older than $file"
    }
}

# PORT GROUPS
# One group for each minimum that the partition's constraints set. Every port but the clock
# belongs to exactly one.
set groups [dict create \
    ldpc_engine {
        "load bus" {ld_valid ld_slot[*] ld_first ld_data[*] ld_syn[*]}
        "commands" {cmd_thresh[*] cmd_limit[*] cmd_ul_valid cmd_ul_slot[*]}
        "credit" {ul_credit}
        "unload bus" {ul_valid ul_data[*]}
        "events" {ev_done_valid ev_done_slot[*] ev_done_pass ev_done_iters[*]}
        "reset" {core_rst_n}
        "test inputs" {scan_en scan_mode scan_in[*]}
        "test outputs" {scan_out[*]}
    } \
    ldpc_frontend {
        "codeword input" {cw_in_valid cw_in_first cw_in_data[*] cw_in_tag[*]}
        "codeword ready" {cw_in_ready}
        "sector ready" {sec_out_ready}
        "sector output" {sec_out_valid sec_out_first sec_out_last sec_out_data[*] sec_out_tag[*]}
        "status ready" {sts_out_ready}
        "status output" {sts_out_valid sts_out_tag[*] sts_out_pass sts_out_iters[*]}
        "load bus" {ld_valid[*] ld_slot[*] ld_first ld_data[*] ld_syn[*]}
        "unload bus" {ul_valid ul_data[*]}
        "credits" {ul_credit[*]}
        "commands" {cmd_ld_valid cmd_ld_engine[*] cmd_ld_slot[*] cmd_ul_valid cmd_ul_engine[*] cmd_ul_tag[*] cmd_ul_pass cmd_ul_iters[*]}
        "events" {ev_ld_start ev_ld_tag[*] ev_ul_credit}
        "reset" {core_rst_n}
        "test inputs" {scan_en scan_mode scan_in[*]}
        "test outputs" {scan_out[*]}
    }]

# The top holds scan_en and scan_mode at 0 in func, so no flat path crosses them. They are
# listed and kept out of their group's minimum, and any other pin without a flat slack fails.
set held [expr {$mode eq "func" ? {scan_en scan_mode} : {}}]

# LIBERTY
# The sign-off reads the sequential views without the clock gates' when condition, as the flat
# run does, so the same copies are made here.
set library [read_cell_libraries $corner $reports/liberty .$partition]

# NETLIST AND PARASITICS
read_verilog $netlist
link_design $partition
read_spef $spef

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        error "unparsed line in the parasitics annotation report: $line"
    }
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "unknown driver $name in the parasitics annotation report"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
judge [expr {![llength $unannotated]}] "annotation $run" \
    [string trim "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 3]"] "none"

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
if {![info exists ::outside] || [set at [lsearch $::outside -reference_pin]] < 0} {
    error "$constraints sets no \$outside with a reference register for the port budgets"
}
set reference_register [lindex $::outside [expr {$at + 1}]]
puts "INFO reference $run: [get_full_name $reference_register], early [format %.1f [get_property $reference_register arrival_min_rise]] ps, late [format %.1f [get_property $reference_register arrival_max_rise]] ps"

set ports {}
foreach port [get_ports *] {
    if {[get_full_name $port] ne "core_clk"} {
        lappend ports $port
    }
}
set port_group [dict create]
dict for {group patterns} [dict get $groups $partition] {
    set members [get_ports -quiet $patterns]
    if {![llength $members]} {
        error "group $group matches no port"
    }
    foreach port $members {
        set name [get_full_name $port]
        if {[dict exists $port_group $name]} {
            error "$name is in group [dict get $port_group $name] and in group $group"
        }
        dict set port_group $name $group
    }
}
foreach port $ports {
    if {![dict exists $port_group [get_full_name $port]]} {
        error "[get_full_name $port] is in no port group"
    }
}

# HOLD WITH THE SDC MINIMA
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![timed $hold_wns]} {
    error "no hold check was timed"
}
puts "INFO hold $run with the SDC minima: WNS [ps $hold_wns] ps"
set sdc_delays [port_delays $reports/$partition.read.sdc]
set sdc_slacks [hold_slacks $ports]

# HOLD WITH EVERY MINIMUM AT 0
foreach port $ports {
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$::outside -min 0 $port
    } else {
        set_output_delay {*}$::outside -min 0 $port
    }
}
set zero_delays [port_delays $reports/$partition.zero.sdc]
set zero_slacks [hold_slacks $ports]

# Only the minimum may have moved, and it must keep its clock and reference.
set moved {}
foreach port $ports {
    set name [get_full_name $port]
    foreach delays [list $sdc_delays $zero_delays] {
        if {![dict exists $delays $name min] || ![dict exists $delays $name max]} {
            error "$name has no minimum and maximum delay in the constraints"
        }
    }
    lassign [dict get $sdc_delays $name min] clock reference
    lassign [dict get $zero_delays $name min] zero_clock zero_reference zero_value
    if {$zero_clock ne $clock || $zero_reference ne $reference || $zero_value != 0
            || [dict get $zero_delays $name max] ne [dict get $sdc_delays $name max]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "setting the minimum to 0 changed more than the minimum at [lrange $moved 0 3]"
}

# A port's slack must follow its minimum one for one, or the difference below means nothing.
set worst_step 0
foreach port $ports {
    set name [get_full_name $port]
    set sdc_slack [dict get $sdc_slacks $name]
    set zero_slack [dict get $zero_slacks $name]
    if {![timed $sdc_slack] || ![timed $zero_slack]} {
        continue
    }
    set step [expr {abs($sdc_slack - $zero_slack - [lindex [dict get $sdc_delays $name min] 2])}]
    set worst_step [expr {max($worst_step, $step)}]
}
judge [expr {$worst_step <= 0.05}] "slack against minimum $run" \
    "[format %.2f $worst_step] ps off one for one at the worst port" "0.05 ps"

# FLAT BOUNDARY SLACK
# Columns: pin, direction, hold through the views and flat with their difference, then setup
# in the same way. A difference is printed only where both slacks were timed.
set flat [dict create]
set channel [open $boundary]
gets $channel title
if {![string match "# $mode $corner: *" $title]} {
    close $channel
    error "$boundary is not of $mode $corner ($title)"
}
gets $channel header
while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set pin [lindex $fields 0]
    set rest [lrange $fields 2 end]
    set columns {}
    foreach check {hold setup} {
        lassign $rest view flat_slack
        set rest [lrange $rest 2 end]
        set both [expr {[string is double -strict $view] && [string is double -strict $flat_slack]}]
        if {($view ne "-" && ![string is double -strict $view]) || ($flat_slack ne "-" && ![string is double -strict $flat_slack])} {
            set columns ""
            break
        }
        if {$both} {
            set rest [lrange $rest 1 end]
        }
        lappend columns $flat_slack
    }
    if {[llength $fields] < 6 || [lindex $fields 1] ni {input output} || $columns eq "" || [llength $rest]} {
        close $channel
        error "unparsed line in $boundary: $line"
    }
    dict set flat $pin [lindex $columns 0]
}
close $channel

# DERIVED MINIMA
set table [open $reports/$partition.tsv.part w]
puts $table [join {group instance pin direction flat_hold alone_hold_at_0 alone_hold_sdc sdc_min derived_min} \t]
set lowest [dict create]
set sdc_minima [dict create]
set missing {}
set constant {}
foreach port $ports {
    set name [get_full_name $port]
    set group [dict get $port_group $name]
    set zero_slack [dict get $zero_slacks $name]
    set sdc_slack [dict get $sdc_slacks $name]
    set sdc_min [lindex [dict get $sdc_delays $name min] 2]
    dict lappend sdc_minima $group $sdc_min
    foreach instance $instances {
        set pin $instance/$name
        if {![dict exists $flat $pin]} {
            lappend missing "$pin (not in the flat run)"
            continue
        }
        set flat_slack [dict get $flat $pin]
        set derived ""
        if {$flat_slack eq "-" && $name in $held} {
            lappend constant $pin
        } elseif {$flat_slack eq "-"} {
            lappend missing "$pin (no flat hold)"
        } elseif {![timed $zero_slack]} {
            lappend missing "$pin (no hold alone)"
        } else {
            set derived [expr {$flat_slack - $zero_slack}]
            if {![dict exists $lowest $group] || $derived < [lindex [dict get $lowest $group] 0]} {
                dict set lowest $group [list $derived $pin]
            }
        }
        set figures [list $flat_slack]
        foreach value [list $zero_slack $sdc_slack $sdc_min $derived] {
            lappend figures [expr {[timed $value] ? [format %.1f $value] : "-"}]
        }
        puts $table [join [list $group $instance $name [get_property $port direction] {*}$figures] \t]
    }
}
close $table
file rename -force $reports/$partition.tsv.part $reports/$partition.tsv
dict for {pin slack} $flat {
    if {[lindex [split $pin /] 0] in $instances && ![dict exists $port_group [join [lrange [split $pin /] 1 end] /]]} {
        lappend missing "$pin (no such port alone)"
    }
}
judge [expr {![llength $missing]}] "pins $run" \
    [string trim "[llength $missing] of [expr {[llength $ports] * [llength $instances]}] pins without both slacks [lrange $missing 0 3]"] "none"
if {[llength $constant]} {
    puts "INFO pins $run: [llength $constant] pins held constant by the top, without a flat path: [lrange $constant 0 3]"
}

# The derived minimum is rounded down to 5 ps, and it is covered when the SDC's is at or below it.
dict for {group patterns} [dict get $groups $partition] {
    set minima [lsort -unique -real [dict get $sdc_minima $group]]
    if {[llength $minima] != 1} {
        judge 0 "budget $run $group" "the SDC gives its ports several minima ([join $minima {, }] ps)" "one minimum a group"
        continue
    }
    set sdc_min [lindex $minima 0]
    if {![dict exists $lowest $group]} {
        judge 0 "budget $run $group" "no pin with a derived minimum, SDC [ps $sdc_min] ps" "a derived minimum"
        continue
    }
    lassign [dict get $lowest $group] derived pin
    set rounded [expr {5 * floor($derived / 5.0)}]
    judge [expr {$sdc_min <= $rounded}] "budget $run $group" \
        "derived [ps $rounded] ps ([ps $derived] ps at $pin), SDC [ps $sdc_min] ps" "SDC at most the derived minimum"
}
puts "INFO pin figures $run in $reports/$partition.tsv"

} message]} {
    judge 0 "port budgets $partition" "cannot run ($message)" "a complete run"
}
finish
