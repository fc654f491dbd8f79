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

# Route again the nets of the markers that the last repair round left, and
# the nets whose wires pass near them, with a seed of their own, the
# markers' nets first. Each further round takes the nets from farther
# around. A marker left at the top was a jog of a net between two M6 tracks
# in the gap between two of the top's M6 straps, where four nets shared the
# tracks, and routing that net alone again kept the jog. Keeps the report of
# the route that counts.
set final_markers $::build/reports/route_drc.rpt
proc clear_markers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach round {1 2 3} reach {0.5 2.0 5.0} {
    if {![count_markers $::final_markers]} {
      return
    }
    set markers [open $::final_markers]
    set text [read $markers]
    close $markers
    set first [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $text] { set name }]]
    foreach name $first {
      if {[$block findNet $name] == "NULL"} {
        error "no net $name of a router marker"
      }
    }
    set names $first
    set margin [expr {round($reach * $dbu)}]
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
      foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire == "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set bounds [$wire getBBox]
        if {[$bounds xMin] <= [lindex $box 2] + $margin && [$bounds xMax] >= [lindex $box 0] - $margin
            && [$bounds yMin] <= [lindex $box 3] + $margin && [$bounds yMax] >= [lindex $box 1] - $margin} {
          lappend names [$net getName]
        }
      }
    }
    set names [lsort -unique $names]
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set ::final_markers $::build/reports/final_drc_$round.rpt
    detailed_route -output_drc $::final_markers -verbose 1 -or_seed [expr {2 + $round}] -first_nets $first
    puts "round $round: routed again [llength $names] nets within $reach um of the markers, [count_markers $::final_markers] markers left"
  }
}

# Check the antennas and the supply connections with the fill in place, and
# take the router's markers from the last route. Gives both counts.
proc check_final {} {
  set violations [count_markers $::final_markers]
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
  set aim [info exists ::env(ROUTER_AIM)]
  if {$aim} {
    router_aim_off
  }
  save_stage final
  write_def $::build/final.def
  write_verilog -remove_cells $fill_cells $::build/final.v
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  if {$aim} {
    router_aim_on
    report_crosstalk final
    router_aim_off
  }
  report_routed final 1
  add_to_summary final router_violations $violations antenna_violations $antennas
  report_design_area
}
