# Top detailed route and repair, one step a session: detail or an ECO round

source $::env(FLOW_DIR)/top_corners.tcl
source $build/htree_names.tcl
set step $::env(ROUTE_STEP)

# Count the markers in a report of the router's checker
proc count_markers {file} {
  set in [open $file]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

# Report the routed timing of a stage at both corners
proc report_routed {stage} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $::build/reports/${stage}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $::build/reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::build/reports/${stage}_limits.rpt
  report_stage $stage
}

if {$step == "detail"} {
  read_top groute 1

  # Route in detail on the saved guides, and save before the extraction,
  # which drops the router's patches
  detailed_route -output_drc $build/reports/droute_drc.rpt -verbose 1
  set violations [count_markers $build/reports/droute_drc.rpt]
  puts "router violations $violations"
  save_stage droute

  # Extract and report
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/droute.spef
  report_routed droute
  set out [open $build/reports/droute_summary.rpt a]
  puts $out "router_violations $violations"
  close $out
} else {
  # Take one round of repair from a routed stage and its parasitics. A second
  # round repairs what the rerouted nets of the first break.
  set from $::env(ECO_FROM)
  set to $::env(ECO_TO)
  read_top $from 1
  unset_dont_use $hold_cells
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$from.spef
  }

  # Note each cell's master and place, to find the nets that the repair touches
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental

  # Repair slew, setup and hold on the extracted wires, then route what
  # changed. The repair leaves the loads of a port under case analysis alone,
  # so scan_en is freed for its slew repair.
  unset_case_analysis [get_ports $scan_enable]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin 5
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] != [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "repair touched [dict size $touched] nets"
  global_route -end_incremental -congestion_report_file $build/reports/${to}_congestion.rpt
  detailed_route -output_drc $build/reports/${to}_drc.rpt -verbose 1
  check_placement -verbose -report_file_name $build/reports/${to}_placement.rpt

  # Count what the router and the antenna rules leave
  set violations [count_markers $build/reports/${to}_drc.rpt]
  set antennas [check_antennas -report_file $build/reports/${to}_antenna.rpt]
  puts "router violations $violations, antenna violations $antennas"
  save_stage $to

  # Extract and report
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$to.spef
  report_routed $to
  set out [open $build/reports/${to}_summary.rpt a]
  puts $out "router_violations $violations"
  puts $out "antenna_violations $antennas"
  close $out
}
