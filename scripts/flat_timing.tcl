# Flat timing across the hierarchy, one mode at one corner

# Read the corner's libraries, cells first since the first file sets the units
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Read each level's netlist and link the top
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Read the top's parasitics, then the partition's at each instance of it
read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {[llength $partitions] == 0} {
  error "flat_timing: no instance of $::env(PARTITION) in $::env(TOP)"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  puts "flat_timing: read $::env(PARTITION_SPEF) at [get_full_name $partition]"
}

# Constraints of the mode. The port budget procedures that the SDC sources
# count from the built tree only when clock_tree_built is set.
set clock_tree_built $::env(PROPAGATED)
read_sdc $::env(SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Check that every net has parasitics and every endpoint a constraint
report_parasitic_annotation
check_setup -verbose

# Report setup and hold
set paths $::env(PATHS)
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 4 > $paths.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 4 > $paths.hold.rpt
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4
puts "flat_timing: done, paths in $paths.setup.rpt and $paths.hold.rpt"
