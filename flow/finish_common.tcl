# Fill and hand-off steps of both levels

# Fill every gap in the rows, with each flavour's fill beside its own cells.
# Decap cells are left out, since cells added after routing can break
# spacing to the wires. Gives the fill cells.
proc fill_rows {} {
  set fill_cells {}
  foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose -report_file_name $::build/reports/final_placement.rpt

  # Check that no site in a row is left empty
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
  return $fill_cells
}

# Check the antennas and the supply connections with the fill in place, and
# take the router's markers from the last route. Gives both counts.
proc check_final {} {
  set violations [count_markers $::build/reports/route_drc.rpt]
  set antennas [check_antennas -report_file $::build/reports/final_antenna.rpt]
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::build/reports/final_grid_$net.rpt
  }
  puts "router violations $violations, antenna violations $antennas"
  if {$violations || $antennas} {
    error "the final layout has $violations router violations and $antennas antenna violations"
  }
  return [list $violations $antennas]
}

# Write the database, the DEF and the netlist before the extraction, which
# drops the router's patches, then report on the extracted wires
proc write_final {fill_cells violations antennas} {
  save_stage final
  write_def $::build/final.def
  write_verilog -remove_cells $fill_cells $::build/final.v
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  report_routed final 1
  add_to_summary final router_violations $violations antenna_violations $antennas
  report_design_area
}
