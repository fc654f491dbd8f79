# Partition routing, one step a session: global, detail or an ECO round

source $::env(FLOW_DIR)/part_common.tcl
source $::env(FLOW_DIR)/route_common.tcl
set step $::env(ROUTE_STEP)

# The partition's limits are reported at the final stage alone
set limits 0

if {$step == "global"} {
  read_partition cts 1
  set_global_routing_layer_adjustment $signal_layers 0.25

  # Keep M5 off the outer 0.1 um of each register file's sides. The file's
  # M4 obstruction starts 0.1 um inside its edge, and a via dropped to M4
  # from an M5 track in that margin broke M4 spacing to it (waddr_in[2] of
  # u_ram_w3_r0, on three layouts), which rerouting the net did not mend.
  set block [ord::get_db_block]
  set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set m5 [[ord::get_db_tech] findLayer M5]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $margin}] [$box yMax]
      odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $margin}] [$box yMin] [$box xMax] [$box yMax]
    }
  }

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
  # since these routes read the clock 40 to 70 ps later than its extraction,
  # and plainly, since with crosstalk these routes read setup about 120 ps
  # worse than the first routed repair round leaves it.
  estimate_parasitics -global_routing
  report_routed groute $limits
  add_to_summary groute edges_into_reserve $crowded
  unset_propagated_clock [all_clocks]
  time_plainly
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
  route_detail $limits
} else {
  # Take one round of repair from a routed stage and its parasitics. A second
  # round repairs what the rerouted nets of the first break.
  set from $::env(ECO_FROM)
  set to $::env(ECO_TO)
  read_partition $from 1
  set before [start_eco $from]

  # Buffer the inputs that still meet logic at their pins, since signoff
  # wants a buffer at every port that switches
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
  repair_timing -setup -setup_margin $routed_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 10 -hold_missed_only
  keep_hold_cells
  detailed_placement
  end_eco $to $before $limits
}
