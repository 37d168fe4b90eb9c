source [file join [file dirname [info script]] clock_common.tcl]

# CLOCK NETS
set block [ord::get_db_block]
foreach name $::clock_leaf_nets {
    [$block findNet $name] setSigType CLOCK
}

# TAP REPORT
# The global-route stage has just estimated its parasitics from the routes.
sta::worst_slack_cmd max
set report [file join $::env(REPORTS_DIR) clock_taps_global_route.rpt]
clock_report $block $report "global route, global-route parasitics"

# H-TREE LAYERS
# Every run of the H-tree's guides lies on M6 or M7, apart from the entry into a partition pin on
# its own layer, which is at most two gcells long.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set allowed [list $::env(MIN_CLK_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
set out [open $report a]
puts $out "# H-tree guides, run length per layer in um"
set faults {}
set nets [list [[[$block findInst clock_htree_trunk] findITerm Y] getNet]]
foreach net [$block getNets] {
    if {[regexp {^clock_htree_(west|east)_(arm|node)$|^clock_(htree|branch)_.+_tap$} [$net getName]]} {
        lappend nets $net
    }
}
foreach net $nets {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        if {[$guide getViaLayer] ne [$guide getLayer]} {
            continue
        }
        set box [$guide getBox]
        set run [expr {max([$box dx], [$box dy]) - $gcell}]
        set layer [[$guide getLayer] getName]
        dict incr lengths $layer $run
        if {$layer ni $allowed && $run > 2 * $gcell} {
            lappend faults "[$net getName] on $layer for [expr {$run / 1000.0}] um"
        }
    }
    if {[dict size $lengths] == 0} {
        lappend faults "[$net getName] has no guide"
    }
    set text [lmap {layer run} $lengths {format "%s %.1f" $layer [expr {$run / 1000.0}]}]
    puts $out [format "route %-30s %s" [$net getName] [join $text ", "]]
}
close $out
if {[llength $faults]} {
    error "clock_routed: H-tree off [join $allowed " and "]: [join $faults "; "]"
}
puts "clock_routed: [llength $nets] H-tree nets on [join $allowed " and "]"
