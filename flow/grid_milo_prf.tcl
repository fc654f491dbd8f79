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

# Space the M6 to M7 cuts at 78 nm, since the default arrays break the V6
# spacing rule
set v6_cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Cover each partition with wide M6 straps that join its M5 supply pins to
# the M7 straps. The IR analysis draws a partition's current from each supply
# pin at the partition's centre row, and a 0.12 um M5 pin drops 3.9 ohm per um,
# so the gap between a VSS and a VDD strap is put on that row.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set part_height [expr {double([[[ord::get_db] findMaster prf_part] getHeight]) / $dbu}]
dict with partition_straps M6 {
  set part_offset [expr {fmod($part_height / 2 - $spacing / 2 - $width / 2, $pitch)}]
  set part_m6 [list -width $width -spacing $spacing -pitch $pitch -offset [format %.3f $part_offset]]
}
puts "partition M6 straps: $part_m6"
define_pdn_grid -name partitions -macro -cells prf_part -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M6 {*}$part_m6
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Join the M5 straps over each checkpoint bank to its M4 supply pins
define_pdn_grid -name banks -macro -cells fakeram7_64x256 -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
