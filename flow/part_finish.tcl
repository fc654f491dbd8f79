# Partition fill, final checks and hand-off files

source $::env(FLOW_DIR)/part_common.tcl
read_partition route 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the supply vias whose M4 pad comes closer than the M4 spacing to a
# register file's signal pin. Where an M5 strap runs along a register file's
# pin edge, the grid puts an M4 to M5 via 37 nm from the pins, which breaks
# M4.S.2; the router does not see it, since the pin is not a supply shape.
# Each register file keeps a via to the next strap on every supply pin.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_spacing [expr {round(0.040 * $dbu)}]
set register_file_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $m4} {
        lappend register_file_pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      set x0 [expr {[$sbox xMin] - $m4_spacing}]
      set x1 [expr {[$sbox xMax] + $m4_spacing}]
      set y0 [expr {[$sbox yMin] - $m4_spacing}]
      set y1 [expr {[$sbox yMax] + $m4_spacing}]
      foreach pin $register_file_pins {
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        if {$pin_x0 < $x1 && $x0 < $pin_x1 && $pin_y0 < $y1 && $y0 < $pin_y1} {
          odb::dbSBox_destroy $sbox
          incr removed_vias
          break
        }
      }
    }
  }
}
puts "removed $removed_vias supply vias beside register file pins"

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
