# PLACEMENT
# Detailed placement only logs its violations, so an illegal macro or cell stops the flow here.
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    utl::error FLW 901 "check_placement found $violations violations"
}

# SUPPLIES
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}
