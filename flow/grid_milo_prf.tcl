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

# Cover each partition with groups of M6 straps that join its M5 supply pins
# to the M7 straps. The IR analysis draws a partition's current from the
# centre of each supply pin, and the partition's abstract states a pin under
# each of these straps, so both take the straps from one procedure. The first
# net of the group (VDD) has a strap centred on the middle row, and the other
# nets' straps follow on both sides of it at a fixed step: the second net
# (VSS) reaches the row from both sides. Only whole groups are laid, each at
# least edge_clearance inside the partition, whose pins lie at its edges. An
# offset is a strap's centre, from the partition's lower edge.
source $::env(FLOW_DIR)/partition_straps.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set part_height [expr {double([[[ord::get_db] findMaster prf_part] getHeight]) / $dbu}]
define_pdn_grid -name partitions -macro -cells prf_part -voltage_domains CORE
set part_m6 [dict get $partition_straps M6]
set part_rows [partition_strap_rows $part_m6 $part_height]
set groups [dict get $part_rows groups]
puts "partition M6 strap groups: $groups, the lowest centred [dict get $part_rows first_centre] um above the partition's edge"
foreach row [dict get $part_rows rows] {
  lassign $row net offset
  set stripe [list -nets $net -width [dict get $part_m6 width] -spacing [dict get $part_m6 spacing] \
    -pitch [dict get $part_m6 pitch] -offset $offset -number_of_straps $groups]
  puts "partition M6 straps: $stripe"
  add_pdn_stripe -grid partitions -layer M6 {*}$stripe
}
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Join the M5 straps over each checkpoint bank to its M4 supply pins
define_pdn_grid -name banks -macro -cells fakeram7_64x256 -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
