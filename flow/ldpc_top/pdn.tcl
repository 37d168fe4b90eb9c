# TRUNK ROW
# The centre channel between the lower engines is narrower than the 14 um rows that the tap script
# keeps, so it has none. The clock that reaches the partitions enters there, and one row across
# the channel's foot holds the trunk's first buffer, with a tap at both ends. It is laid before the
# grid so that it gets its rails. Everything between the taps is blocked, and the tree step opens
# only the buffer's sites, because the placer filled the row with the ring port flops, whose wires
# then crossed the lower engine. A row just as wide as the buffer lost its supply connection.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port ""
foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set clock_port $port
        }
    }
}
if {$clock_port eq ""} {
    error "pdn: no clock reaches a partition"
}
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# The M5 supply strap beside the clock pin stops short of it and starts again only at the first
# M8 strap pair (2.0 to 6.8 um), so a row below that had its VDD rail unconnected. The row is the
# first one above 7 um.
set y [expr {[$site getHeight] * int(ceil(7.0 * $dbu / [$site getHeight]))}]
set orient [expr {($y / [$site getHeight]) % 2 ? "MX" : "R0"}]
set west ""
set east ""
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box yMin] > $y || [$box yMax] < $y + [$site getHeight]} {
        continue
    }
    if {[$box xMax] <= $port_x && ($west eq "" || [$box xMax] > $west)} {
        set west [$box xMax]
    }
    if {[$box xMin] >= $port_x && ($east eq "" || [$box xMin] < $east)} {
        set east [$box xMin]
    }
}
if {$west eq "" || $east eq ""} {
    error "pdn: the clock pin does not enter between two partitions"
}
set start [expr {$site_width * int(ceil(double($west + $halo) / $site_width))}]
set sites [expr {($east - $halo - $start) / $site_width}]
set end [expr {$start + $sites * $site_width}]
odb::dbRow_create $block ROW_trunk $site $start $y $orient HORIZONTAL $sites $site_width
foreach {side x} [list Left $start Right [expr {$end - $tap_width}]] {
    set tap [odb::dbInst_create $block $tap_master PHY_EDGE_ROW_trunk_$side]
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
}
odb::dbBlockage_create $block [expr {$start + $tap_width}] $y [expr {$end - $tap_width}] [expr {$y + [$site getHeight]}]
puts "pdn: trunk row of [expr {double($end - $start) / $dbu}] um at the clock pin"

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The top's own cells have rails and M5 straps as in the partitions, and the mesh above them is
# on M8 and M9, which leaves M6 and M7 to the signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# At an offset of 0.3 um the last strap pair ended 0.53 um from the east edge, inside the reach of
# the M4 output pins there, and the detailed route kept shorts and spacing faults on 20 of them.
# At a pitch of 10.8 um the rows beside a partition's halo could end up to 10.5 um from the next
# strap, and in run top-final1 a tree buffer at such a row end dropped VSS by 20.8 mV (3.0%).
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# The band channels hold rows but no M9, so their M5 straps reach the mesh only through M8. At a
# pitch of 20 um no M8 pair crossed the upper channel, and its rows drew VDD along their rails from
# beyond the front end's ends (65.5 mV, 9.4%, in run top-final1). The pitch is set so that one pair
# lies in the middle of each band channel, and stays near 20 um.
set frontend_box [[$block findInst u_frontend] getBBox]
set below 0
set above [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_frontend"} {
        continue
    }
    if {[$box yMax] <= [$frontend_box yMin]} {
        set below [expr {max($below, [$box yMax])}]
    }
    if {[$box yMin] >= [$frontend_box yMax]} {
        set above [expr {min($above, [$box yMin])}]
    }
}
set pair_height [expr {2 * 1.6 + 1.6}]
set lower_pair [expr {($below + [$frontend_box yMin]) / 2.0 / $dbu - $pair_height / 2}]
set upper_pair [expr {($above + [$frontend_box yMax]) / 2.0 / $dbu - $pair_height / 2}]
set pairs [expr {max(1, round(($upper_pair - $lower_pair) / 20.0))}]
set mesh_pitch [expr {0.008 * round(($upper_pair - $lower_pair) / $pairs / 0.008)}]
set mesh_offset [expr {0.008 * round(fmod($lower_pair, $mesh_pitch) / 0.008)}]
puts [format "pdn: M8 pitch %.3f um, offset %.3f um, pairs at %.2f and %.2f um" $mesh_pitch $mesh_offset \
    $lower_pair [expr {$lower_pair + $pairs * $mesh_pitch}]]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset $mesh_offset
# Each partition takes its supply through the via stacks where the M9 straps cross its M6 pins, and
# those stacks are four cuts across at most, however wide the strap. At 1.6 um every 20 um the
# engines' pins read 18.7 mV on VDD and 15.3 mV on VSS (2.7% and 2.2%, run top-final3, the VDD
# figure behind the row drop). Narrow straps every 4 um give five times the stacks, and read 6.4 and
# 7.1 mV on that run's cells and powers.
add_pdn_stripe -grid top -layer M9 -width 0.8 -spacing 0.8 -pitch 4.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The stock via arrays break the cut spacing above M6, so the stacks get wider cut pitches. A stack
# as wide as the 1.6 um M8 or M9 strap left M6 and M7 pads over their 0.64 um width limit (476
# deck markers in run top-final2), so each stack is at most four cuts across.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4 -max_columns 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition's M6 supply pins are joined by via stacks from the M9 straps above them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ldpc_engine ldpc_frontend} \
    -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.114 0.114} -max_rows 4 -max_columns 4
