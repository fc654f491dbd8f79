# Partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps over rows and macros alike, supply pins on M5
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict get $straps M5] -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Run M4 in a ring outside the rows only. M4 straps over the rows stop
# pdngen from stacking the rail vias up to M5 (PDN-0179).
add_pdn_ring -grid core -layers {M4 M5} -widths 0.12 -spacings 0.072 -core_offsets 0.084
add_pdn_connect -grid core -layers {M4 M5}

# Join the M5 straps over each register file to its M4 supply pins
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
