# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The platform's rails and straps, with the M6 straps as the block's supply pins for the top.
define_pdn_grid -name top -voltage_domains CORE -pins M6
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs start at 1.8 um, clear of the M4 side pins at both edges. At the platform's 0.3 um
# the pins kept the first pair's stacks off most rails of the strip. At 1.5 um the VSS strap beside
# staging RAM 1 lay 0.07 um west of the rows' ends, and the rails there took VSS from the next pair
# 5.4 um east. The two RAM clock buffers at their north end dropped 12.7 mV (1.8%) in run
# frontend-final3.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.8
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# RAMS
# The M5 straps join the RAMs' M4 rails. The platform's 2 um halo around each RAM also took the
# rail stacks off the rows within 2 um of it, and the top rows under the staging RAMs were fed only
# from their east ends, 40 um away, which gave the block's worst drop. The halo is cut to the
# 0.5 um inside the 1 um that the rows leave.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid rams -layers {M4 M5}
