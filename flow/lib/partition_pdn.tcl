# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The platform's rails and straps, with the M6 straps as the block's supply pins for the top. The
# M5 pairs start at the block's PDN_M5_OFFSET, which its edge pins are placed clear of.
define_pdn_grid -name top -voltage_domains CORE -pins M6
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# MACROS
# The M5 straps join the macros' M4 rails. The platform's 2 um halo also takes the rail stacks off
# the rows within 2 um of a macro. The front end's top rows under its staging RAMs were then fed
# only from their east ends, 40 um away, which gave its worst drop, and with the engine's 3 um
# RAM channels the top row of its strip had no strap at all under either RAM half (PDN-0179). The
# halo is cut to the 0.5 um inside the 1 um that the rows leave.
#
# The masters named in PDN_STRAPPED_MACROS get grids of their own with M5 pairs at half the core
# pitch, on the core pairs and midway between them, joined to the macro's M4 rails and to the M6
# straps above. In run engine-final12 the engine's register files, fed through the core pairs that
# cross them, were its only cells over 1.0% of drop (1.047%), and the largest currents of the net
# ran through those pairs' V5 cuts (1.0 to 1.13 mA each). An instance grid joins the rails only to
# its own pairs, so with the midway pairs alone the files lost the core pairs' cuts and the drop
# rose to 1.45% (run engine-final13).
set strapped_masters {}
if {[info exists ::env(PDN_STRAPPED_MACROS)]} {
    set strapped_masters $::env(PDN_STRAPPED_MACROS)
}
set macro_masters {}
set strapped_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] in $strapped_masters} {
        lappend strapped_insts $inst
    } elseif {[$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}
if {[llength $macro_masters]} {
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid macros -layers {M4 M5}
}

# An instance grid's offset counts from the instance's edge, so each instance gets a grid whose
# offset puts its pairs on the core's grid of pairs.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strap_pitch 2.7
set index 0
foreach inst $strapped_insts {
    set x [expr {double([[$inst getBBox] xMin]) / $dbu}]
    set offset [expr {fmod($::env(PDN_M5_OFFSET) - $x, $strap_pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $strap_pitch}]
    }
    # The grid matches names by regular expression, and the name holds escaped brackets.
    regsub -all {[][{}()*+?.\\^$|]} [$inst getName] {\\&} pattern
    set pattern "^$pattern\$"
    set grid "strapped_[incr index]"
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $pattern] -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}
