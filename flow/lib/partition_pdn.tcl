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
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}
