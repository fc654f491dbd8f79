# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the spine and strips, an M6 and M7 mesh over everything, supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict get $straps M5]
add_pdn_stripe -grid core -layer M6 {*}[dict get $straps M6]
add_pdn_stripe -grid core -layer M7 {*}[dict get $straps M7]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts, since the default arrays break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join each partition's M5 supply pins to the M6 straps above it
define_pdn_grid -name partitions -macro -cells prf_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# Join the M5 straps over each checkpoint bank to its M4 supply pins
define_pdn_grid -name banks -macro -cells fakeram7_64x256 -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
