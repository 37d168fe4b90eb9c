source [file join [file dirname [info script]] check_common.tcl]

# Taps, fill and decap have no signal pin. They and the macros count neither as standard-cell
# area nor as cells.
proc physical_only {master} {
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

# LEVELS
# The flow names every buffer that hold repair inserts hold followed by a number, at the clock
# tree step and after global routing alike.
foreach {level variable} {ldpc_engine ENGINE_DATABASE ldpc_frontend FRONTEND_DATABASE ldpc_top TOP_DATABASE} {
    set path [setting $variable $project/build/$level/results/asap7/$level/base/6_final.odb]
    if {[catch {
        if {![file exists $path]} {
            error "no database at $path"
        }
        set database [odb::dbDatabase_create]
        odb::read_db $database $path
        set block [[$database getChip] getBlock]
        if {[$block getName] ne $level} {
            error "$path holds [$block getName]"
        }
        set micron [$block getDbUnitsPerMicron]

        set cell_area 0.0
        set hold_area 0.0
        set hold_cells 0
        set hold_masters {}
        set counts [dict create SL 0 L 0 R 0]
        set left_out 0
        foreach instance [$block getInsts] {
            set master [$instance getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[physical_only $master]} {
                incr left_out
                continue
            }
            if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> threshold]} {
                error "[$master getName] ([$instance getName]) is no ASAP7 cell of a known threshold"
            }
            dict incr counts $threshold
            set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {(^|/)hold\d+$} [$instance getName]]} {
                set hold_area [expr {$hold_area + $area}]
                incr hold_cells
                dict incr hold_masters [$master getName]
            }
        }
        set cells [tcl::mathop::+ {*}[dict values $counts]]
        if {$cells == 0 || $cell_area <= 0} {
            error "no standard cell in $path"
        }
        odb::dbDatabase_destroy $database
    } message]} {
        judge 0 "hold buffer area $level" "cannot read ($message)" "10%"
        judge 0 "SLVT share $level" "cannot read ($message)" "35%"
        continue
    }

    # HOLD BUFFER AREA
    set share [expr {100.0 * $hold_area / $cell_area}]
    set kinds [lsort -integer -decreasing -stride 2 -index 1 $hold_masters]
    set common [join [lmap {name count} [lrange $kinds 0 5] { string cat $count " " $name }] ", "]
    if {[dict size $kinds] > 3} {
        append common ", [expr {[dict size $kinds] - 3}] more kinds"
    }
    judge [expr {$share <= 10.0}] "hold buffer area $level" \
        [format "%.2f%% (%.1f of %.1f um2, %d cells%s)" $share $hold_area $cell_area $hold_cells \
             [expr {$hold_cells ? ": $common" : ""}]] "10%"

    # SLVT SHARE
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    judge [expr {$share <= 35.0}] "SLVT share $level" \
        [format "%.1f%% (%d SLVT, %d LVT, %d RVT; %d physical-only cells left out)" $share \
             [dict get $counts SL] [dict get $counts L] [dict get $counts R] $left_out] "35%"
}

finish
