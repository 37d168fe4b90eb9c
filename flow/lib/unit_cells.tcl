# Cells and area of each unit of a synthesized block, by the first level of its hierarchy.
# Generate loops fold together, so rotate_in[0] to rotate_in[3] count as one unit. UNIT_DEPTH
# takes the count further down the hierarchy.
read_db $::env(UNIT_DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {[info exists ::env(UNIT_DEPTH)] ? $::env(UNIT_DEPTH) : 1}]
set units [dict create]
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set path [lrange [split [$inst getName] /] 0 end-1]
    set unit [expr {[llength $path] ? [join [lrange $path 0 [expr {$depth - 1}]] /] : "(own logic)"}]
    regsub -all {\\?\[[0-9]+\\?\]} $unit {[*]} unit
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict update units $unit entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
        set entry [list [expr {$count + 1}] [expr {$total + $area}]]
    }
}

set out [open $::env(UNIT_REPORT) w]
set cells 0
set area 0.0
puts $out [format "%-28s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count total
    puts $out [format "%-28s %8d %10.1f" $unit $count $total]
    incr cells $count
    set area [expr {$area + $total}]
}
puts $out [format "%-28s %8d %10.1f" "total standard cells" $cells $area]
puts $out [format "%-28s %8d" macros $macros]
close $out
