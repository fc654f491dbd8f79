# Top fill, final checks and hand-off files

source $::env(FLOW_DIR)/top_corners.tcl
source $build/htree_names.tcl
read_top route 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill every gap in the rows, with each flavour's fill beside its own cells.
# Decap cells are left out, since cells added after routing can break
# spacing to the wires.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build/reports/final_placement.rpt

# Check that no site in a row is left empty
set covered 0
set sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set sites [expr {$sites + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set covered [expr {$covered + double([$master getWidth]) * [$master getHeight]}]
  }
}
set empty [expr {($sites - $covered) / $dbu / $dbu}]
puts "rows: [format %.3f $empty] um2 not covered by cells"
if {$empty > 0.01} {
  error "fill leaves [format %.3f $empty] um2 of the rows empty"
}

# Count the markers in a report of the router's checker
proc count_markers {file} {
  set in [open $file]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

# Check the antennas and the supply connections with the fill in place, and
# take the router's markers from the last route
set violations [count_markers $build/reports/route_drc.rpt]
set antennas [check_antennas -report_file $build/reports/final_antenna.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/final_grid_$net.rpt
}
puts "router violations $violations, antenna violations $antennas"
if {$violations || $antennas} {
  error "the final layout has $violations router violations and $antennas antenna violations"
}

# Drop the fences, which only guide placement. OpenROAD's check_placement,
# which signoff runs on the DEF, stops with a range error on any region of
# this die.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Rename the nets that share their name with a cell. The H-tree names each
# tap buffer after the net it drives, which the database allows and Verilog
# does not, and a netlist written from the DEF then fails to read.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    if {[$block findNet ${name}_net] != "NULL"} {
      error "net $name shares its name with a cell, and ${name}_net is taken"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets that shared their name with a cell"

# Write the database, the DEF and the netlist before the extraction, which
# drops the router's patches
save_stage final
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# Report on the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $build/reports/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build/reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build/reports/final_limits.rpt
report_stage final
set out [open $build/reports/final_summary.rpt a]
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
close $out
report_design_area
