# WORD SELECTION GATES
# The gates that read a slot's RAM words, in the slot's bit order: its channel RAM first, then its
# hd RAM, whose hd and unload selections of one bit come side by side.
proc word_select_gates {slot} {
    set block [ord::get_db_block]
    set gates {}
    foreach kind {u_channel u_hd} {
        set ram [$block findInst "slot\\\[$slot\\\].u_slot/$kind/u_macro"]
        if {$ram eq "NULL"} {
            error "word_select_gates: no $kind RAM in slot $slot"
        }
        set words {}
        foreach pin [$ram getITerms] {
            set pin_name [[$pin getMTerm] getName]
            if {[regexp {^rd_out\[(\d+)\]$} $pin_name -> bit] && [$pin getNet] ne "NULL"} {
                lappend words [list $bit [$pin getNet]]
            }
        }
        foreach word [lsort -integer -index 0 $words] {
            foreach iterm [[lindex $word 1] getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
                    if {![string match "slot\\\\\\\[$slot\\\\\\\].u_slot/*" [$inst getName]]} {
                        error "word_select_gates: [$inst getName] reads a slot $slot RAM word"
                    }
                    lappend gates $inst
                }
            }
        }
    }
    return $gates
}

# SELECT REGISTERS
# The registers that drive the gates' select inputs, each with the gates that it drives. A select
# input is traced back through the synthesis buffers and inverters to its register. An input that
# leads to a RAM, to the chain from the outer slot or to any gate with more than one input is not
# a select.
proc select_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            return ""
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc word_select_registers {gates} {
    set registers [dict create]
    foreach gate $gates {
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set register [select_register $iterm]
                if {$register ne ""} {
                    dict lappend registers $register $gate
                }
            }
        }
    }
    return $registers
}

# WORD SELECTION BAND
# The top rows of the strip under the slot's RAM pair, as {x_min y_min x_max y_max} in database
# units. An inner pair leaves its RAM next to the register file columns free, because the
# rotators' read and write words spill over it on M5 where the columns' own edge is full.
proc word_select_band {slot rows} {
    set block [ord::get_db_block]
    set boxes {}
    foreach kind {u_channel u_hd} {
        lappend boxes [[$block findInst "slot\\\[$slot\\\].u_slot/$kind/u_macro"] getBBox]
    }
    set x_min [expr {min([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin])}]
    set x_max [expr {max([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax])}]
    set ram_bottom [[lindex $boxes 0] yMin]
    set ram_width [[lindex $boxes 0] getDX]
    if {$slot == 1} {
        set x_max [expr {$x_max - $ram_width}]
    } elseif {$slot == 2} {
        set x_min [expr {$x_min + $ram_width}]
    }
    set top 0
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $ram_bottom && [$box xMin] < $x_max && [$box xMax] > $x_min} {
            set top [expr {max($top, [$box yMax])}]
            set row_height [$box dy]
        }
    }
    return [list $x_min [expr {$top - $rows * $row_height}] $x_max $top]
}

# WORD MERGE GATES
# The gates outside the slots that read the inner slots' chained words, where the words of the two
# RAM halves meet.
proc word_merge_gates {} {
    set merges [dict create]
    foreach slot {1 2} {
        foreach gate [word_select_gates $slot] {
            foreach iterm [$gate getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set inst [$load getInst]
                    if {[$load isInputSignal] && ![string match "slot*" [$inst getName]]} {
                        dict set merges $inst 1
                    }
                }
            }
        }
    }
    return [dict keys $merges]
}

# WORD MERGE BAND
# Rows of the strip under the rotator slot, between the two register file columns that reach the
# north edge, counted down from the strip's top row after the rows skipped.
proc word_merge_band {rows skip} {
    set block [ord::get_db_block]
    set north 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
            set north [expr {max($north, [[$inst getBBox] yMax])}]
        }
    }
    set top_files {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [[$inst getBBox] yMax] == $north} {
            lappend top_files [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    if {[llength $top_files] != 2} {
        error "word_merge_band: [llength $top_files] register files at the north edge, not two"
    }
    set top_files [lsort -integer -index 0 $top_files]
    set x_min [lindex $top_files 0 1]
    set x_max [lindex $top_files 1 0]
    set ram_bottom [[[$block findInst "slot\\\[0\\\].u_slot/u_channel/u_macro"] getBBox] yMin]
    set top 0
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $ram_bottom && [$box xMin] < $x_max && [$box xMax] > $x_min} {
            set top [expr {max($top, [$box yMax])}]
            set row_height [$box dy]
        }
    }
    return [list $x_min [expr {$top - ($skip + $rows) * $row_height}] $x_max [expr {$top - $skip * $row_height}]]
}
