source [file join [file dirname [info script]] word_select.tcl]
source [file join [file dirname [info script]] .. lib scan_stitch.tcl]

# WORD SELECTION RELEASE
# The held gates and select registers are free again for sizing and legalization.
for {set slot 0} {$slot < 4} {incr slot} {
    set gates [word_select_gates $slot]
    foreach register [dict keys [word_select_registers $gates]] {
        $register setPlacementStatus PLACED
    }
    foreach gate $gates {
        $gate setPlacementStatus PLACED
    }
}
foreach gate [word_merge_gates] {
    $gate setPlacementStatus PLACED
}
