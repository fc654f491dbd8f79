# Partition routing, one step a session: global, detail or an ECO round

source $::env(FLOW_DIR)/part_common.tcl
set step $::env(ROUTE_STEP)

# Report the routed timing of a stage at both corners
proc report_routed {stage} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $::build/reports/${stage}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $::build/reports/${stage}_hold_$corner.rpt
  }
  report_stage $stage
}

if {$step == "global"} {
  read_partition cts 1
  set_global_routing_layer_adjustment $signal_layers 0.25

  # Route globally. The router stops with an error where demand exceeds the
  # tracks, and the detailed route is not started then.
  global_route -congestion_report_file $build/reports/groute_congestion.rpt -verbose
  set crowded [count_markers $build/reports/groute_congestion.rpt]
  puts "global route: no edge short of tracks, $crowded edges into the 25% reserve"

  # Leave every repair to the routed design. These routes price the clock
  # nets about 40 ps slower than their extraction does, repair_timing on them
  # added 600 to 1,400 hold cells that the routed design did not need, and the
  # buffers of slew repair crowded the band further, where the clock nets
  # that cross it then took detours and came up to 50 ps late.

  # Report, and stop short of the detailed route while the data paths miss
  # setup by more than 5% of the period. They are judged with an ideal clock,
  # since these routes read the clock 40 to 70 ps later than its extraction.
  estimate_parasitics -global_routing
  report_routed groute
  set out [open $build/reports/groute_summary.rpt a]
  puts $out "edges_into_reserve $crowded"
  close $out
  unset_propagated_clock [all_clocks]
  set setup_floor [expr {-0.05 * [get_property [get_clocks clk] period]}]
  foreach corner {slow fast} {
    set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
    if {$worst < $setup_floor} {
      error "with an ideal clock, setup misses by [format %.1f $worst] ps at $corner on the global routes"
    }
  }
  save_stage groute
} elseif {$step == "detail"} {
  read_partition groute 1

  # Route in detail on the saved guides, and save before the extraction,
  # which drops the router's patches
  detailed_route -output_drc $build/reports/droute_drc.rpt -verbose 1
  save_stage droute

  # Extract and report
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/droute.spef
  report_routed droute
} else {
  # Take one round of repair from a routed stage and its parasitics. A second
  # round repairs what the rerouted nets of the first break.
  set from $::env(ECO_FROM)
  set to $::env(ECO_TO)
  read_partition $from 1
  unset_dont_use $hold_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$from.spef
  }

  # Note each cell's master and place, to find the nets that the repair touches
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental

  # Buffer the inputs that still meet logic at their pins, since signoff
  # wants a buffer at every port that switches
  set index 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set logic [lmap iterm [$net getITerms] {
      expr {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
    }]
    if {$name != "clk" && [llength $logic]} {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 1.0}]] \
        -buffer_name port_buffer_$index -net_name port_buffer_$index
      incr index
    }
  }
  puts "buffered $index input ports"

  # Repair slew, setup and hold on the extracted wires, then route what
  # changed. The repair leaves the loads of a port under case analysis alone,
  # so scan_en is freed for its slew repair.
  unset_case_analysis [get_ports $scan_enable]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup
  repair_timing -hold -hold_margin 5
  keep_hold_cells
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
